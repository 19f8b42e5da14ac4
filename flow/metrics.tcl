# =============================================================================
# metrics.tcl
# Stage figures written to metrics.json
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints read with their misses counted
# -----------------------------------------------------------------------------

# An SDC line that names nothing only warns, so the warnings are counted and
# printed again for the log.
proc read_constraints {sdc} {
  with_output_to_variable text {
    read_sdc $sdc
  }
  puts -nonewline $text
  set ::unmatched_constraints [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)} $text]
  return $::unmatched_constraints
}

# -----------------------------------------------------------------------------
# Figures of the database
# -----------------------------------------------------------------------------

set physical_pattern {^(TAPCELL|FILLER|DECAP)}
set register_pattern {^(ASYNC_)?DFF|^SDF|^DHL|^DLL}

proc um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Macros off the manufacturing grid, outside the core or on each other
proc illegal_macro_count {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  if {[$core dx] == 0} {
    return 0
  }
  set macros {}
  set illegal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isPlaced] || $x % $grid || $y % $grid
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      dict set illegal [$inst getName] 1
    }
    lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] a ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [lindex $macros $j] b bx1 by1 bx2 by2
      if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
        dict set illegal [$a getName] 1
        dict set illegal [$b getName] 1
      }
    }
  }
  foreach name [dict keys $illegal] {
    puts "illegal macro: $name"
  }
  dict size $illegal
}

# Supply pins of cells and macros that no net reaches
proc unconnected_supply_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$count < 20} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr count
      }
    }
  }
  return $count
}

# An input port that drives nothing is listed too, once its delay names a
# reference pin. It is no endpoint, so it is counted apart as unread.
proc unconstrained_endpoint_count {} {
  with_output_to_variable text {
    check_setup -unconstrained_endpoints -verbose
  }
  set count 0
  set ::unread_inputs 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      incr ::unread_inputs
      continue
    }
    if {$count < 20} {
      puts "unconstrained: $name"
    }
    incr count
  }
  puts "unconstrained endpoints: $count, unread inputs: $::unread_inputs"
  return $count
}

# -----------------------------------------------------------------------------
# metrics.json
# -----------------------------------------------------------------------------

# Extra figures of a stage, such as routing overflow, come in as a dict.
proc write_metrics {out_dir stage {extra {}}} {
  global physical_pattern register_pattern
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set cells 0
  set registers 0
  set slvt 0
  set logic_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [um2 $master]
    if {[regexp $physical_pattern $name]} {
      if {[regexp {^TAPCELL} $name]} {
        set placed_area [expr {$placed_area + $area}]
      }
      continue
    }
    incr cells
    set logic_area [expr {$logic_area + $area}]
    set placed_area [expr {$placed_area + $area}]
    if {[regexp $register_pattern $name]} {
      incr registers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  # Before the floorplan the share is the one that the outline is sized for.
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  if {$core_area > 0} {
    set utilization [expr {100.0 * $placed_area / $core_area}]
  } else {
    set utilization [expr {100.0 * $::outline_utilization}]
  }

  set figures [dict create \
    stage                   $stage \
    cells                   $cells \
    registers               $registers \
    area_um2                [format %.1f $logic_area] \
    utilization_pct         [format %.2f $utilization] \
    setup_wns_ps            [format %.2f [worst_slack -max]] \
    setup_tns_ps            [format %.2f [total_negative_slack -max]] \
    hold_wns_ps             [format %.2f [worst_slack -min]] \
    unconstrained_endpoints [unconstrained_endpoint_count] \
    unread_inputs           $::unread_inputs \
    unmatched_constraints   $::unmatched_constraints \
    illegal_macros          [illegal_macro_count] \
    unconnected_supply_pins [unconnected_supply_count] \
    slvt_pct                [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]]]
  set figures [dict merge $figures $extra]

  set lines {}
  dict for {key value} $figures {
    if {[string is double -strict $value]} {
      lappend lines [format "  %-26s %s" "\"$key\":" $value]
    } else {
      lappend lines [format "  %-26s \"%s\"" "\"$key\":" $value]
    }
  }
  set file [open $out_dir/metrics.json w]
  puts $file "\{\n[join $lines ",\n"]\n\}"
  close $file
  puts "metrics: [string map {\n " "} [join $lines]]"
}
