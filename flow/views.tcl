# =============================================================================
# views.tcl
# Abstract and timing model of the routed block
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set view    $::env(FLOW_VIEW)

read_db $::env(FLOW_FINAL_DB)

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
  write_verilog $out_dir/$design_top.v
  exit
}

# One corner a session, in functional mode, with the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $out_dir/${design_top}_$view.lib
write_sdc $out_dir/${design_top}_func.sdc
