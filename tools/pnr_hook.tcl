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

# laypnr keeps the given nets on their layers in both routers, apart from
# the ways into pins
proc hook_clock_nets {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# laypnr routes the given nets first, on their guides' layers, and lets them
# give way last
proc hook_detailed_route {drc_file first_nets} {
  detailed_route -output_drc $drc_file -verbose 1 -first_nets $first_nets
}

# laypnr repairs setup, hold and limits on extracted parasitics of the routed
# design, routes the changes and extracts again; it returns nothing useful,
# so the router markers are counted again after it
proc hook_routed_repair {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin
  finish_route
}
