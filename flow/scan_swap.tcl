# =============================================================================
# scan_swap.tcl
# Plain flops swapped for their scan twins
# =============================================================================

# The twin has two more pins, so each flop is made anew under its own name.
array set scan_master $scan_swap
set db [ord::get_db]

set enable [$block findBTerm $scan_enable_port]
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable connect $enable_net
}

set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[info exists scan_master($name)]} {
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $scan_master($name)] $inst_name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|ASYNC_DFF|SDF)} $name]} {
    lappend excluded [list [$inst getName] $name]
  }
}

# Flops without a scan twin, such as those with an asynchronous clear, stay
# off the chains and are listed.
set listing [open $out_dir/scan_excluded.txt w]
foreach entry [lsort -index 0 $excluded] {
  puts $listing [join $entry "  "]
}
close $listing
puts "scan: $swapped flops swapped, [llength $excluded] left off the chains"
