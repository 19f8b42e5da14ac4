# =============================================================================
# routed_checks.tcl
# Signal nets left without wire
# =============================================================================

# Signal nets with two or more pins and no wire
proc unrouted_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {$count < 20} {
        puts "unrouted: [$net getName]"
      }
      incr count
    }
  }
  return $count
}
