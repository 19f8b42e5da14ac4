# =============================================================================
# place.tcl
# Global placement, scan stitching, repair and legal placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]

set out_dir $::env(FLOW_OUT_DIR)

read_db $::env(FLOW_FLOORPLAN_DB)
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The placers in use honour hard blockages only, so the pin channels are
# closed while cells are placed in this stage and opened again at its end.
set_channels hard

set_placement_padding -global -left $place_pad_left -right $place_pad_right
set dense_cells [get_cells -quiet $place_pad_dense_pattern]
puts "place: [llength $dense_cells] cells with padding $place_pad_dense"
if {[llength $dense_cells]} {
  set_placement_padding -instances $dense_cells -left $place_pad_dense -right $place_pad_dense
}
global_placement -timing_driven -routability_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_limits
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
repair_limits
detailed_placement
optimize_mirroring
set_channels soft
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/paths_setup.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/paths_hold.txt
source [file join [file dirname [info script]] slack_by_unit.tcl]
slack_by_unit $out_dir/slack_by_unit.txt
if {[info procs hook_after_place] ne ""} {
  hook_after_place $out_dir
}

write_metrics $out_dir place
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
