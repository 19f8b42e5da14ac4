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

# Clock input pins on the way from a clock port to a port register: the
# register's own clock pin and the input of every buffer, inverter and clock
# gate above it. Port registers are those that a data or scan port reaches,
# or that reach one, through logic alone: the scan chains' first and last
# flops are timed against their ports in the functional mode too. Each buffer on their way clocks
# them later than the registers' mean, which the port budgets count from, so
# a slow edge there is mended only above a higher bound.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set data_ports [get_ports -quiet {m_axi_* mmu_* cmd_* ntf_* scan_in* scan_out*}]
  set inputs {}
  set outputs {}
  foreach port $data_ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to $outputs -startpoints_only -flat]] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL"} {
      dict set registers [$iterm getInst] 1
    }
  }
  set pins [dict create]
  foreach inst [dict keys $registers] {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    # Up the tree to the clock port, through buffers, inverters and gates
    while {$clock_pin ne "" && ![dict exists $pins $clock_pin]} {
      dict set pins $clock_pin 1
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set clock_pin ""
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        break
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          set clock_pin $iterm
        }
      }
    }
  }
  puts "clock slew: [dict size $registers] port registers, [dict size $pins] clock pins on their way"
  return $pins
}

# One buffer for each slow load, halfway between its net's driver and the
# load, so that the long clock wire to it is cut in two. A buffer shared by
# the slow loads of a net stood between loads on opposite sides of the
# driver and drove as much wire as before. The wires of the changed nets go,
# and the incremental router lays them again.
proc repair_clock_slew {target buffer_cell out_dir {port_bound 0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads [dict create]
  set port_pins [expr {$port_bound > 0 ? [port_register_clock_pins] : [dict create]}]
  foreach entry [clock_slew_pins $target] {
    lassign $entry name slew
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[dict exists $port_pins $iterm] && $slew <= $port_bound} {
      puts [format "clock slew: %s %.1f ps left, on the way to a port register" $name $slew]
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

# Every pin of the clock nets, from the clock ports through buffers,
# inverters and clock gates down to the register and macro clock pins
proc clock_net_iterms {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  set iterms {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      lappend iterms $iterm
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A") || ([regexp {^ICG} $master] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $iterms
}

# Transition of every clock-net pin at the loaded corner, slowest first, as
# {pin ps} pairs; a pin that the timer does not know stops the caller
proc clock_pin_transitions {} {
  set rows {}
  foreach iterm [clock_net_iterms] {
    set name [$iterm getName]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "clock transition: the timer has no pin $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock transition: no transition on $name"
    }
    lappend rows [list $name $slew]
  }
  return [lsort -real -decreasing -index 1 $rows]
}
