# =============================================================================
# reroute.tcl
# Routing again of the nets at the router's last markers
# =============================================================================

# Markers that the router leaves next to a macro's pins move from one pin to
# its neighbour when only the named nets are routed again. Each round takes
# the wires off the nets that a marker names and off every net on the same
# macro's pins within `window` um of the marker, and routes them again, until
# no marker is left or the rounds run out. Returns the markers left.
proc reroute_markers {report out_prefix rounds window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [marker_count $report]
  for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
    set names {}
    foreach marker [read_markers $report] {
      lassign $marker nets insts y
      foreach name $nets {
        if {$name ni $names} { lappend names $name }
      }
      foreach inst_name $insts {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          set box [$iterm getBBox]
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          if {abs($pin_y - $y) <= $window && [$net getName] ni $names} {
            lappend names [$net getName]
          }
        }
      }
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "reroute_markers: no net $name"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set report ${out_prefix}_$round.rpt
    detailed_route -output_drc $report -verbose 0
    set left [detailed_route_num_drvs]
    puts "reroute: round $round, [llength $names] nets, $left markers left"
  }
  return $left
}

# Markers of a router report: {nets instances y}, supply nets left out
proc read_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach block [lrange [regexp -all -inline -line {^violation type:.*$|^\s*srcs:.*$|^\s*bbox.*$} $text] 0 end] {
    if {[regexp {^\s*srcs:(.*)$} $block -> srcs]} {
      set nets {}
      set insts {}
      foreach word $srcs {
        set word [string map {\\ {}} $word]
        if {[regexp {^net:(.+)$} $word -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        } elseif {[regexp {^inst:(.+)$} $word -> name]} {
          lappend insts $name
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $block -> x1 y1 x2 y2]} {
      lappend markers [list $nets $insts [expr {($y1 + $y2) / 2.0}]]
    }
  }
  return $markers
}

proc marker_count {report} {
  llength [read_markers $report]
}
