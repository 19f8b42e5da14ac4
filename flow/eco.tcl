# =============================================================================
# eco.tcl
# Timing repair on the routed database, on extracted parasitics
# =============================================================================

# The stage runs twice. The setup pass times the slow corner alone
# (FLOW_ECO_PASS setup) and repairs setup. The hold pass, on the first
# pass's database, times both corners (FLOW_LIBS_FAST given), so that the
# hold repair at FF adds a cell only where the path's setup slack at SS
# allows it. In run 008 a hold pass at the fast corner alone added 2,989
# hold buffers and broke setup at SS by 39.9 ps. With the constraints read
# after the parasitics, the port budgets' reference register of a two-corner
# session lies within 0.01 ps of each corner's mean clock arrival (run 010's
# final database), as in sign-off, which times one corner at a time.
if {![info exists ::env(FLOW_ECO_PASS)] || $::env(FLOW_ECO_PASS) ne "hold"} {
  set ::env(FLOW_LIBS_FAST) ""
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]
source [file join [file dirname [info script]] routed_checks.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

set out_dir $::env(FLOW_OUT_DIR)

read_db $::env(FLOW_ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] clock_nets.tcl]
set clock_upper [clock_upper_nets {clk_core clk_fe}]
if {$route_clock_keep_layers && [info procs hook_clock_nets] ne ""} {
  hook_clock_nets $clock_upper [clock_route_layers $clock_layers $reserved_layer]
}

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Timing before repair
# -----------------------------------------------------------------------------

# The constraints are read once the extraction is loaded: each port budget
# counts from the register at the mean clock arrival, which the timer picks
# as the constraints are read (sign-off reads its parasitics first too). On
# run 009 constraints read ahead of the parasitics took a register about 14 ps
# earlier than the mean, and the stage read as met two port paths that
# sign-off run 3 found 2.3 ps short.
extract_routed $rules $out_dir/before.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Decap and fill give up their sites to the repair and come back after it.
# The pin channels stay closed while the repair and the clock-slew buffers
# place cells (run 014 had 17 cells legalized into them here).
remove_fillers
set_channels hard

# The write table's gated trees reach across the die, and some of their
# routed nets give the far loads edges slower than the transition limit
# (135.9 ps at SS on a 60 ps limit in the second closing rebuild), which the
# tree builder's estimate did not show. Each such net is mended by its cause
# (see clock_slew.tcl), with no tree buffer added on the way to a port
# register, since each adds to the port registers' skew (two in series
# clocked two write-table port registers 58.1 ps after the mean on a 43.5 ps
# budget in run 016). A mended net can leave the next one down slow, so the
# repair runs again on fresh parasitics, round by round.
for {set round 1} {$round <= $eco_clock_slew_rounds} {incr round} {
  if {![repair_clock_slew $eco_clock_slew_target $eco_clock_slew_buffer $out_dir]} {
    break
  }
  extract_routed $rules $out_dir/clock_slew_$round.spef
}

if {[info procs hook_routed_repair] ne ""} {
  hook_routed_repair $rules $eco_setup_margin $eco_hold_margin
} else {
  puts "eco: the layout tool in use has no routed repair; the database passes unchanged"
}

# The routed repair routes its own cells' nets again and can slow a clock
# net that the rounds above had mended (68.7 ps at SS on one rebuild), so
# the clock nets get one more round on the repaired database.
extract_routed $rules $out_dir/repaired.spef
repair_clock_slew $eco_clock_slew_target $eco_clock_slew_buffer $out_dir

set_channels soft
filler_placement -prefix DECAP_ [concat $decap_masters $fill_masters]
global_connect
check_placement -verbose

# Clock wire that the routers left below the clock layers is routed again
if {$route_clock_keep_layers} {
  set clock_upper [clock_upper_nets {clk_core clk_fe}]
  reroute_clock_wire $clock_upper [clock_route_layers $clock_layers $reserved_layer] $signal_layers \
    $clock_access_um $eco_clock_reroute_rounds $out_dir/drc_clock
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The fill cells' shapes are checked against the wires, and what they break
# is mended.
detailed_route -check_only -output_drc $out_dir/drc_fill.rpt
set router_drc [detailed_route_num_drvs]
if {$router_drc > 0 && [info procs hook_after_route] ne ""} {
  set router_drc [hook_after_route]
}
detailed_route -check_only -output_drc $out_dir/drc.rpt
set router_drc [detailed_route_num_drvs]
# What the clean-up leaves is routed again, net by net around each marker
if {$router_drc > 0} {
  reroute_markers $out_dir/drc.rpt $out_dir/drc_reroute $eco_reroute_rounds $eco_reroute_window
  detailed_route -check_only -output_drc $out_dir/drc.rpt
  set router_drc [detailed_route_num_drvs]
}
puts "eco: $router_drc router violations left"
set antennas [check_antennas -report_file $out_dir/antennas.rpt]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

extract_routed $rules $out_dir/after.spef
puts "eco: after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

set route_metrics [file join [file dirname $::env(FLOW_ROUTE_DB)] metrics.json]
set overflow 999999
if {[file exists $route_metrics]} {
  set channel [open $route_metrics]
  regexp {"overflow":\s*(\d+)} [read $channel] -> overflow
  close $channel
}
write_metrics $out_dir eco [dict create \
  overflow             $overflow \
  unrouted_nets        [unrouted_net_count] \
  router_drc           $router_drc \
  antenna_violations   $antennas]
