# =============================================================================
# floorplan.tcl
# Outline, macros, keep-outs, pins, taps and grid
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]

set out_dir $::env(FLOW_OUT_DIR)

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Standard-cell area as the scan flops will have it, and the macro area.
array set scan_master $scan_swap
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[info exists scan_master([$master getName])]} {
    set twin [[ord::get_db] findMaster $scan_master([$master getName])]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Die width W and height W / aspect, with the core inside a fixed margin.
if {$outline_width eq ""} {
  set core_target [expr {($cell_area + $macro_area) / $outline_utilization}]
  set a [expr {1.0 / $outline_aspect}]
  set b [expr {-2.0 * $core_margin * (1.0 + $a)}]
  set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
  set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
} else {
  set die_width $outline_width
}
set core_width  [expr {$site_width * round(($die_width - 2 * $core_margin) / $site_width)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set core_height [expr {$row_height * round(($die_width / $outline_aspect - 2 * $core_margin) / $row_height)}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc snap {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

proc macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Netlist names carry escaped brackets, which the patterns leave out.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Buffer row. The macros have every pin on their west edge, so bank 0 is
# mirrored (MY) to face bank 1 across the slice's pin channel, and the
# slices stand back to back. Width beyond the widest channel goes to the
# gaps between slices.
lassign [macro_size $buffer_macro] buffer_width buffer_height
set slice_pitch    [expr {$core_width / 8.0}]
set buffer_channel [expr {min($buffer_channel_most, $slice_pitch - $buffer_back_gap - 2 * $buffer_width)}]
set buffer_back_gap [expr {$slice_pitch - $buffer_channel - 2 * $buffer_width}]
if {$buffer_channel < $buffer_channel_least} {
  error "floorplan: pin channel of [format %.2f $buffer_channel] um, below $buffer_channel_least um"
}
set buffer_y [snap [expr {$core_lly + $south_band_height + $buffer_row_gap}] $macro_grid_y]
set slice_x  {}

# Phase of the M5 tracks against a register file's pin edge
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_first  [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_first}]
proc pin_edge_phase {x orientation} {
  global buffer_width dbu m5_first m5_pitch
  set edge [expr {round(($orientation eq "MY" ? $x + $buffer_width : $x) * $dbu)}]
  expr {($edge - $m5_first) % $m5_pitch}
}
foreach inst [macros_of $buffer_macro .*] {
  regexp $buffer_bank_pattern  [plain_name $inst] -> bank
  regexp $buffer_slice_pattern [plain_name $inst] -> slice
  set left [expr {$core_llx + $slice * $slice_pitch + $buffer_back_gap / 2.0}]
  if {$bank == 0} {
    set x [snap $left $macro_grid_x]
    set orientation MY
  } else {
    set x [snap [expr {$left + $buffer_width + $buffer_channel}] $macro_grid_x]
    set orientation R0
  }
  # Grid steps away from the channel first, so that it rather widens
  set away [expr {$bank == 0 ? -$macro_grid_x : $macro_grid_x}]
  set snapped $x
  foreach steps {0 1 -1 2 -2 3 -3} {
    set x [expr {$snapped + $steps * $away}]
    if {[pin_edge_phase $x $orientation] in [dict get $buffer_pin_m5_phase_good $orientation]} {
      break
    }
  }
  puts [format "floorplan: %s at %.3f (%d grid steps), pin edge phase %d" \
    [plain_name $inst] $x [expr {round(($x - $snapped) / $away)}] [pin_edge_phase $x $orientation]]
  place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation $orientation -exact
  dict set slice_x $slice [expr {$left + $buffer_width + $buffer_channel / 2.0}]
}

# North band, flush with the top of the core. The two store macros face
# each other across the link logic, and the release list faces west.
lassign [macro_size $store_macro] store_width store_height
set store_y [snap [expr {$core_ury - $store_height}] $macro_grid_y]
lassign [macros_of $store_macro $store_pattern] store_west store_east
place_macro -macro_name [$store_west getName] -location [list $core_llx $store_y] -orientation MY -exact
set east_x [snap [expr {$core_llx + $store_width + $store_logic_gap}] $macro_grid_x]
place_macro -macro_name [$store_east getName] -location [list $east_x $store_y] -orientation R0 -exact
set release [lindex [macros_of $store_macro $release_pattern] 0]
set release_x [snap [expr {$core_urx - $store_width}] $macro_grid_x]
place_macro -macro_name [$release getName] -location [list $release_x $store_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

proc um {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Rows are cut from the halos, and row pieces too narrow for useful logic,
# such as those behind close register files, go too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $buffer_gap_open

# The pin channels take only repair buffers.
set row_edges [list [um $core_llx]]
foreach inst [macros_of $buffer_macro .*] {
  set box [$inst getBBox]
  lappend row_edges [$box xMin] [$box xMax]
}
lappend row_edges [um $core_urx]
set row_edges [lsort -integer $row_edges]
set facing 0
foreach {x1 x2} $row_edges {
  if {$facing} {
    set blockage [odb::dbBlockage_create $block $x1 [um $buffer_y] $x2 [um [expr {$buffer_y + $buffer_height}]]]
    $blockage setSoft
  }
  set facing [expr {!$facing}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Return and write data of slice i leave the south edge under that slice.
foreach {slice center} $slice_x {
  set bits {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    lappend bits "m_axi_rdata\[$bit\]" "m_axi_wdata\[$bit\]"
  }
  for {set bit [expr {8 * $slice}]} {$bit < 8 * ($slice + 1)} {incr bit} {
    lappend bits "m_axi_wstrb\[$bit\]"
  }
  set_io_pin_constraint -pin_names $bits -region [format "bottom:%.3f-%.3f" [expr {$center - 10}] [expr {$center + 10}]]
}
set axi_other {}
foreach name [ports m_axi_*] {
  if {![regexp {^m_axi_(rdata|wdata|wstrb)\[} $name]} {
    lappend axi_other $name
  }
}
set_io_pin_constraint -pin_names $axi_other -region bottom:*

set mid_y [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [ports mmu_*] -region [format "right:%.3f-%.3f" [expr {$mid_y - 30}] [expr {$mid_y + 40}]]

set link_left  [expr {$core_llx + $store_width}]
set link_right [expr {$east_x}]
set_io_pin_constraint -pin_names [concat [ports cmd_*] clk_fe] -region [format "top:%.3f-%.3f" $link_left $link_right]
set_io_pin_constraint -pin_names [ports ntf_*] -region [format "top:%.3f-%.3f" [expr {$east_x + $store_width}] $release_x]

set_io_pin_constraint -pin_names clk_core -region [format "left:%.3f-%.3f" [expr {$mid_y - 1}] [expr {$mid_y + 1}]]
set_io_pin_constraint -pin_names [concat [ports rst_*] [ports scan_*]] -region [format "left:%.3f-%.3f" [expr {$mid_y - 40}] [expr {$mid_y + 40}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

# -----------------------------------------------------------------------------
# Reserved M7 tracks
# -----------------------------------------------------------------------------

set reserved [$tech findLayer $reserved_layer]
set reserved_grid [$block findTrackGrid $reserved]
set track_x [$reserved_grid getGridX]
set track_half [expr {[$reserved getWidth] / 2}]
set reserved_count 0
for {set index $reserved_phase} {$index < [llength $track_x]} {incr index $reserved_every} {
  set x [lindex $track_x $index]
  odb::dbObstruction_create $block $reserved [expr {$x - $track_half}] 0 [expr {$x + $track_half}] [um $die_height]
  incr reserved_count
}
puts "reserved tracks: $reserved_count on $reserved_layer"

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# The scan enable pins are new, so the constraints are read again for them.
read_constraints $::env(FLOW_SDC)
report_design_area
write_metrics $out_dir floorplan
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
