# =============================================================================
# clock_slew.tcl
# Repair and measure of slow edges on routed clock nets
# =============================================================================

# Clock-net pins, driver outputs included, whose slew at the loaded
# corners is above the target. The timer's list of slew violators holds
# only pins above the limit, so a target below it needs the slews themselves.
proc clock_slew_pins {target} {
  set block [ord::get_db_block]
  set found {}
  foreach row [clock_pin_transitions] {
    lassign $row name slew
    if {$slew <= $target} {
      break
    }
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      lappend found [list $name $slew]
    }
  }
  return $found
}

# Clock input pins on the way from a clock port to a port register: the
# register's own clock pin and the input of every buffer, inverter and clock
# gate above it. Port registers are those that a data or scan port reaches,
# or that reach one, through logic alone: the scan chains' first and last
# flops are timed against their ports in the functional mode too. Each buffer on their way clocks
# them later than the registers' mean, which the port budgets count from.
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

# Slowest pin of a net at the loaded corners, driver included, as {pin ps}
proc net_worst_slew {net} {
  set worst {"" 0.0}
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > [lindex $worst 1]} {
      set worst [list [$iterm getName] $slew]
    }
  }
  return $worst
}

# The next larger buffer or clock gate of the same family and threshold
# voltage, or "" at the largest
proc larger_clock_cell {master} {
  if {[regexp {^BUFx(\w+?)_(ASAP7_\w+)$} $master -> size suffix]} {
    set family BUFx
    set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  } elseif {[regexp {^ICGx(\d+)_(ASAP7_\w+)$} $master -> size suffix]} {
    set family ICGx
    set sizes {1 2 3 4 5}
  } else {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return $family[lindex $sizes $index+1]_$suffix
}

# Each slow net is mended by its cause, which is printed with the net's
# driver, the driver's own edge, the load count and the span:
# - port: a clock port drives the wire to the first tree buffer, and the
#   driver that the constraints give the port cannot drive it fast. The
#   buffer moves next to the port's pin, so the whole tree shifts together.
# - driver: the driver's own edge takes most of the limit. It grows a size
#   at a time until the net is fast enough (its branch is clocked a little
#   earlier).
# - wire: the wire slows the edge. Where the slow load is a tree buffer on
#   the way to a port register, that buffer moves toward the driver just
#   far enough, so that its edge is fast enough with no stage added, since
#   the port budgets count from the mean clock arrival and a buffer there
#   clocked the port registers up to 29 ps later. Elsewhere a buffer
#   halfway between the driver and each slow load cuts the wire in two; one
#   buffer shared by the slow loads of a net stood between loads on opposite
#   sides of the driver and drove as much wire as before.
proc repair_clock_slew {target buffer_cell out_dir} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slow_nets [dict create]
  set port_pins [port_register_clock_pins]
  foreach entry [clock_slew_pins $target] {
    lassign $entry name slew
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict lappend slow_nets [$net getName] [expr {[$iterm isInputSignal] ? $iterm : ""}]
  }
  if {![dict size $slow_nets]} {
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
  set buffered 0
  set changed {}
  set firm {}
  dict for {net_name entries} $slow_nets {
    set net [$block findNet $net_name]
    set loads [lsearch -all -inline -not -exact $entries ""]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [net_worst_slew $net] worst_pin worst
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set port_way 0
    foreach iterm [$net getITerms] {
      if {[dict exists $port_pins $iterm]} {
        set port_way 1
      }
    }

    if {$driver eq ""} {
      set bterms [$net getBTerms]
      set inputs [$net getITerms]
      puts [format "clock slew: %s %.1f ps on %s, driven by port %s, %d loads, %.1f um, port" \
        $worst_pin $worst $net_name [[lindex $bterms 0] getName] [llength $inputs] $span]
      if {[llength $bterms] != 1 || [llength $inputs] != 1} {
        continue
      }
      set inst [[lindex $inputs 0] getInst]
      set pin_box [[lindex $bterms 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      # Trunk buffers stand firm, so this one is freed for legalizing
      if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend firm $inst
        $inst setPlacementStatus PLACED
      }
      $inst setLocation $x $y
      lappend changed $inst
      puts [format "clock slew: %s moved next to port %s" [$inst getName] [[lindex $bterms 0] getName]]
      continue
    }

    set inst [$driver getInst]
    set driver_slew [get_property [get_pins [$driver getName]] slew_max]
    set cause [expr {$driver_slew > 0.8 * $target ? "driver" : "wire"}]
    puts [format "clock slew: %s %.1f ps on %s, driver %s (%s) %.1f ps, %d loads, %.1f um, %s%s" \
      $worst_pin $worst $net_name [$inst getName] [[$inst getMaster] getName] $driver_slew \
      [expr {[$net getITermCount] - 1}] $span $cause [expr {$port_way ? ", port register way" : ""}]]

    if {$cause eq "driver"} {
      while {$worst > $target} {
        set larger [larger_clock_cell [[$inst getMaster] getName]]
        if {$larger eq ""} {
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        if {$inst ni $changed} {
          lappend changed $inst
        }
        lassign [net_worst_slew $net] worst_pin worst
        puts [format "clock slew: %s grown to %s, %.1f ps" [$inst getName] $larger $worst]
      }
    }
    if {$worst <= $target || ![llength $loads]} {
      continue
    }

    lassign [$driver getAvgXY] ok x0 y0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set load [$iterm getInst]
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {[dict exists $port_pins $iterm] && [regexp {^BUF} [[$load getMaster] getName]] && $slew > $driver_slew} {
        # The wire's share of the edge grows with the square of its length,
        # so the load buffer moves toward the driver by the share of the
        # distance that brings its edge to the target; no stage is added
        set aim [expr {$target - 1.0}]
        set share [expr {min(0.5, 1.0 - sqrt(($aim * $aim - $driver_slew * $driver_slew) \
          / ($slew * $slew - $driver_slew * $driver_slew)))}]
        if {[$load getPlacementStatus] eq "FIRM"} {
          lappend firm $load
          $load setPlacementStatus PLACED
        }
        lassign [$load getLocation] load_x load_y
        $load setLocation [expr {round($load_x + ($x0 - $x) * $share)}] [expr {round($load_y + ($y0 - $y) * $share)}]
        if {$load ni $changed} {
          lappend changed $load
        }
        puts [format "clock slew: %s moved %.0f%% of the way to its driver, on the way to a port register" \
          [$load getName] [expr {100.0 * $share}]]
        continue
      }
      if {[dict exists $port_pins $iterm]} {
        puts "clock slew: [$iterm getName] buffered on the way to a port register"
      }
      set x [expr {($x0 + $x) / 2.0 / $dbu}]
      set y [expr {($y0 + $y) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$iterm getName]] -location [list $x $y] \
        -buffer_name clock_slew -net_name clock_slew
      incr buffered
    }
  }

  route_clock_changes $changed $firm $places $out_dir
  puts "clock slew: $buffered buffers and [llength $changed] grown or moved cells on [dict size $slow_nets] clock nets"
  return [expr {$buffered + [llength $changed]}]
}

# Wires of the grown or moved cells' nets go, the cells are legalized with
# every other clock cell held, and the incremental routers lay the wires
# again. The global router's incremental mode must have been started.
proc route_clock_changes {changed firm places out_dir} {
  set block [ord::get_db_block]
  # A grown or moved cell's pins have moved, so its nets are routed again
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # The other clock cells stand firm while legalizing, so that no long
  # clock net loses its wire to a cell that was only pushed aside
  set held {}
  foreach iterm [clock_net_iterms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $changed
        && ![regexp {^clock_slew} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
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
