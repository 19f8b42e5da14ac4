# =============================================================================
# route.tcl
# Global route, repair, antennas, decap and detailed route
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]

set out_dir $::env(FLOW_OUT_DIR)

read_db $::env(FLOW_CTS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock nets above the leaf buffers keep to the clock layers in both routers
# where the layout tool can hold them there, and are routed first.
source [file join [file dirname [info script]] clock_nets.tcl]
set clock_upper [clock_upper_nets {clk_core clk_fe}]
puts "route: [llength $clock_upper] clock nets above the leaf buffers"
if {$route_clock_keep_layers && [info procs hook_clock_nets] ne ""} {
  hook_clock_nets $clock_upper [clock_route_layers $clock_layers $reserved_layer]
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# A route that ends with overflow is kept, so that its congestion report and
# the overflow figure show where it failed.
proc global_route_overflow {out_dir pass} {
  with_output_to_variable text {
    global_route -congestion_report_file $out_dir/congestion_$pass.rpt -allow_congestion -verbose
  }
  puts -nonewline $text
  # A report that cannot be read counts as overflow, so that the gate fails.
  set overflow 999999
  foreach {line total} [regexp -all -inline -line {^\s*Total\s.*?(\d+)\s*$} $text] {
    set overflow $total
  }
  puts "route: global route $pass, overflow $overflow"
  return $overflow
}

global_route_overflow $out_dir first

# -----------------------------------------------------------------------------
# Constraints on the global routes
# -----------------------------------------------------------------------------

# The constraints are read once the timer has the global routes' parasitics:
# each port budget counts from the register at the mean clock arrival, which
# the timer picks as the constraints are read. Read ahead of the parasitics,
# as up to run 010, they counted from a register picked on the placement's
# estimate, and the stage's hold repair put about 150 ps of hold buffers on
# input paths (m_axi_bvalid, sign-off run 3) that then missed setup at SS.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

# The pin channels stay closed while the repair places cells, as in the
# clock-tree stage (run 014 had one gate legalized into them here).
set_channels hard
repair_limits
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
set_channels soft
check_placement -verbose

set overflow [global_route_overflow $out_dir final]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit states no antenna rules, so the check finds nothing and no diode
# is needed. It runs all the same, so that a kit with rules is repaired.
set antennas [check_antennas]
if {$antennas > 0 && $diode_master ne ""} {
  repair_antennas $diode_master -ratio_margin $route_antenna_margin
  set overflow [global_route_overflow $out_dir antennas]
}

# -----------------------------------------------------------------------------
# Decap
# -----------------------------------------------------------------------------

# The kit's decap cells carry M1 shapes and no capacitance figure, so they
# take every free site before detailed routing, and the router sees them.
# Gaps too narrow for decap take fill cells in the same pass.
filler_placement -prefix DECAP_ [concat $decap_masters $fill_masters]
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

if {$route_clock_first && [info procs hook_detailed_route] ne ""} {
  hook_detailed_route $out_dir/drc.rpt $clock_upper
} else {
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}
set router_drc [detailed_route_num_drvs]

# The layout tool in use may mend what the router left, in its own hook.
if {[info procs hook_after_route] ne ""} {
  set router_drc [hook_after_route]
}
puts "route: $router_drc router violations left"
set antennas [check_antennas -report_file $out_dir/antennas.rpt]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] routed_checks.tcl]

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

write_metrics $out_dir route [dict create \
  overflow             $overflow \
  unrouted_nets        [unrouted_net_count] \
  router_drc           $router_drc \
  antenna_violations   $antennas]
