# =============================================================================
# clock_tree_report.tcl
# Register and macro clock arrivals by clock and corner
# =============================================================================

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_def $::env(CLOCK_DEF)

# Port budgets play no part in clock arrivals, so the SDC is read as before
# the tree, which spares the search for the mean arrival, and the clocks are
# propagated here.
set ::clock_tree_built 0
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

set sample_size 2000

# Arrivals exist once the timer has run.
report_worst_slack -max
report_worst_slack -min

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock arrivals at register clock pins, derates in, parasitics $parasitics"
puts $report "First, last and mean are taken over a sample of up to $sample_size registers of each clock."
puts $report ""
puts $report [format "%-9s %-5s %9s %9s %9s %9s %9s  %s" clock corner registers first_ps last_ps mean_ps spread_ps "worst skew_ps (setup, hold)"]

# Arrival of the rising edge at each sampled register clock pin, by corner
proc arrivals {clock pins} {
  set by_corner {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $clock]} {
      dict for {corner time} [dict get $times $clock] {
        dict lappend by_corner $corner $time
      }
    }
  }
  return $by_corner
}

set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  set step [expr {max(1, [llength $pins] / $sample_size)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  dict for {corner times} [arrivals $name $sample] {
    set first [tcl::mathfunc::min {*}$times]
    set last  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $name $corner $mean
    with_output_to_variable setup_text {
      report_clock_skew -setup -clock $name -corner $corner
    }
    with_output_to_variable hold_text {
      report_clock_skew -hold -clock $name -corner $corner
    }
    puts $setup_text
    puts $hold_text
    set setup_skew [lindex [regexp -inline {(-?[0-9.]+)\s+setup skew} $setup_text] 1]
    set hold_skew  [lindex [regexp -inline {(-?[0-9.]+)\s+hold skew} $hold_text] 1]
    puts $report [format "%-9s %-5s %9d %9s %9s %9s %9s  %s, %s" $name $corner [llength $pins] \
      [ps $first] [ps $last] [ps $mean] [ps [expr {$last - $first}]] $setup_skew $hold_skew]
  }
}

# -----------------------------------------------------------------------------
# Macro clock pins against their clock's mean
# -----------------------------------------------------------------------------

puts $report ""
puts $report "Macro clock pins, arrival less the mean of the clock's registers"
puts $report [format "%-60s %-9s %9s %9s" pin clock slow_ps fast_ps]
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend macro_clock_pins $pin
    }
  }
}
foreach pin $macro_clock_pins {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {name corners} $times {
    if {![dict exists $means $name]} {
      continue
    }
    set row {}
    foreach corner {slow fast} {
      if {[dict exists $corners $corner] && [dict exists $means $name $corner]} {
        lappend row [ps [expr {[dict get $corners $corner] - [dict get $means $name $corner]}]]
      } else {
        lappend row -
      }
    }
    puts $report [format "%-60s %-9s %9s %9s" [get_full_name $pin] $name {*}$row]
  }
}
close $report
