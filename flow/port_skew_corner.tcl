# =============================================================================
# port_skew_corner.tcl
# Port registers against the mean, one corner a session
# =============================================================================

# The corner is the one whose Liberty files FLOW_LIBS names. Without a
# parasitics file the placement's estimate stands in.
set ::env(FLOW_LIBS_FAST) ""
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

set out_dir $::env(FLOW_OUT_DIR)
file mkdir $out_dir

read_db $::env(FLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set failed {}
foreach {clock bound} $clock_port_skew_bound {
  set worst [port_register_offsets $clock $out_dir/port_skew_$clock.txt]
  puts [format "port skew: %s %s worst %.1f ps, bound %.1f ps" $::env(FLOW_CORNER) $clock $worst $bound]
  if {$worst > $bound} {
    lappend failed $clock
  }
}
if {[llength $failed]} {
  error "port skew: [join $failed {, }] beyond the bound at $::env(FLOW_CORNER)"
}
