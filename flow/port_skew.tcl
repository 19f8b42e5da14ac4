# =============================================================================
# port_skew.tcl
# Port registers' clock arrival against the clock's mean
# =============================================================================

# Registers that a data or scan port reaches, or that reach one, through
# logic alone
proc port_register_names {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet {m_axi_* mmu_* cmd_* ntf_* scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to $outputs -startpoints_only -flat]] {
    dict set names [get_full_name [get_property $pin instance]] 1
  }
  return [dict keys $names]
}

# Worst early and late offset of the clock's port registers from the mean
# arrival of all its registers, at each loaded corner, in ps, by the
# arrival helper that the constraints source. Writes every port register's
# offset to the file and returns the largest magnitude.
proc port_register_offsets {clock file} {
  set ports [dict create]
  foreach name [port_register_names] {
    dict set ports $name 1
  }
  set worst 0.0
  set out [open $file w]
  puts $out [format "%-8s %-70s %10s" corner register offset_ps]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set early {"" 0.0}
    set late {"" 0.0}
    set count 0
    dict for {pin latency} $pins {
      set register [get_full_name [$pin instance]]
      if {![dict exists $ports $register]} {
        continue
      }
      set offset [expr {$latency - $mean}]
      puts $out [format "%-8s %-70s %10.1f" $corner $register $offset]
      if {$offset < [lindex $early 1]} {
        set early [list $register $offset]
      }
      if {$offset > [lindex $late 1]} {
        set late [list $register $offset]
      }
      incr count
    }
    puts [format "port skew: %s %s mean %.1f ps over %d registers, %d port registers,\
      earliest %+.1f ps (%s), latest %+.1f ps (%s)" $clock $corner $mean [dict size $pins] $count \
      [lindex $early 1] [lindex $early 0] [lindex $late 1] [lindex $late 0]]
    set worst [expr {max($worst, -[lindex $early 1], [lindex $late 1])}]
  }
  close $out
  return $worst
}

# The clock gate or port at the root of a clock net's tree
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Port registers that stand more than the target from their clock's mean
# at a corner move to a nearby leaf net below the same clock gate or port,
# whose registers are clocked nearer the mean: the leaf nets of a builder's
# tree spread over tens of ps, while a register's own wire adds little. At
# most max_added registers join one leaf net, and its driver grows a size
# for every per_step of them.
proc balance_port_registers {clock target radius max_added per_step} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ports [dict create]
  foreach name [port_register_names] {
    dict set ports $name 1
  }

  # Offset of each register from the mean at each corner, and the mean
  # offset of each leaf net's registers
  set offsets [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin latency} $pins {
      dict lappend offsets [get_full_name $pin] [expr {$latency - $mean}]
    }
  }
  set leaf_offsets [dict create]
  set leaf_counts [dict create]
  dict for {name values} $offsets {
    set net [[$block findITerm $name] getNet]
    set key [$net getName]
    if {![dict exists $leaf_offsets $key]} {
      dict set leaf_offsets $key [lmap value $values {expr {0.0}}]
      dict set leaf_counts $key 0
    }
    dict set leaf_offsets $key [lmap sum [dict get $leaf_offsets $key] value $values {expr {$sum + $value}}]
    dict incr leaf_counts $key
  }

  # Leaf nets driven by a tree buffer, with their driver's place
  set leaves {}
  dict for {key sums} $leaf_offsets {
    set net [$block findNet $key]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set count [dict get $leaf_counts $key]
    set box [$driver getBBox]
    lappend leaves [list $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [lmap sum $sums {expr {$sum / $count}}] [clock_root $net]]
  }

  set moved 0
  set added [dict create]
  dict for {name values} $offsets {
    regsub {/[^/]*$} $name {} register
    set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
    if {$worst <= $target || ![dict exists $ports $register]} {
      continue
    }
    set iterm [$block findITerm $name]
    set own [$iterm getNet]
    set root [clock_root $own]
    set box [[$iterm getInst] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set best ""
    set best_worst $worst
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_values leaf_root
      if {$net eq $own || $leaf_root ne $root || abs($leaf_x - $x) + abs($leaf_y - $y) > $radius
          || ([dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $max_added)} {
        continue
      }
      set leaf_worst [tcl::mathfunc::max {*}[lmap value $leaf_values {expr {abs($value)}}]]
      if {$leaf_worst < $best_worst - 5.0} {
        set best $net
        set best_worst $leaf_worst
      }
    }
    if {$best eq ""} {
      puts [format "port skew: %s %.1f ps from the mean, no nearer leaf within %.0f um" $register $worst $radius]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr added [$best getName]
    incr moved
  }
  puts "port skew: $clock, $moved port registers moved to leaf nets nearer the mean"

  # A leaf net that takes registers gets a driver a size larger for every
  # few of them, so that its edges stay as sharp as before (in a trial,
  # leaf nets that took 8 registers reached 62.7 ps at SS, and the eco stage
  # cut them with 135 clock-slew buffers)
  set enlarged 0
  dict for {name count} $added {
    set driver [driver_instance [$block findNet $name]]
    for {set step 0} {$step < ($count + $per_step - 1) / $per_step} {incr step} {
      set larger [larger_buffer [[$driver getMaster] getName]]
      if {$larger ne ""} {
        $driver swapMaster [[ord::get_db] findMaster $larger]
        incr enlarged
      }
    }
  }
  puts "port skew: $clock, $enlarged size steps on the drivers of those leaf nets"

  # Tree buffers left with no load go, and so on up the tree
  set removed 0
  set gone [dict create]
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    while {![dict exists $gone $net] && ![has_load $net]} {
      set driver [driver_instance $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [regexp {^clock_} [$driver getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      dict set gone $net 1
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts "port skew: $clock, $removed tree buffers left with no load removed"
  return $moved
}

proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [llength [$net getBTerms]]
}

# The next larger buffer of the same family and threshold voltage
proc larger_buffer {master} {
  set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  if {![regexp {^BUFx(\w+?)_(ASAP7_\w+)$} $master -> size suffix]} {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return BUFx[lindex $sizes $index+1]_$suffix
}
