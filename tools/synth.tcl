# =============================================================================
# synth.tcl
# Synthesis of the whole block by gatesyn
# =============================================================================

set out_dir $::env(SYNTH_OUT_DIR)
set top     $::env(SYNTH_TOP)
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first library gives the units (ps, fF), so the macros come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_RTL)

# The count by unit comes from a second build that keeps every module.
if {$by_unit} {
  set_keep_hierarchy -all
}

# Registers keep their names, polarity and number, so that the RTL check of
# sign-off and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Synthesis and results
# -----------------------------------------------------------------------------

if {$by_unit} {
  synthesize -effort $::env(SYNTH_EFFORT)
  report_cell_usage > $out_dir/cell_usage.txt
  write_netlist $out_dir/$top.v
} else {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
  report_results > $out_dir/results.txt
  report_estimate > $out_dir/estimate.txt
  report_cell_usage -flat > $out_dir/cell_usage.txt
  report_checks -path_count 20 > $out_dir/paths.txt
  write_netlist $out_dir/$top.v
}
