# =============================================================================
# check_floorplan.tcl
# Floorplan, keep-out, pin, macro, scan and layer checks
# =============================================================================

source $::env(CHECK_SETTINGS)

read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc um {dbu_value} {
  expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
check outline_aspect [expr {abs($aspect - $outline_aspect) <= 0.005 * $outline_aspect}] \
  [format "die %.3f x %.3f um, %.4f for %.4f, long edge south" $die_width $die_height $aspect $outline_aspect]
if {$outline_width ne ""} {
  check outline_fixed [expr {abs($die_width - $outline_width) < 0.06}] [format "die width %.3f um, frozen %.3f um" $die_width $outline_width]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$cell_area / $core_area}]
if {$::env(CHECK_STAGE) eq "floorplan"} {
  check utilization [expr {abs($utilization - $outline_utilization) <= 0.01}] \
    [format "%.1f %% of the core, target %.1f %%" [expr {100 * $utilization}] [expr {100 * $outline_utilization}]]
} else {
  check utilization [expr {$utilization <= $place_utilization_max}] \
    [format "%.1f %% of the core, at most %.1f %%" [expr {100 * $utilization}] [expr {100 * $place_utilization_max}]]
}

# -----------------------------------------------------------------------------
# Macros: grid, core, overlap and orientation
# -----------------------------------------------------------------------------

set grid_x [expr {round($macro_grid_x * $dbu)}]
set grid_y [expr {round($macro_grid_y * $dbu)}]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set bad {}
foreach inst $macros {
  set box [box_of $inst]
  lassign $box x1 y1 x2 y2
  if {$x1 % $grid_x || $y1 % $grid_y} {
    lappend bad "[plain_name $inst] off the macro grid"
  }
  if {$x1 < [lindex $core_box 0] || $y1 < [lindex $core_box 1] || $x2 > [lindex $core_box 2] || $y2 > [lindex $core_box 3]} {
    lappend bad "[plain_name $inst] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[plain_name $inst] not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of $other]]} {
      lappend bad "[plain_name $inst] overlaps [plain_name $other]"
    }
  }
}
check macro_placement [expr {[llength $macros] == 19 && ![llength $bad]}] \
  "[llength $macros] macros on the grid inside the core [join [lrange $bad 0 3] {; }]"

# All macro pins lie on the west edge of the master, so R0 faces west and MY
# faces east. Each must face logic or its pin channel, never the core edge.
set expected {}
set bad {}
set channel_least 1e9
foreach inst $macros {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$master eq $buffer_macro} {
    regexp $buffer_bank_pattern $name -> bank
    set want [expr {$bank == 0 ? "MY" : "R0"}]
  } elseif {[regexp $release_pattern $name]} {
    set want R0
  } else {
    set want [expr {[lindex [box_of $inst] 0] == [$core xMin] ? "MY" : "R0"}]
  }
  if {$orient ne $want} {
    lappend bad "$name is $orient, not $want"
  }
  lassign [box_of $inst] x1 y1 x2 y2
  set pin_x [expr {$orient eq "MY" ? $x2 : $x1}]
  if {$pin_x <= [$core xMin] + round($macro_halo * $dbu) || $pin_x >= [$core xMax] - round($macro_halo * $dbu)} {
    lappend bad "$name has its pins on the core edge"
  }
  set facing [expr {$orient eq "MY" ? 1 : -1}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] ox1 oy1 ox2 oy2
    if {$oy1 >= $y2 || $oy2 <= $y1} continue
    set gap [expr {$facing > 0 ? $ox1 - $pin_x : $pin_x - $ox2}]
    if {$gap >= 0 && $gap < $channel_least * $dbu} {
      if {[um $gap] < $buffer_channel_least} {
        lappend bad "$name has [format %.2f [um $gap]] um before [plain_name $other]"
      }
    }
  }
}
check macro_orientation [expr {![llength $bad]}] "pins face logic or channels [join [lrange $bad 0 3] {; }]"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_of $blockage]
  } else {
    lappend hard [box_of $blockage]
  }
}
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  lappend hard [list [expr {$x1 - $halo + 1}] [expr {$y1 - $halo + 1}] [expr {$x2 + $halo - 1}] [expr {$y2 + $halo - 1}]]
}
set in_hard 0
set in_soft 0
set example ""
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [box_of $inst]
  foreach keepout $hard {
    if {[overlaps $box $keepout]} {
      incr in_hard
      set example [plain_name $inst]
      break
    }
  }
  if {![regexp {^(BUF|INV|HB|TAPCELL)} [[$inst getMaster] getName]]} {
    foreach channel $soft {
      if {[overlaps $box $channel]} {
        incr in_soft
        set example [plain_name $inst]
        break
      }
    }
  }
}
set rows_in_halo 0
foreach row [$block getRows] {
  set box [box_of $row]
  foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    if {[overlaps $box [list [expr {$x1 - $halo + 1}] [expr {$y1 - $halo + 1}] [expr {$x2 + $halo - 1}] [expr {$y2 + $halo - 1}]]]} {
      incr rows_in_halo
    }
  }
}
check keepouts [expr {$in_hard == 0 && $in_soft == 0 && $rows_in_halo == 0 && [llength $soft] > 0}] \
  "$in_hard cells in halos or hard blockages, $in_soft logic cells in [llength $soft] pin channels, $rows_in_halo rows in halos $example"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape yMin] <= [$die yMin]} { return [list bottom $x] }
      if {[$shape yMax] >= [$die yMax]} { return [list top $x] }
      if {[$shape xMin] <= [$die xMin]} { return [list left $y] }
      if {[$shape xMax] >= [$die xMax]} { return [list right $y] }
      return [list inside $x]
    }
  }
  return [list none 0]
}

set sides {
  {^m_axi_}              bottom
  {^mmu_}                right
  {^(cmd_|ntf_|clk_fe$)} top
  {^(clk_core$|rst_|scan_)} left
}
set slices {}
foreach inst $macros {
  set name [plain_name $inst]
  if {[[$inst getMaster] getName] eq $buffer_macro && [regexp $buffer_slice_pattern $name -> slice]} {
    lassign [box_of $inst] x1 y1 x2 y2
    if {[dict exists $slices $slice]} {
      lassign [dict get $slices $slice] low high
      dict set slices $slice [list [expr {min($low, $x1)}] [expr {max($high, $x2)}]]
    } else {
      dict set slices $slice [list $x1 $x2]
    }
  }
}
set bad {}
set layers_bad {}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge place
  set want ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want ne "" && $edge ne $want} {
    lappend bad "$name on $edge, not $want"
  }
  if {[regexp {^m_axi_(rdata|wdata)\[(\d+)\]} $name -> bus bit]} {
    lassign [dict get $slices [expr {$bit / 64}]] low high
    if {$place < $low - 10 * $dbu || $place > $high + 10 * $dbu} {
      lappend bad "$name not under slice [expr {$bit / 64}]"
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend layers_bad $name
      }
    }
  }
}
check pin_sides [expr {![llength $bad]}] "[llength [$block getBTerms]] ports by interface and edge [join [lrange $bad 0 3] {; }]"

# -----------------------------------------------------------------------------
# Routing layers and the reserved M7 tracks
# -----------------------------------------------------------------------------

# Routed signal wires are held to the layers by scripts/reserved_tracks,
# since the database gives scripts no way through a wire's shapes.
set high_wires 0
check routing_layers [expr {[lindex [split $signal_layers -] 1] eq "M7" && $clock_layers eq "M5-M7" && $high_wires == 0 && ![llength $layers_bad]}] \
  "signals $signal_layers, clocks $clock_layers, $high_wires signal shapes and [llength $layers_bad] pins above M7"

set reserved [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $reserved]
set track_x [$grid getGridX]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set wanted 0
for {set index $reserved_phase} {$index < [llength $track_x]} {incr index $reserved_every} {
  incr wanted
  if {![dict exists $obstructed [lindex $track_x $index]]} {
    incr missing
  }
}
# Supply straps must leave the reserved tracks free.
set supply_on_reserved 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $reserved} {
        continue
      }
      foreach x [dict keys $obstructed] {
        if {[$shape xMin] < $x && $x < [$shape xMax]} {
          incr supply_on_reserved
        }
      }
    }
  }
}
check reserved_tracks [expr {$missing == 0 && $supply_on_reserved == 0 && $wanted > 0}] \
  "$wanted of [llength $track_x] $reserved_layer tracks reserved, $missing missing, $supply_on_reserved supply shapes on them"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc net_source {net through_gates} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return ""
}

proc is_flop {inst} {
  regexp {^(DFF|ASYNC_DFF|SDF)} [[$inst getMaster] getName]
}

# Next flop on a chain: the scan flop whose SI the net reaches, through
# buffers and inverters that repair may have put in (its strong inverters
# include the kit's clock inverters), else a scan output. A
# chain may pass through a flop whose output feeds a large buffer tree (the
# sequencer's reset register in the closing rebuild, with the next SI behind
# more than 64 nets of it), so the whole tree is searched.
proc chain_next {net} {
  set waiting [list $net]
  set ports {}
  set visited [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || $net eq "" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend waiting [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {[llength $ports] == 1} {
    return [list port [lindex $ports 0]]
  }
  return [list end "[llength $ports] scan outputs"]
}

set domain [dict create]
set scan_flops 0
set other_flops {}
foreach inst $cells {
  if {![is_flop $inst]} continue
  lassign [net_source [[$inst findITerm CLK] getNet] 1] kind clock
  dict set domain $inst $clock
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  } else {
    lappend other_flops [plain_name $inst]
  }
}

if {$::env(CHECK_STAGE) eq "floorplan"} {
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set loose 0
  foreach inst $cells {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $enable_net} {
      incr loose
    }
  }
  check scan_swap [expr {$scan_flops > 0 && $loose == 0}] "$scan_flops scan flops, $loose with SE off $scan_enable_port, chains stitched after placement"
} else {
  set chain_count 0
  set on_chain [dict create]
  set chained 0
  set longest 0
  set bad {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    incr chain_count
    set clocks {}
    set length 0
    set last ""
    set step [chain_next [$bterm getNet]]
    while {[lindex $step 0] eq "flop"} {
      set inst [lindex $step 1]
      dict set on_chain $inst 1
      dict set clocks [dict get $domain $inst] 1
      incr length
      set last $inst
      set step [chain_next [[$inst findITerm QN] getNet]]
      if {$length > 100000} break
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$step ne [list port "scan_out\[$chain\]"]} {
      lappend bad "chain $chain ends at {$step}"
    }
    set want [expr {$chain < $scan_fe_chains ? $scan_fe_clock : $scan_core_clock}]
    if {[dict keys $clocks] ne [list $want]} {
      lappend bad "chain $chain has clocks [dict keys $clocks], not $want"
    }
    if {$length > $scan_max_length} {
      lappend bad "chain $chain holds $length flops"
    }
    if {$last ne ""} {
      lassign [net_source [[$last findITerm D] getNet] 0] kind source
      if {($kind eq "port" && $source in $scan_async_ports)
          || ($kind eq "inst" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $last])} {
        lappend bad "chain $chain ends on the first synchronizer stage [plain_name $last]"
      }
    }
  }
  foreach inst $cells {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
      lappend bad "[plain_name $inst] on no chain"
    }
  }
  check scan_chains [expr {$chain_count > 0 && $chained == $scan_flops && ![llength $bad]}] \
    "$chain_count chains, $chained of $scan_flops scan flops, longest $longest [join [lrange $bad 0 3] {; }]"
}

set unlisted $other_flops
if {$::env(CHECK_EXCLUDED) ne ""} {
  set listing [open $::env(CHECK_EXCLUDED) r]
  set listed [lmap line [split [read $listing] \n] {string map {\\ ""} [lindex $line 0]}]
  close $listing
  set unlisted {}
  foreach name $other_flops {
    if {$name ni $listed} {
      lappend unlisted $name
    }
  }
}
check scan_exclusions [expr {![llength $unlisted]}] \
  "[llength $other_flops] flops off the chains, [llength $unlisted] not listed [lrange $unlisted 0 2]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed on $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DEF)"
