# =============================================================================
# final.tcl
# Fill, last checks, final database and parasitics
# =============================================================================

# The slow corner alone, as in the eco stage; hold at FF is timed in a
# session of its own (corner_timing.tcl).
set ::env(FLOW_LIBS_FAST) ""
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]
source [file join [file dirname [info script]] routed_checks.tcl]

set out_dir $::env(FLOW_OUT_DIR)

read_db $::env(FLOW_ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
# Placement and supplies
# -----------------------------------------------------------------------------

# Decap and fill took every free site before routing, so only the supply
# connections are checked again here.
global_connect
check_placement -verbose

# One-track M7 straps end flush with the outermost M8 straps, whose V7 arrays
# reach to their edges; each such end is lengthened past its last cut. The
# second call finds none left.
source [file join [file dirname [info script]] strap_ends.tcl]
extend_strap_ends V7 M7 0.024
extend_strap_ends V6 M7 0.024
if {[extend_strap_ends V7 M7 0.024] || [extend_strap_ends V6 M7 0.024]} {
  error "strap ends still enclose a cut by too little"
}

# -----------------------------------------------------------------------------
# Checks of the routed database
# -----------------------------------------------------------------------------

detailed_route -check_only -output_drc $out_dir/drc.rpt
set router_drc [detailed_route_num_drvs]
set antennas [check_antennas -report_file $out_dir/antennas.rpt]
set unrouted [unrouted_net_count]
set route_metrics [file join [file dirname $::env(FLOW_ROUTE_DB)] metrics.json]
set overflow 0
if {[file exists $route_metrics]} {
  set channel [open $route_metrics]
  regexp {"overflow":\s*(\d+)} [read $channel] -> overflow
  close $channel
}

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners take the same
# parasitics. Shorts that the router left would stop the extraction, so it
# goes on past them; the router check above counts them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
foreach corner {slow fast} {
  write_spef $out_dir/${design_top}_$corner.spef
}
read_spef $out_dir/${design_top}_slow.spef
# Read after the parasitics, so that the port budgets count from the mean
# clock arrival of the extracted design (see eco.tcl)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/paths_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out_dir/paths_hold.txt
source [file join [file dirname [info script]] slack_by_unit.tcl]
slack_by_unit $out_dir/slack_by_unit.txt

write_metrics $out_dir final [dict create \
  overflow             $overflow \
  unrouted_nets        $unrouted \
  router_drc           $router_drc \
  antenna_violations   $antennas]
write_sdc $out_dir/$design_top.sdc
