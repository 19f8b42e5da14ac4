# =============================================================================
# settings.tcl
# Layout settings by stage of the flow
# =============================================================================

set design_top             copy_seq
set thread_count           [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# -----------------------------------------------------------------------------
# Floorplan: outline
# -----------------------------------------------------------------------------

# Until RTL freeze the core was sized from the netlist, scan flops included,
# so that cells and macros fill the target share of it. Since the freeze the
# die width is fixed, in um: the specification derives it from the placed
# cell area of the frozen RTL (Floorplan, Outline).
set outline_aspect         1.5
set outline_utilization    0.62
set outline_width          296.946
set core_margin            2.16

set site_name              asap7sc7p5t
set site_width             0.054
set row_height             0.27
set macro_grid_x           0.108
set macro_grid_y           2.16

# -----------------------------------------------------------------------------
# Floorplan: zones, from south to north
# -----------------------------------------------------------------------------

# South band: AXI boundary registers, skid buffers, merge and rotate
set south_band_height      28.08

# Buffer row: 16 register files as 8 slices of 64 bits, bank 0 and bank 1
# of a slice facing each other across one pin channel
set buffer_macro           fakeregfile_128x64
set buffer_channel_least   8.0
set buffer_channel_most    12.0
set buffer_back_gap        1.08
set buffer_gap_open        8.0
set buffer_row_gap         2.16

# North band: descriptor store west of centre, release list at the east edge
set store_macro            fakeram7_64x256
set store_logic_gap        32.4

# Instance names that tell the macros apart, and the bank and slice of each
# register file
set store_pattern          {u_host_if\..*}
set release_pattern        {u_mover\..*rel.*}
set buffer_bank_pattern    {g_bank\[(\d+)\]}
set buffer_slice_pattern   {g_slice\[(\d+)\]}

# Keep-outs around macros: rows are cut this far from every macro edge
set macro_halo             1.08

# The register files' pins are 24 nm stubs on M4 at the macro edge, 24 nm
# from the ends of the macro's own M4 supply stripes. Where the M5 tracks
# fall at some phases of the pin edge, vias into the pins crowd those stripe
# ends. By (edge - first M5 track) mod M5 pitch, in nm: mirrored macros at
# 8 held 1,570 of run 004's 1,896 router markers and those at 20, 32 and 44
# none in runs 004 and 006; unmirrored ones at 24 (run 004) and 36 (run 006)
# held about 300 each, and those at 0 and 12 none in either run. In run 008
# two unmirrored macros at 12 held all 6 markers left after detailed routing
# (at the ends of their VDD stripes), and those at 0 none. A macro steps by
# grid steps to a phase that stayed clean.
set buffer_pin_m5_phase_good {MY {20 32 44} R0 {0}}

# -----------------------------------------------------------------------------
# Floorplan: routing layers and the reserved M7 tracks
# -----------------------------------------------------------------------------

# Signals may use M1 to M7. M1 holds the cells' pins, so routing starts on M2.
set signal_layers          M2-M7
set clock_layers           M5-M7
set pin_layer_horizontal   M4
set pin_layer_vertical     M5

# The top level keeps one M7 track in three across the whole block.
set reserved_layer         M7
set reserved_every         3
set reserved_phase         0

# -----------------------------------------------------------------------------
# Floorplan: taps and power grid
# -----------------------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25

set rail_width             0.018
set rail_pitch             0.54
set strap_m5_width         0.12
set strap_m5_spacing       0.072
set strap_m5_pitch         5.4
set strap_m5_offset        0.3
set strap_m6_width         0.288
set strap_m6_spacing       0.096
set strap_m6_pitch         5.4
set strap_m6_offset        0.513
set strap_m7_pitch         5.376
set strap_m8_width         1.6
set strap_m8_pitch         10.8
set strap_m9_width         1.6
set strap_m9_pitch         10.8
# M5 straps of the register files' own grid, from the macro's edge. In a
# static drop analysis of run 005's placed design (default activity) the
# worst VDD drop fell from 13.0 to 8.5 mV with them.
set buffer_strap_m5_pitch  1.8
set buffer_strap_m5_offset 0.5
set cut_pitch_m6_m7        0.078
set cut_pitch_m8_m9        0.114

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_swap {
  DFFHQNx1_ASAP7_75t_R   SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R   SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R   SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L   SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L   SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL  SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL  SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL  SDFHx3_ASAP7_75t_SL
}
set scan_max_length        700
set scan_enable_port       scan_en
set scan_async_ports       {rst_core_n rst_fe_n}
# Held at 0 by case analysis in functional mode
set test_mode_ports        {scan_mode}

# Chains 0 to 2 hold the clk_fe flops, the others the clk_core flops, as the
# constraints of both modes assume.
set scan_fe_clock          clk_fe
set scan_fe_chains         3
set scan_core_clock        clk_core

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------

set place_density          0.70
set port_buffer            BUFx4_ASAP7_75t_R
set place_utilization_max  0.75
set place_pad_left         1
set place_pad_right        1
# The write table's 128 entries, each with its clock gate and a three-net
# tree above its leaves, are the most crowded routing of the die in runs 004
# to 006 (x 200 to 225 um, y 110 to 150 um in run 006; 122% of what detailed
# routing can fill by the global router). Its cells take wider padding, in
# sites on each side, to spread them.
set place_pad_dense_pattern {u_mover.u_wtable.*}
set place_pad_dense        2
set repair_slew_margin     10
set repair_cap_margin      10
set repair_setup_margin    0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# clk_core runs from its west pin along a buffered trunk to the core centre,
# then through a two-level H-tree to four quadrant taps. The south taps stand
# just north of the buffer row, and the north taps mirror them.
set clock_wire_layer       M5
set clock_trunk_buffer     BUFx16f_ASAP7_75t_L
# The two clock pins of a register file load a BUFx12f to 78 ps at SS, a
# BUFx24 to 53 ps
set clock_macro_buffer     BUFx24_ASAP7_75t_R
set clock_trunk_step       40.0
set clock_tap_clearance    4.32
set clock_ndr              clock_double_spacing
set clock_ndr_spacing      *2
set clock_max_skew         30
set clock_hold_margin      15
set clock_gate_pattern     {^ICG}
# Write-table gates copied by region (see cts.tcl): at most 16 registers in
# a box of 30 um width plus height, with the gate sized by its load
set clock_split_pattern    {^u_mover\.u_wtable\.}
set clock_split_max_registers 16
set clock_split_max_span   30.0
set clock_split_masters    {4 ICGx1_ASAP7_75t_R 10 ICGx2_ASAP7_75t_R 16 ICGx3_ASAP7_75t_R}
# Port registers from their clock's mean arrival, in ps: 5% of each period
set clock_port_skew_bound  {clk_core 43.5 clk_fe 62.5}
# Port registers beyond this many ps from the mean at SS or FF move to a
# leaf net within the radius (um) that is clocked nearer it, at most this
# many to one leaf net, whose driver grows a size for every step of them
set clock_port_skew_target 25.0
set clock_port_skew_radius 40.0
set clock_port_skew_added  8
set clock_port_skew_step   3
set tie_pattern            {^TIE(HI|LO)}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set route_hold_margin      10
# Clock nets above the leaf buffers: held to the clock layers in both
# routers, less the reserved layer on top, and routed first. Run 005 did so
# with the write table's gated trees, 128 entries each with three such nets
# across the register-file row, and left about 20,000 markers on M5 and M6
# after five router iterations; the split gates take those nets away.
set route_clock_keep_layers 1
set route_clock_first      1
# Wire below the clock layers within this many um of a cell or port of its
# own net is the way into a pin (specification, Clock tree); the eco stage
# routes again, in rounds, the clock nets with any other such wire.
set clock_access_um        1.0
set eco_clock_reroute_rounds 3
# Repair on the routed database, on extracted parasitics, in ps. The stage
# times the slow corner alone (see eco.tcl); the setup margin covers what is
# left between the layout tool's extraction and sign-off's (on run 007 a
# session of the slow corner alone read the worst port path 6.5 ps worse
# than sign-off did).
set eco_setup_margin       8
set eco_hold_margin        3
# Clock pins above this slew, in ps, get a buffer halfway along their net;
# the limit is 60 ps and the sign-off check failed two pins at about 100 ps
set eco_clock_slew_target  58
set eco_clock_slew_buffer  BUFx12f_ASAP7_75t_SL
set eco_clock_slew_rounds  3
# Markers left after the router's clean-up: rounds of routing again the nets
# on a macro's pins within this many um of each marker (run 008: 6 markers
# at two register files' pins, none left after 3 rounds)
set eco_reroute_rounds     6
set eco_reroute_window     1.0
set route_antenna_margin   10
set diode_master           ""
# Each flavour's implant needs decap and fill cells of its own.
set cell_flavours          {R L SL}
set decap_masters          {}
set fill_masters           {}
foreach flavour $cell_flavours {
  foreach size {10 6 4 2 1} {
    lappend decap_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
