# =============================================================================
# clock_nets.tcl
# Clock nets above the leaf buffers
# =============================================================================

# Walks each clock from its port through buffers, inverters and clock gates.
# A net that reaches no register, macro or clock gate lies above the leaf
# buffers; a clock gate is a leaf of the tree above it and the root of its
# own. The routed-design check of clock layers draws the same line.
proc clock_upper_nets {clock_ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set upper {}
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock] || ([regexp {^(ASYNC_)?DFF|^SDF|^DHL|^DLL} $name] && $pin eq "CLK")} {
        set sink 1
      }
      set through ""
      if {[regexp {^ICG} $name] && $pin eq "CLK"} {
        set sink 1
        set through GCLK
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $name] && $pin eq "A"} {
        set through Y
      }
      if {$through ne ""} {
        set next [[$inst findITerm $through] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
    if {!$sink} {
      lappend upper [$net getName]
    }
  }
  return $upper
}

# -----------------------------------------------------------------------------
# Layers and a routing pass of their own
# -----------------------------------------------------------------------------

# Clock wire above the leaves keeps double spacing, which no free track of the
# reserved layer offers: with one track in three blocked, each free track lies
# half a spacing from a blockage. The routers get the clock layers less the
# reserved one where it tops the range, so that the global router plans the
# nets where detailed routing can put them.
proc clock_route_layers {layers reserved} {
  lassign [split $layers -] low high
  if {$high ne $reserved} {
    return $layers
  }
  set tech [ord::get_db_tech]
  set level [expr {[[$tech findLayer $high] getRoutingLevel] - 1}]
  return $low-[[$tech findRoutingLayer $level] getName]
}

# Routes the given nets alone on the given layers, with every other signal net
# set aside as special for the call; ways into pins may still go below. Returns
# the router's marker count. A later detailed route loads these wires as they
# are.
proc route_nets_alone {names layers drc_file} {
  set keep [dict create]
  foreach name $names {
    dict set keep $name 1
  }
  set aside {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
      continue
    }
    $net setSpecial
    lappend aside $net
  }
  lassign [split $layers -] low high
  detailed_route -output_drc $drc_file -verbose 1 -bottom_routing_layer $low -top_routing_layer $high
  set markers [detailed_route_num_drvs]
  foreach net $aside {
    $net clearSpecial
  }
  return $markers
}

# -----------------------------------------------------------------------------
# Clock wire below the clock layers
# -----------------------------------------------------------------------------

# Length in um of a net's wire below the given routing level that lies
# farther than access um from the outline of every cell and port on the net;
# wire within that distance is the way into a pin
proc off_layer_wire {net bottom_level access} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($access * $dbu)}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set outlines {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend outlines [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend outlines [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set length 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $bottom_level} {
      continue
    }
    set inside 0
    foreach outline $outlines {
      lassign $outline x1 y1 x2 y2
      if {[$shape xMin] >= $x1 && [$shape yMin] >= $y1 && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    }
  }
  return [expr {$length / double($dbu)}]
}

# Clock nets above the leaf buffers with wire below the clock layers lose
# their wires and are routed again alone, held to their layers, round by
# round; the eco stage's clock-slew buffers make such nets after the routers
# were told the layers. The signal layers are set back for the routes that
# follow. Returns {nets off_um} left after the last round.
proc reroute_clock_wire {names layers signal_layers access rounds out_prefix} {
  set block [ord::get_db_block]
  set bottom [[[ord::get_db_tech] findLayer [lindex [split $layers -] 0]] getRoutingLevel]
  for {set round 0} {1} {incr round} {
    set off {}
    set total 0.0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set length [off_layer_wire $net $bottom $access]
      if {$length > 0} {
        lappend off $name
        set total [expr {$total + $length}]
      }
    }
    puts [format "clock wire: round %d, %d nets with %.2f um below %s" $round [llength $off] $total $layers]
    if {![llength $off] || $round == $rounds} {
      return [list [llength $off] $total]
    }
    if {[info procs hook_clock_nets] ne ""} {
      hook_clock_nets $off $layers
    }
    foreach name $off {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    set markers [route_nets_alone $off $layers ${out_prefix}_$round.rpt]
    lassign [split $signal_layers -] low high
    detailed_route -check_only -bottom_routing_layer $low -top_routing_layer $high -output_drc ${out_prefix}_${round}_check.rpt
    puts "clock wire: round $round, $markers markers alone, [detailed_route_num_drvs] with every net"
  }
}
