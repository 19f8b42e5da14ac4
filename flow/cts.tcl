# =============================================================================
# cts.tcl
# Clock trunk, H-tree, leaf trees and hold repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]
source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

set out_dir $::env(FLOW_OUT_DIR)

read_db $::env(FLOW_PLACE_DB)
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Tie cells held
# -----------------------------------------------------------------------------

# The legalizer of the layout tool in use moves tie cells towards the macro
# pins that they drive, which takes the register files' 1,024 ties into the
# pin channels (run 009). The placement stage left them just outside, with
# the channels closed, and there they stay. Their nets are held too, or the
# repair adds a second tie at each pin, inside the channel (run 011 trial).
set tie_count 0
foreach inst [$block getInsts] {
  if {[regexp $tie_pattern [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
    incr tie_count
  }
}
puts "clock: $tie_count tie cells held in place"

# The pin channels stay closed while this stage places and legalizes cells,
# which would otherwise move grown clock gates into them (101 cells in the
# closing rebuild's first try, most of them write-table gates sized up).
set_channels hard

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Macro clock pins off
# -----------------------------------------------------------------------------

# The macros would get a tree of their own, clocked well before their
# registers. Their pins come off now and join the register tree at the end.
set core_net [[$block findBTerm $scan_core_clock] getNet]
set macro_clock_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "clock: [llength $macro_clock_pins] macro clock pins taken off $scan_core_clock"

# -----------------------------------------------------------------------------
# Write-table clock gates by region
# -----------------------------------------------------------------------------

# The write table's bits are placed by bit, so each entry's registers spread
# over the east half and its gated tree crossed the register-file row (113
# of 128 in run 009). A copy of the gate for each group of nearby registers
# drives them with no tree below, and the tap trees reach the copies.
set split_nets [split_clock_gates $clock_split_pattern $clock_split_max_registers \
  $clock_split_max_span $clock_split_masters]
set unsplit [dict create]
foreach net $split_nets {
  dict set unsplit [$net getName] 1
}

# -----------------------------------------------------------------------------
# Trunk and H-tree of clk_core
# -----------------------------------------------------------------------------

set trunk_master [$db findMaster $clock_trunk_buffer]
set trunk_cells {}
set trunk_nets  [list $core_net]

# One buffer of the trunk or H-tree at x, y (um) on the given net
proc trunk_buffer {name x y input_net} {
  global block trunk_master trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  set half_width [expr {[$trunk_master getWidth] / 2}]
  $inst setLocation [expr {[um $x] - $half_width}] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  [$inst findITerm Y] connect $output_net
  lappend trunk_cells $inst
  lappend trunk_nets $output_net
  return $output_net
}

# Buffers every step along a straight run, the last one at its end
proc trunk_run {name x1 y1 x2 y2 input_net} {
  global clock_trunk_step
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $clock_trunk_step)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x1 + ($x2 - $x1) * $index / double($count)}]
    set y [expr {$y1 + ($y2 - $y1) * $index / double($count)}]
    set net [trunk_buffer [expr {$index == $count ? $name : "${name}_$index"}] $x $y $net]
  }
  return $net
}

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_x1 + $core_x2) / 2.0}]
set center_y [expr {($core_y1 + $core_y2) / 2.0}]

# Trunk from the pin to the centre. Its first buffer stands at the pin,
# because the port's driver in the constraints is weak and a trunk step of
# wire behind it gave the first trunk buffer's input 62.4 ps at SS.
lassign [center [lindex [[$block findBTerm $scan_core_clock] getBPins] 0]] pin_x pin_y
set pin_x [expr {$pin_x / double($dbu)}]
set pin_y [expr {$pin_y / double($dbu)}]
set entry_x [expr {min(max($pin_x, $core_x1 + 1.0), $core_x2 - 1.0)}]
set entry_y [expr {min(max($pin_y, $core_y1), $core_y2)}]
set entry_net [trunk_buffer clock_htree_entry $entry_x $entry_y $core_net]
set root_net [trunk_run clock_htree_root $entry_x $entry_y $center_x $center_y $entry_net]

# Taps: the south ones clear of the buffer row, the north ones mirrored
set buffer_row_top $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_macro} {
    set buffer_row_top [expr {max($buffer_row_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set arm_x [expr {($core_x2 - $core_x1) / 4.0}]
set arm_y [expr {$center_y - $buffer_row_top - $clock_tap_clearance}]
set tap_nets {}
foreach {side dx} {west -1 east 1} {
  set arm_end_x [expr {$center_x + $dx * $arm_x}]
  set arm_net [trunk_run clock_htree_$side $center_x $center_y $arm_end_x $center_y $root_net]
  foreach {half dy} {south -1 north 1} {
    lappend tap_nets [trunk_run clock_tap_${half}_$side \
      $arm_end_x $center_y $arm_end_x [expr {$center_y + $dy * $arm_y}] $arm_net]
  }
}
puts [format "clock: %d trunk and H-tree buffers, trunk %.1f um, arms %.1f x %.1f um" \
  [llength $trunk_cells] [expr {$center_x - $pin_x}] $arm_x $arm_y]

# Each register and clock gate moves to the tap of its quadrant.
set tap_loads [dict create]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [lsearch -exact $trunk_cells $inst] >= 0} {
    continue
  }
  lassign [center $inst] x y
  set tap [expr {($x >= [um $center_x] ? 2 : 0) + ($y >= [um $center_y] ? 1 : 0)}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap]
  dict incr tap_loads [[lindex $tap_nets $tap] getName]
}
dict for {tap count} $tap_loads {
  puts "clock: $tap drives $count registers and clock gates"
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Trunk and H-tree nets: upper layers, double spacing. The tree builder and
# the repairs leave the trunk alone and build below the taps.
create_ndr -name $clock_ndr -spacing $clock_ndr_spacing -width *1
foreach net $trunk_nets {
  assign_ndr -ndr $clock_ndr -net [$net getName]
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set fixed_nets {}
foreach net $trunk_nets {
  if {[lsearch -exact $tap_nets $net] < 0} {
    lappend fixed_nets [$net getName]
  }
}
set_dont_touch [get_nets $fixed_nets]

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------

# The tree builder works on the taps, on each gated clock behind them and on
# clk_fe, whose registers sit in the north band.
set gated_nets {}
set pending $tap_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && ![dict exists $unsplit [[$output getNet] getName]]} {
          lappend gated_nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set fe_net [[$block findBTerm $scan_fe_clock] getNet]
puts "clock: trees on [llength $tap_nets] taps, [llength $gated_nets] gated clocks and $scan_fe_clock,\
  [llength $split_nets] split gated clocks left without a tree"

# The gated trees are built first. The taps' trees then take each clock
# gate's own insertion delay into account and feed it early, which the
# builder does not do for gated trees built in the same call.
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -apply_ndr full -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $fe_net]] {$net getName}] \
  -apply_ndr full -max_skew $clock_max_skew

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------

# Nets of the clk_core tree that no clock gate stands behind, and those of
# them that reach registers
set free_nets [dict create]
set core_leaf_nets {}
set pending $tap_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set free_nets [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp $register_pattern $master]} {
      set leaf 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$leaf} {
    lappend core_leaf_nets $net
  }
}

# Registers that take a macro's outputs or drive its inputs, through
# buffers, counted by their free clock net
proc register_clock_nets {macro} {
  global register_pattern free_nets
  set counts [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $macro} {
            continue
          }
          set master [[$inst getMaster] getName]
          if {[regexp $register_pattern $master]} {
            set clock [[$inst findITerm CLK] getNet]
            if {$clock ne "NULL" && [dict exists $free_nets [$clock getName]]} {
              dict incr counts [$clock getName]
            }
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach pin [$inst getITerms] {
              if {$pin ne $other && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $counts
}

# The free leaf net whose driver stands nearest, for a macro without such
# registers
proc nearest_leaf_net {iterm} {
  global core_leaf_nets
  lassign [center [$iterm getInst]] x y
  set best ""
  set best_distance 1e18
  foreach net $core_leaf_nets {
    lassign [center [[driver_of $net] getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A macro clock pin loads as much as fifty registers, so each macro gets a
# buffer of its own at its pins, fed from the net that feeds the leaf buffer
# of its registers, and so at their depth.
set macro_master [$db findMaster $clock_macro_buffer]
set macro_buffers {}
foreach macro [lsort -unique [lmap iterm $macro_clock_pins {$iterm getInst}]] {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  set counts [register_clock_nets $macro]
  if {[dict size $counts]} {
    set leaf_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    set how "its registers' leaf"
  } else {
    set leaf_net [nearest_leaf_net [lindex $pins 0]]
    set how "the nearest leaf"
  }
  set leaf_buffer [[driver_of $leaf_net] getInst]
  set upper_net ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set upper_net [$input getNet]
    }
  }
  set name clock_macro_[llength $macro_buffers]
  set buffer [odb::dbInst_create $block $macro_master $name]
  lassign [center [lindex $pins 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upper_net
  set macro_net [odb::dbNet_create $block ${name}_clk]
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  lappend macro_buffers $buffer
  puts "clock: [$macro getName] clocked by $name beside [$leaf_buffer getName], $how"
}
detailed_placement

# The trunk and macro buffers were made by hand and need their supplies.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Settings that only the layout tool in use has, such as evening out the
# finished trees, stand in its hook.
if {[info procs hook_after_cts] ne ""} {
  hook_after_cts $clock_max_skew
}

# -----------------------------------------------------------------------------
# Port registers near the mean
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the timer finds as
# the constraints are read, so the parasitics come first. A port register
# far from the mean moves to a nearby leaf net clocked nearer it (in the
# first trial of the split gates, 55 AXI read-address registers stood
# 49.5 ps after the mean at SS on one slow leaf, over the 43.5 ps bound).
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach clock [dict keys $clock_port_skew_bound] {
  balance_port_registers $clock $clock_port_skew_target $clock_port_skew_radius $clock_port_skew_added \
    $clock_port_skew_step
}

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

# The constraints again, since registers and chains have moved
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The trees before repair, for the reading of clock arrivals
write_db $out_dir/trees.odb
repair_limits
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
set_channels soft
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $out_dir/cts.txt
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/paths_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out_dir/paths_hold.txt
source [file join [file dirname [info script]] slack_by_unit.tcl]
slack_by_unit $out_dir/slack_by_unit.txt

# Port registers against their clock's mean at both corners. Port budgets
# count from the mean, so a register beyond the bound moves its port paths
# by more than the specification allows and the stage stops.
set port_skew_failed 0
foreach {clock bound} $clock_port_skew_bound {
  set worst [port_register_offsets $clock $out_dir/port_skew_$clock.txt]
  if {$worst > $bound} {
    puts [format "port skew: %s %.1f ps over the bound of %.1f ps" $clock $worst $bound]
    set port_skew_failed 1
  }
}

write_metrics $out_dir cts
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
write_sdc $out_dir/$design_top.sdc
if {$port_skew_failed} {
  error "port skew: a port register stands beyond its clock's bound"
}
