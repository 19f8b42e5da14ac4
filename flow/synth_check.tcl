# =============================================================================
# synth_check.tcl
# Figures of the synthesized netlist
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metrics.tcl]

set out_dir $::env(FLOW_OUT_DIR)

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_metrics $out_dir synth
