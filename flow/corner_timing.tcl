# =============================================================================
# corner_timing.tcl
# Timing of a routed database at one corner, in a session of its own
# =============================================================================

# The corner is the one whose Liberty files FLOW_LIBS names. Alone in its
# session, each port budget's reference pin is the register at that
# corner's own mean clock arrival, as in sign-off.
set ::env(FLOW_LIBS_FAST) ""
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]

set out_dir $::env(FLOW_OUT_DIR)
file mkdir $out_dir

read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
# Read after the parasitics, so that the port budgets count from the mean
# clock arrival of the extracted design
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

puts "corner timing: $::env(FLOW_CORNER)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out_dir/paths_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out_dir/paths_setup.txt

write_metrics $out_dir $::env(FLOW_STAGE) [dict create corner $::env(FLOW_CORNER)]
