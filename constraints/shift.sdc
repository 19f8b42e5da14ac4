# =============================================================================
# shift.sdc
# Scan shift mode constraints, ps and fF
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fe   -period 10000 [get_ports clk_fe]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift holds scan on and both resets inactive at the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_fe_n]

# -----------------------------------------------------------------------------
# Grade
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] grade.tcl]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk_core: memory port, MMU port and its scan chains
# -----------------------------------------------------------------------------

# Chains 0 to 2 hold the clk_fe flops, the others the clk_core flops.
set core_inputs [get_ports {
  m_axi_arready
  m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast
  m_axi_awready
  m_axi_wready
  m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]
  mmu_flt_ready mmu_rpl_valid mmu_rpl_data[*]
}]
set core_outputs [get_ports {
  m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*]
  m_axi_rready
  m_axi_awvalid m_axi_awaddr[*] m_axi_awid[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
  m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast
  m_axi_bready
  mmu_flt_valid mmu_flt_data[*] mmu_rpl_ready
}]
set fe_chain_count 3
set chain_count [llength [get_ports {scan_in[*]}]]
set fe_chains {}
set fe_chain_ends {}
set core_chains {}
set core_chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $fe_chain_count} {
    lappend fe_chains [get_ports "scan_in\[$chain\]"]
    lappend fe_chain_ends [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_chains [get_ports "scan_in\[$chain\]"]
    lappend core_chain_ends [get_ports "scan_out\[$chain\]"]
  }
}

set core_edge [at_mean_arrival clk_core]
set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_input_delay  {*}$core_edge -max 4000 $core_chains
set_input_delay  {*}$core_edge -min 0    $core_chains
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs
set_output_delay {*}$core_edge -max 4000 $core_chain_ends
set_output_delay {*}$core_edge -min 0    $core_chain_ends

# -----------------------------------------------------------------------------
# clk_fe: command link, notify and its scan chain
# -----------------------------------------------------------------------------

set fe_inputs  [get_ports {cmd_valid cmd_data[*] ntf_ready}]
set fe_outputs [get_ports {cmd_ready ntf_valid ntf_data[*]}]

set fe_edge [at_mean_arrival clk_fe]
set_input_delay  {*}$fe_edge -max 4000 $fe_inputs
set_input_delay  {*}$fe_edge -min 0    $fe_inputs
set_input_delay  {*}$fe_edge -max 4000 $fe_chains
set_input_delay  {*}$fe_edge -min 0    $fe_chains
set_output_delay {*}$fe_edge -max 4000 $fe_outputs
set_output_delay {*}$fe_edge -min 0    $fe_outputs
set_output_delay {*}$fe_edge -max 4000 $fe_chain_ends
set_output_delay {*}$fe_edge -min 0    $fe_chain_ends

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_fe
# -----------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses between them.
# The functional crossings keep the bound of the functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fe]   -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
