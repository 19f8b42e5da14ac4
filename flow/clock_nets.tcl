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
