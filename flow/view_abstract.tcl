# =============================================================================
# view_abstract.tcl
# LEF abstract with the reserved M7 tracks open
# =============================================================================

# The stock abstract writer obstructs every layer in use over the whole die,
# which would close the reserved M7 tracks to the top level, so the abstract
# is written from the database here.

set abstract_block  [ord::get_db_block]
set abstract_tech   [ord::get_db_tech]
set abstract_dbu    [$abstract_tech getDbUnitsPerMicron]
set abstract_die    [$abstract_block getDieArea]
set abstract_width  [$abstract_die xMax]
set abstract_height [$abstract_die yMax]

proc abstract_um {value} {
  format %.4f [expr {double($value) / $::abstract_dbu}]
}

proc abstract_rect {channel x1 y1 x2 y2} {
  puts $channel "        RECT  [abstract_um $x1] [abstract_um $y1] [abstract_um $x2] [abstract_um $y2] ;"
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set reserved_spacing [[$abstract_tech findLayer $reserved_layer] getSpacing]

# Pin shapes stand this far into the die, plus room for the top level's
# wire to end on them at the layer's spacing.
set pin_band_um 0.2
set pin_band [expr {round($pin_band_um * $abstract_dbu)}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Signal pin shapes by layer, for the openings at the die edge
set signal_shapes [dict create]
set pin_text {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$abstract_block getBTerms]] {
  set use [$bterm getSigType]
  set direction [$bterm getIoType]
  append pin_text "  PIN [$bterm getName]\n"
  append pin_text "    DIRECTION $direction ;\n"
  append pin_text "    USE $use ;\n"
  foreach bpin [$bterm getBPins] {
    append pin_text "    PORT\n"
    set last_layer ""
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $last_layer} {
        append pin_text "      LAYER $layer ;\n"
        set last_layer $layer
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      append pin_text "        RECT  [join [lmap value $rect {abstract_um $value}]] ;\n"
      if {$use eq "SIGNAL"} {
        dict lappend signal_shapes $layer $rect
      }
    }
    append pin_text "    END\n"
  }
  append pin_text "  END [$bterm getName]\n"
}

# -----------------------------------------------------------------------------
# Obstructions of a pin layer
# -----------------------------------------------------------------------------

# Spans of one edge strip that are left after the openings, each opening
# being a pin widened by the layer's spacing
proc strip_spans {low high openings} {
  set spans {}
  set at $low
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening from to
    if {$from > $at} {
      lappend spans [list $at [expr {min($from, $high)}]]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $high} {
    lappend spans [list $at $high]
  }
  return $spans
}

# A pin layer is obstructed inside a band along the die edge, and in that
# band everywhere but at its pins. The band rectangles are given the
# layer's minimum width as their design rule width, so the top level's
# wires need only the minimum spacing to them.
proc pin_layer_rects {layer shapes} {
  global abstract_width abstract_height pin_band
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set inner [list $pin_band $pin_band [expr {$abstract_width - $pin_band}] [expr {$abstract_height - $pin_band}]]
  set rects [list $inner]

  set south {}
  set north {}
  set west {}
  set east {}
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {$y1 < $pin_band} {
      lappend south [list [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]
    }
    if {$y2 > $abstract_height - $pin_band} {
      lappend north [list [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]
    }
    if {$x1 < $pin_band} {
      lappend west [list [expr {$y1 - $spacing}] [expr {$y2 + $spacing}]]
    }
    if {$x2 > $abstract_width - $pin_band} {
      lappend east [list [expr {$y1 - $spacing}] [expr {$y2 + $spacing}]]
    }
  }

  foreach span [strip_spans 0 $abstract_width $south] {
    lappend rects [list [lindex $span 0] 0 [lindex $span 1] $pin_band]
  }
  foreach span [strip_spans 0 $abstract_width $north] {
    lappend rects [list [lindex $span 0] [expr {$abstract_height - $pin_band}] [lindex $span 1] $abstract_height]
  }
  foreach span [strip_spans $pin_band [expr {$abstract_height - $pin_band}] $west] {
    lappend rects [list 0 [lindex $span 0] $pin_band [lindex $span 1]]
  }
  foreach span [strip_spans $pin_band [expr {$abstract_height - $pin_band}] $east] {
    lappend rects [list [expr {$abstract_width - $pin_band}] [lindex $span 0] $abstract_width [lindex $span 1]]
  }
  return $rects
}

# -----------------------------------------------------------------------------
# Obstructions of the reserved layer
# -----------------------------------------------------------------------------

# Each full-height routing blockage on the layer marks one reserved track.
# The opening around it is as wide as a wire with its spacing on both
# sides, so it holds that one track and no other.
set reserved_openings {}
foreach obstruction [$abstract_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $reserved_layer} {
    continue
  }
  if {[$box yMin] > 0 || [$box yMax] < $abstract_height} {
    continue
  }
  lappend reserved_openings [list [expr {[$box xMin] - $reserved_spacing}] [expr {[$box xMax] + $reserved_spacing}]]
}
if {![llength $reserved_openings]} {
  error "view_abstract: no full-height $reserved_layer blockages in the database"
}
set reserved_rects [lmap span [strip_spans 0 $abstract_width $reserved_openings] {
  list [lindex $span 0] 0 [lindex $span 1] $abstract_height
}]

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

set abstract_file $out_dir/$design_top.lef
set channel [open $abstract_file w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "MACRO $design_top"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $design_top 0 0 ;"
puts $channel "  SIZE [abstract_um $abstract_width] BY [abstract_um $abstract_height] ;"
puts -nonewline $channel $pin_text
puts $channel "  OBS"
foreach layer $obstructed_layers {
  set width [[$abstract_tech findLayer $layer] getWidth]
  if {$layer eq $reserved_layer} {
    puts $channel "    LAYER $layer DESIGNRULEWIDTH [abstract_um $width] ;"
    set rects $reserved_rects
  } elseif {[dict exists $signal_shapes $layer]} {
    puts $channel "    LAYER $layer DESIGNRULEWIDTH [abstract_um $width] ;"
    set rects [pin_layer_rects $layer [dict get $signal_shapes $layer]]
  } else {
    puts $channel "    LAYER $layer ;"
    set rects [list [list 0 0 $abstract_width $abstract_height]]
  }
  foreach rect $rects {
    abstract_rect $channel {*}$rect
  }
}
puts $channel "  END"
puts $channel "END $design_top"
puts $channel ""
puts $channel "END LIBRARY"
close $channel

puts "view_abstract: [llength $reserved_openings] $reserved_layer tracks open,\
  [dict size $signal_shapes] pin layers, [llength [$abstract_block getBTerms]] pins"
