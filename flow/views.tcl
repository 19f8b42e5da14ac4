# =============================================================================
# views.tcl
# Abstract, netlists, timing models and SDC of the routed block
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]

set out_dir $::env(FLOW_OUT_DIR)
set view    $::env(FLOW_VIEW)

read_db $::env(FLOW_FINAL_DB)

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

if {$view eq "abstract"} {
  source [file join [file dirname [info script]] view_abstract.tcl]
  write_verilog $out_dir/$design_top.v
  write_verilog -include_pwr_gnd $out_dir/${design_top}_supply.v
  exit
}

# -----------------------------------------------------------------------------
# Timing views, one corner a session
# -----------------------------------------------------------------------------

# The constraints are read after the parasitics, as in the final stage, so
# that the port budgets count from the mean clock arrival of the extracted
# design.
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
if {[read_constraints $::env(FLOW_SDC)]} {
  error "views: $::unmatched_constraints constraints match nothing"
}
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_clock_latency

if {$view eq "sdc"} {
  write_sdc $out_dir/${design_top}_$::env(FLOW_MODE).sdc
  exit
}

write_timing_model -library_name ${design_top}_$view -cell_name $design_top $out_dir/${design_top}_$view.lib
