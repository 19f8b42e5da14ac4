# =============================================================================
# pnr_hook.tcl
# laypnr commands that the layout stages call
# =============================================================================

# Worst late path of each failing register, split into logic, wire and skew
proc hook_after_place {out_dir} {
  report_failing_paths -format tsv -max_count 500 -file $out_dir/failing_paths.tsv
}

# laypnr evens out finished clock trees, the gated branches against the rest
proc hook_after_cts {max_skew} {
  estimate_parasitics -placement
  repair_clock_tree -max_skew $max_skew
}

# laypnr mends the markers that detailed routing leaves and returns their
# count
proc hook_after_route {} {
  finish_route
}
