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
  -pitch $strap_m6_pitch -offset $strap_m6_offset -starts_with GROUND

# M7 straps lie on the two free tracks between reserved ones, one track wide,
# which is all that the layer's width table allows there. The grid builder
# puts a strap's centre at the offset, so the offset is a track centre.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [[ord::get_db_block] findTrackGrid $m7]
set m7_x [lindex [$m7_grid getGridX] [expr {$reserved_phase + 1}]]
set m7_track [expr {[$m7 getPitch] / double($dbu)}]
set m7_first [expr {$m7_x / double($dbu)}]
set m7_period [expr {$reserved_every * $m7_track}]
set m7_offset [expr {$m7_first + $m7_period * ceil(($core_llx - $m7_first) / $m7_period) - $core_llx}]
add_pdn_stripe -grid core -layer M7 -width [expr {[$m7 getWidth] / double($dbu)}] \
  -spacing [expr {$m7_track - [$m7 getWidth] / double($dbu)}] -pitch $strap_m7_pitch -offset $m7_offset \
  -starts_with GROUND

# M8 and M9 mesh
# Every M8 strap lies over an M6 strap of its own net, and every M9 strap
# over an M7 strap of its own net, so that no current runs along the
# one-track M7 straps (about 12 ohm/um) between the layers.
set m6_pair [expr {$strap_m6_width + $strap_m6_spacing}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width \
  -spacing [expr {$strap_m6_pitch - $m6_pair - $strap_m8_width}] \
  -pitch $strap_m8_pitch -offset [expr {$strap_m6_offset + $m6_pair}] -starts_with POWER

# The M9 pitch is 48 nm longer than two M7 pitches, so the straps are
# aligned at the core centre and drift by less than half their width
# towards the edges.
set m7_power [expr {$core_llx + $m7_offset + $m7_track}]
set m7_centre [expr {$m7_power + $strap_m7_pitch * round((($core_llx + $core_urx) / 2.0 - $m7_power) / $strap_m7_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width \
  -spacing [expr {$strap_m7_pitch - $m7_track - $strap_m9_width}] \
  -pitch $strap_m9_pitch -offset [expr {fmod($m7_centre - $core_llx, $strap_m9_pitch)}] -starts_with POWER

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
