# =============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# =============================================================================

# Each chain keeps its flops, its ports and its synchronizer pairs. Within a
# chain, the flops of one leaf clock net follow each other, so that most
# shift paths share their clock path and need no hold buffers.

set block [ord::get_db_block]

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc qn_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Chains as the placement stage stitched them
set chains [dict create]
set chain_clock [dict create]
set listing [open $::env(FLOW_SCAN_CHAINS)]
while {[gets $listing line] >= 0} {
  lassign [split $line] chain position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan: $name of chain $chain is not in the design"
  }
  dict lappend chains $chain $inst
  dict set chain_clock $chain $clock
}
close $listing

# A synchronizer's first stage keeps the flop that the stitch put behind it,
# so that no chain ends on a first stage.
proc units_of {members} {
  set units {}
  set index 0
  while {$index < [llength $members]} {
    set inst [lindex $members $index]
    set next [lindex $members [expr {$index + 1}]]
    set unit [list $inst]
    if {$next ne "" && [regexp {stage_first} [$inst getName]]} {
      lappend unit $next
      incr index
    }
    lappend units $unit
    incr index
  }
  return $units
}

# Mean offset of each leaf net's registers from their clock's mean, the
# larger of the loaded corners, in ps
proc leaf_offsets {clock} {
  set block [ord::get_db_block]
  set worst [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set sums [dict create]
    set counts [dict create]
    dict for {pin latency} $pins {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set leaf [[$iterm getNet] getName]
      if {![dict exists $sums $leaf]} {
        dict set sums $leaf 0.0
      }
      dict set sums $leaf [expr {[dict get $sums $leaf] + $latency - $mean}]
      dict incr counts $leaf
    }
    dict for {leaf sum} $sums {
      set offset [expr {abs($sum / [dict get $counts $leaf])}]
      if {![dict exists $worst $leaf] || $offset > [dict get $worst $leaf]} {
        dict set worst $leaf $offset
      }
    }
  }
  return $worst
}

set offsets [dict create]
foreach clock [lsort -unique [dict values $chain_clock]] {
  dict set offsets $clock [leaf_offsets $clock]
}

set moved 0
set ends 0
set reordered [open $out_dir/scan_chains.txt w]
set orphans {}
dict for {chain members} $chains {
  # Leaf groups in the order of their mean place along the old chain
  set groups [dict create]
  set index 0
  foreach unit [units_of $members] {
    dict lappend groups [clock_leaf [lindex $unit 0]] [list $index $unit]
    incr index
  }
  set ranked {}
  dict for {leaf entries} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries])}]
    lappend ranked [list $mean $entries]
  }
  set ranked [lsort -real -index 0 $ranked]

  # The first and last flops are port registers, timed against scan_in and
  # scan_out in the functional mode too, so the chain starts and ends on
  # its leaf nets clocked nearest the mean. A chain that ended on a late
  # gated tree of the queue entries put its last flop 44.6 ps after the
  # clk_core mean at FF, over the 43.5 ps bound, once the eco stage had
  # mended that tree's slow nets.
  set leaf_offset [dict get $offsets [dict get $chain_clock $chain]]
  set distance {}
  foreach group $ranked {
    set leaf [clock_leaf [lindex [lindex $group 1 0 1] 0]]
    lappend distance [expr {[dict exists $leaf_offset $leaf] ? [dict get $leaf_offset $leaf] : 1e9}]
  }
  set nearest [lsort -real -indices $distance]
  set sequence {}
  if {[llength $ranked] > 1} {
    set first [lindex $nearest 1]
    set last [lindex $nearest 0]
    lappend sequence $first
    for {set index 0} {$index < [llength $ranked]} {incr index} {
      if {$index != $first && $index != $last} {
        lappend sequence $index
      }
    }
    lappend sequence $last
    if {$first != 0 || $last != [llength $ranked] - 1} {
      incr ends
    }
  } else {
    set sequence 0
  }
  set order {}
  foreach index $sequence {
    foreach entry [lindex $ranked $index 1] {
      lappend order {*}[lindex $entry 1]
    }
  }

  # Rewire SI along the new order, from the net that fed the first flop, so
  # that the port buffer stays
  set previous [[[lindex $members 0] findITerm SI] getNet]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $si disconnect
        lappend orphans $old
      }
      $si connect $previous
      incr moved
    }
    set previous [qn_net $inst]
    puts $reordered "$chain $position [dict get $chain_clock $chain] [$inst getName]"
    incr position
  }

  # The scan output follows the last flop, through the buffers that stand
  # before its port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set sink $scan_out
  set net [$scan_out getNet]
  set last_output [[[lindex $members end] findITerm QN] getNet]
  # The walk stops at a net with other loads: a buffer that also drives
  # functional logic keeps its input, and only the pin that serves the scan
  # output alone is moved.
  for {set depth 0} {$depth < 16 && $net ne $last_output} {incr depth} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks != 1 || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  if {$net ne $previous} {
    $sink disconnect
    $sink connect $previous
  }
}
close $reordered

# Buffers left driving nothing go, with the nets behind them.
set removed 0
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend orphans [$input getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan: [dict size $chains] chains reordered by clock leaf, $ends with new end leaves, $moved scan inputs moved,\
  $removed buffers removed"
