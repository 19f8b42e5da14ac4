# =============================================================================
# clock_slew.tcl
# Buffers into routed clock nets whose far loads see slow edges
# =============================================================================

# Clock pins whose slew at the loaded corner is above the target, from the
# timer's list of slew violators
proc clock_slew_pins {target} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]
        && $slew > $target} {
      set iterm [[ord::get_db_block] findITerm $name]
      if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend found [list $name $slew]
      }
    }
  }
  return $found
}

# One buffer for each slow load, halfway between its net's driver and the
# load, so that the long clock wire to it is cut in two. A buffer shared by
# the slow loads of a net stood between loads on opposite sides of the
# driver and drove as much wire as before. The wires of the changed nets go,
# and the incremental router lays them again.
proc repair_clock_slew {target buffer_cell out_dir} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads [dict create]
  foreach entry [clock_slew_pins $target] {
    lassign $entry name slew
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict lappend loads [$net getName] $iterm
    puts [format "clock slew: %s %.1f ps on %s" $name $slew [$net getName]]
  }
  if {![dict size $loads]} {
    puts "clock slew: no clock pin above $target ps"
    return 0
  }

  # Where each cell stands, so that the wires of the cells that legalizing
  # moves can go too
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  set count 0
  dict for {net_name iterms} $loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok x0 y0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set x [expr {($x0 + $x) / 2.0 / $dbu}]
      set y [expr {($y0 + $y) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$iterm getName]] -location [list $x $y] \
        -buffer_name clock_slew -net_name clock_slew
      incr count
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "clock slew: $moved cells moved by legalizing"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc_clock_slew.rpt -verbose 0
  puts "clock slew: $count buffers on [dict size $loads] clock nets"
  return $count
}
