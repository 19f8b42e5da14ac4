# =============================================================================
# slack_by_unit.tcl
# Late endpoints by unit, with the worst path of each
# =============================================================================

# Units are the first two levels of instances in an endpoint's name, with
# generated copies taken together. The table gives, for each, the failing
# endpoints, their total negative slack and the worst path.
proc slack_by_unit {file {limit 50000}} {
  set units [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set end [get_full_name [$path_end pin]]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set unit {}
    foreach level [lrange [split [string map {\\ ""} $end] .] 0 end-1] {
      if {[llength $unit] == 2 || ![regexp {^(u|g)_} $level]} {
        break
      }
      lappend unit [regsub {\[\d+\]$} $level {[*]}]
    }
    set unit [expr {[llength $unit] ? [join $unit .] : "top and ports"}]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0.0 0.0 "" ""]
    }
    lassign [dict get $units $unit] count total worst worst_start worst_end
    incr count
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $end
    }
    dict set units $unit [list $count $total $worst $worst_start $worst_end]
  }
  set report [open $file w]
  puts $report [format "%-36s %8s %12s %9s  %s" unit endpoints tns_ps wns_ps "worst path"]
  foreach {unit row} [lsort -stride 2 -real -index {1 2} $units] {
    lassign $row count total worst worst_start worst_end
    puts $report [format "%-36s %8d %12.1f %9.1f  %s -> %s" $unit $count $total $worst $worst_start $worst_end]
  }
  close $report
}
