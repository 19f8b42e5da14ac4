# =============================================================================
# pdn.tcl
# Power grid from the rails to the M9 supply pins
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# M5 and M6 straps over the core and the macro bodies
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset

# M7 straps lie on the two free tracks between reserved ones, one track wide,
# which is all that the layer's width table allows there.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [[ord::get_db_block] findTrackGrid $m7]
set m7_x [lindex [$m7_grid getGridX] [expr {$reserved_phase + 1}]]
set m7_track [expr {[$m7 getPitch] / double($dbu)}]
set m7_first [expr {$m7_x / double($dbu) - [$m7 getWidth] / (2.0 * $dbu)}]
set m7_period [expr {$reserved_every * $m7_track}]
set m7_offset [expr {$m7_first + $m7_period * ceil(($core_llx - $m7_first) / $m7_period) - $core_llx}]
add_pdn_stripe -grid core -layer M7 -width [expr {[$m7 getWidth] / double($dbu)}] \
  -spacing [expr {$m7_track - [$m7 getWidth] / double($dbu)}] -pitch $strap_m7_pitch -offset $m7_offset

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
  -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
  -pitch $strap_m9_pitch -offset [expr {$strap_m9_pitch / 4.0}]

# V6 and V8 arrays at the default pitch break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# -----------------------------------------------------------------------------
# Macro supplies
# -----------------------------------------------------------------------------

# The macros' supplies are M4 stripes, reached only from the M5 straps that
# cross them.
define_pdn_grid -name macros -macro -cells [list $store_macro] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

# The register files draw about 6 mW each on 281 um2, far above the logic
# around them, so they take M5 straps of their own at a finer pitch, tied
# to the core's M6 straps.
define_pdn_grid -name buffers -macro -cells [list $buffer_macro] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid buffers -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $buffer_strap_m5_pitch -offset $buffer_strap_m5_offset
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen
