# =============================================================================
# clock_split.tcl
# Clock gates copied by the placed positions of their registers
# =============================================================================

# Registers of a gated clock, split in two along the longer side of their
# box, at the widest gap, until each group holds at most max_registers
# within a box of at most max_span um (width plus height)
proc register_groups {places max_registers max_span} {
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $places] <= $max_registers && $width + $height <= $max_span} {
    return [list $places]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set places [lsort -real -index $axis $places]
  set cut [expr {[llength $places] / 2 - 1}]
  set widest 2.0
  for {set index 0} {$index < [llength $places] - 1} {incr index} {
    set gap [expr {[lindex $places $index+1 $axis] - [lindex $places $index $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  concat [register_groups [lrange $places 0 $cut] $max_registers $max_span] \
         [register_groups [lrange $places $cut+1 end] $max_registers $max_span]
}

# Smallest gate of the list whose load count bound covers the group
proc gate_master_for {count sizes} {
  foreach {bound master} $sizes {
    if {$count <= $bound} {
      return $master
    }
  }
  return [lindex $sizes end]
}

# Each clock gate whose instance name matches the pattern gets a copy for
# each group of its registers, placed at the group's centre and fed by the
# same clock, enable and test enable. The copies drive their registers with
# no tree below them, so that no gated clock wire runs above a leaf. Returns
# the gated nets, which the tree builder is to leave alone.
proc split_clock_gates {pattern max_registers max_span sizes} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split_nets {}
  set gate_count 0
  set copy_count 0
  set histogram [dict create]
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]] || ![regexp $pattern [$gate getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set places {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend places [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set groups [register_groups $places $max_registers $max_span]
    incr gate_count
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / [llength $group]}]
      set master [[ord::get_db] findMaster [gate_master_for [llength $group] $sizes]]
      dict incr histogram [$master getName]
      if {$index == 0} {
        set copy $gate
        $copy swapMaster $master
        set net $output
      } else {
        set copy [odb::dbInst_create $block $master [$gate getName]_r$index]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_r$index]
        $net setSigType [$output getSigType]
        [$copy findITerm GCLK] connect $net
        foreach place $group {
          set iterm [lindex $place 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copy_count
      }
      $copy setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      lappend split_nets $net
      incr index
    }
  }
  puts "clock split: $gate_count gates, $copy_count copies, [llength $split_nets] gated clocks with no tree below"
  dict for {master count} $histogram {
    puts "clock split: $count x $master"
  }
  return $split_nets
}
