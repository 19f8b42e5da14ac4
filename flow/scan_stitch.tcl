# =============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and location
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock domain and synchronizer stages of each scan flop
# -----------------------------------------------------------------------------

# The driver of a net, followed back through buffers and inverters, and
# through clock gates on clock nets.
proc net_source {net through_gates} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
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

set domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC_DFF|SDF)} $master]} {
    continue
  }
  lassign [net_source [[$inst findITerm CLK] getNet] 1] kind clock
  if {$kind ne "port"} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict set domain_of $inst $clock
  # Timing-driven placement may have resized the scan flops.
  if {[regexp {^SDFH} $master]} {
    lappend flops $inst
  }
}

# A first stage takes its data straight from a flop of the other domain or
# from an asynchronous port, and its second stage straight from it.
set first_stage [dict create]
set follower [dict create]
foreach inst $flops {
  lassign [net_source [[$inst findITerm D] getNet] 0] kind source
  if {$kind eq "port" && $source in $scan_async_ports} {
    dict set first_stage $inst 1
  } elseif {$kind eq "inst" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stage $inst 1
  }
}
foreach inst $flops {
  lassign [net_source [[$inst findITerm D] getNet] 0] kind source
  if {$kind eq "inst" && [dict exists $first_stage $source] && ![dict exists $follower $source]
      && [dict get $domain_of $source] eq [dict get $domain_of $inst]} {
    dict set follower $source $inst
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# A synchronizer's stages stay together, first stage ahead, so that no chain
# ends on a first stage and the first stage feeds nothing but its follower.
proc flop_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
proc flop_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

set followers [dict values $follower]
set chain_count [llength [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set chain_listing [open $out_dir/scan_chains.txt w]
set chain 0
set domains [list $scan_fe_clock $scan_fe_chains $scan_core_clock [expr {$chain_count - $scan_fe_chains}]]
foreach {clock count} $domains {
  set units {}
  foreach inst $flops {
    if {[dict get $domain_of $inst] ne $clock || $inst in $followers} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    lappend units [list [flop_x $inst] [flop_y $inst] $unit]
  }
  set members [tcl::mathop::+ 0 {*}[lmap unit $units {llength [lindex $unit 2]}]]
  set length [expr {int(ceil($members / double($count)))}]
  if {$length > $scan_max_length} {
    puts "scan: $members flops of $clock need chains of $length, over $scan_max_length: more scan ports are needed"
  }

  # Strips across the die by x, each walked by y in alternate directions.
  set units [lsort -real -index 0 $units]
  set strip_size [expr {int(ceil([llength $units] / double($count)))}]
  set ordered {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set piece [lrange $units [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
    set piece [lsort -real -index 1 $piece]
    if {$strip % 2} {
      set piece [lreverse $piece]
    }
    lappend ordered {*}[lmap unit $piece {lindex $unit 2}]
  }

  # Cut into chains of equal length at unit borders.
  set current {}
  set chains {}
  foreach unit $ordered {
    if {[llength $current] + [llength $unit] > $length && [llength $chains] < $count - 1} {
      lappend chains $current
      set current {}
    }
    lappend current {*}$unit
  }
  lappend chains $current

  foreach members $chains {
    if {[llength $members] == 0} {
      error "scan: chain $chain of $clock is empty"
    }
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
      puts $chain_listing "$chain $position $clock [$inst getName]"
      incr position
    }

    # The RTL ties the scan outputs low. Port buffers and ties that are left
    # with no load go with their nets.
    set dangling [$scan_out getNet]
    $scan_out disconnect
    while {$dangling ne "NULL" && [llength [$dangling getBTerms]] == 0 && [llength [$dangling getITerms]] == 1} {
      set cell [[lindex [$dangling getITerms] 0] getInst]
      if {![regexp {^(BUF|TIE)} [[$cell getMaster] getName]]} {
        break
      }
      set input [$cell findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $dangling
      set dangling $upstream
    }
    $scan_out connect $previous
    puts "scan: chain $chain on $clock, [llength $members] flops"
    incr chain
  }
}
close $chain_listing
