# =============================================================================
# clock_transition.tcl
# Clock-net transitions of a routed database at one corner
# =============================================================================

# The corner is the one whose Liberty files FLOW_LIBS names, alone in its
# session. The constraints are read after the parasitics, and the grade
# that they source gives the clock-net limit.
set ::env(FLOW_LIBS_FAST) ""
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set corner $::env(FLOW_CORNER)
file mkdir $out_dir

read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set limit $::grade_clock_slew
set rows [clock_pin_transitions]

# Every register and macro clock pin that the timer knows must lie on the
# nets traced from the clock ports, or the trace has lost part of the tree.
set traced [dict create]
foreach row $rows {
  dict set traced [string map {\\ {}} [lindex $row 0]] 1
}
set untraced {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $traced [get_full_name $pin]]} {
    lappend untraced [get_full_name $pin]
  }
}
puts "clock transition $corner: [llength $rows] clock-net pins traced, [llength $untraced] register clock pins off them"
foreach name [lrange $untraced 0 9] {
  puts "clock pin off the traced nets: $name"
}
if {![llength $rows] || [llength $untraced]} {
  error "clock transition: the clock nets were not traced whole at $corner"
}
set over 0
set out [open $out_dir/clock_pins_$corner.txt w]
puts $out [format "%-80s %10s" pin transition_ps]
foreach row $rows {
  lassign $row name slew
  puts $out [format "%-80s %10.2f" $name $slew]
  if {$slew > $limit} {
    incr over
  }
}
close $out

lassign [lindex $rows 0] worst_pin worst
foreach row [lrange $rows 0 9] {
  puts [format "clock pin %s: %-60s %6.2f ps" $corner {*}$row]
}
puts [format "clock transition %s: worst %.2f ps at %s, %d of %d clock-net pins over %.0f ps: %s" \
  $corner $worst $worst_pin $over [llength $rows] $limit [expr {$over ? "FAIL" : "pass"}]]
if {$over} {
  error "clock transition: $over clock-net pins above $limit ps at $corner"
}
