# =============================================================================
# func.sdc
# Functional mode constraints, ps and fF
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 869.56 [get_ports clk_core]
create_clock -name clk_fe   -period 1250.0 [get_ports clk_fe]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan is off in functional mode. The layout leaves scan_en free instead, so
# that shift paths get hold repair at the functional clocks. scan_mode stays
# low there, because clock gates in test mode hide their registers from the
# timer.
set scan_free [expr {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)}]
set_case_analysis 0 [get_ports scan_mode]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Grade
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] grade.tcl]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

# The block's timing views are written without the driver, which the model
# would otherwise count into every arc.
if {![info exists ::env(FLOW_VIEW_MODEL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk_core: AXI4 memory port, south edge
# -----------------------------------------------------------------------------

set axi_inputs [get_ports {
  m_axi_arready
  m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast
  m_axi_awready
  m_axi_wready
  m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]
}]
set axi_outputs [get_ports {
  m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*]
  m_axi_rready
  m_axi_awvalid m_axi_awaddr[*] m_axi_awid[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
  m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast
  m_axi_bready
}]

set core_edge [at_mean_arrival clk_core]
set_input_delay  {*}$core_edge -max 435 $axi_inputs
set_input_delay  {*}$core_edge -min 0   $axi_inputs
set_output_delay {*}$core_edge -max 435 $axi_outputs
set_output_delay {*}$core_edge -min 0   $axi_outputs

# -----------------------------------------------------------------------------
# clk_core: MMU fault and replay, east edge
# -----------------------------------------------------------------------------

set mmu_inputs  [get_ports {mmu_flt_ready mmu_rpl_valid mmu_rpl_data[*]}]
set mmu_outputs [get_ports {mmu_flt_valid mmu_flt_data[*] mmu_rpl_ready}]

set_input_delay  {*}$core_edge -max 390 $mmu_inputs
set_input_delay  {*}$core_edge -min 0   $mmu_inputs
set_output_delay {*}$core_edge -max 390 $mmu_outputs
set_output_delay {*}$core_edge -min 0   $mmu_outputs

# -----------------------------------------------------------------------------
# clk_fe: command link and completion notify, north edge
# -----------------------------------------------------------------------------

set link_inputs  [get_ports {cmd_valid cmd_data[*] ntf_ready}]
set link_outputs [get_ports {cmd_ready ntf_valid ntf_data[*]}]

set fe_edge [at_mean_arrival clk_fe]
set_input_delay  {*}$fe_edge -max 500 $link_inputs
set_input_delay  {*}$fe_edge -min 0   $link_inputs
set_output_delay {*}$fe_edge -max 500 $link_outputs
set_output_delay {*}$fe_edge -min 0   $link_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 2 hold the clk_fe flops, the others the clk_core flops. Chain
# data moves only in shift, so the ports get a nominal 100 ps here; the
# budget check wants a maximum above zero on every clocked port.
set fe_chain_count 3
set chain_count [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_edge [expr {$chain < $fe_chain_count ? $fe_edge : $core_edge}]
  set_input_delay  {*}$chain_edge -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_edge -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_edge -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_edge -min 0   [get_ports "scan_out\[$chain\]"]
}

# The layout leaves scan_en free, so that its buffer tree is built and no
# scan enable pin stays untimed. scan_en settles in the dead cycles between
# shift and capture, so its paths get four clk_core cycles, clk_fe flops too.
if {$scan_free} {
  set_input_delay {*}$core_edge 0 [get_ports scan_en]
  set_max_delay [expr {4 * 869.56}] -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its own
# synchronizer, so only a bound on the wire to the first stages applies.
set reset_inputs [get_ports {rst_core_n rst_fe_n}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fe   [get_ports rst_fe_n]
set_max_delay 800 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_fe
# -----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through a synchronizer or
# a Gray-pointer FIFO whose storage is read a synchronized pointer later, so
# the data path needs only a bound shorter than the faster period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fe]   -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
