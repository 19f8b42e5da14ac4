# =============================================================================
# pnr_hook.tcl
# Reports of laypnr that the layout stages call
# =============================================================================

# Worst late path of each failing register, split into logic, wire and skew
proc hook_after_place {out_dir} {
  report_failing_paths -format tsv -max_count 500 -file $out_dir/failing_paths.tsv
}
