# =============================================================================
# strap_ends.tcl
# Supply strap ends that enclose their via cuts
# =============================================================================

# The grid builder ends each one-track M7 strap flush with the outer edge of
# the first and last M8 straps, and puts that strap crossing's V7 array to the
# edge of the M8 strap, so the outermost cut lies 4 nm inside the M7 end. A
# strap as narrow as the cut encloses it on neither side, and the deck wants
# 11 nm on two opposite sides (V7.M7.EN.1). extend_strap_ends lengthens such
# a strap past each cut that it encloses by less than the given amount, by a
# patch on the strap's own special wire, and returns the number of patches.

proc extend_strap_ends {cut_name metal_name enclosure_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal [$tech findLayer $metal_name]
  set dbu [$tech getDbUnitsPerMicron]
  # Straps run in the layer's direction; a patch may be shorter than wide.
  set vertical [expr {[$metal getDirection] eq "VERTICAL"}]
  set enclosure [expr {round($enclosure_um * $dbu)}]
  set die [$block getDieArea]
  set patches 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    # The net's stripes on the metal layer and its cuts on the cut layer
    set stripes {}
    set cuts {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach shape [$sbox getViaBoxes] {
            if {[[$shape getTechLayer] getName] eq $cut_name} {
              lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq $metal_name} {
          lappend stripes [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    # Collinear stripes that touch or overlap count as one, so that a
    # lengthened strap is seen whole.
    set stripes [merge_stripes $stripes $vertical]
    # The lowest and highest reach that each stripe needs along its length
    set reach [dict create]
    foreach cut $cuts {
      lassign $cut cx1 cy1 cx2 cy2
      set index 0
      foreach stripe $stripes {
        lassign $stripe swire sx1 sy1 sx2 sy2
        if {$cx1 >= $sx1 && $cx2 <= $sx2 && $cy1 >= $sy1 && $cy2 <= $sy2} {
          set ex [expr {min($cx1 - $sx1, $sx2 - $cx2)}]
          set ey [expr {min($cy1 - $sy1, $sy2 - $cy2)}]
          if {max($ex, $ey) < $enclosure} {
            if {$vertical} {
              set low [expr {$cy1 - $enclosure}]
              set high [expr {$cy2 + $enclosure}]
            } else {
              set low [expr {$cx1 - $enclosure}]
              set high [expr {$cx2 + $enclosure}]
            }
            if {[dict exists $reach $index]} {
              lassign [dict get $reach $index] old_low old_high
              set low [expr {min($low, $old_low)}]
              set high [expr {max($high, $old_high)}]
            }
            dict set reach $index [list $low $high]
          }
          break
        }
        incr index
      }
    }
    dict for {index span} $reach {
      lassign [lindex $stripes $index] swire sx1 sy1 sx2 sy2
      lassign $span low high
      set start [expr {$vertical ? $sy1 : $sx1}]
      set end [expr {$vertical ? $sy2 : $sx2}]
      foreach {from to} [list $low $start $end $high] {
        if {$from >= $to} {
          continue
        }
        if {$vertical} {
          set box [list $sx1 $from $sx2 $to]
        } else {
          set box [list $from $sy1 $to $sy2]
        }
        lassign $box x1 y1 x2 y2
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
          error "strap end patch outside the die on [$net getName] $metal_name: $box"
        }
        odb::dbSBox_create $swire $metal $x1 $y1 $x2 $y2 STRIPE
        incr patches
      }
    }
  }
  puts "strap_ends: $patches patches on $metal_name for $cut_name cuts enclosed by less than $enclosure_um um"
  return $patches
}

# Merges stripes of the layer's direction and of the same cross span that touch along their length; each
# merged stripe keeps the special wire of its first part.
proc merge_stripes {stripes vertical} {
  set groups [dict create]
  foreach stripe $stripes {
    lassign $stripe swire x1 y1 x2 y2
    if {$vertical} {
      dict lappend groups [list v $x1 $x2] [list $y1 $y2 $swire]
    } else {
      dict lappend groups [list h $y1 $y2] [list $x1 $x2 $swire]
    }
  }
  set merged {}
  dict for {key spans} $groups {
    lassign $key direction c1 c2
    set current {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to swire
      if {[llength $current] && $from <= [lindex $current 1]} {
        lset current 1 [expr {max([lindex $current 1], $to)}]
      } else {
        if {[llength $current]} {
          lappend merged [merged_stripe $direction $c1 $c2 $current]
        }
        set current [list $from $to $swire]
      }
    }
    lappend merged [merged_stripe $direction $c1 $c2 $current]
  }
  return $merged
}

proc merged_stripe {direction c1 c2 span} {
  lassign $span from to swire
  if {$direction eq "v"} {
    return [list $swire $c1 $from $c2 $to]
  }
  return [list $swire $from $c1 $to $c2]
}
