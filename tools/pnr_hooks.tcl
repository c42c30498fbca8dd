# Layout tool hooks

# Aim timing and repair at sign-off's reading of the layout
# The port budgets are the specification's fixed delays, not shares of the period, so the
# steps keep them as given (-ports 0) instead of growing them with a missed clock. Grown by
# up to 30%, they had the tree stage's repair chase the slices' cmd_ready paths into their
# output clock gates while internal paths were left at -78 ps.
set_signoff_aim -ports 0

# Even out the trees once the SRAM leaves are on them
proc pnr_after_cts {} {
  repair_clock_tree -max_skew 45
}

# Repair hold and setup on extracted wires after detailed routing
proc pnr_after_route {} {
  repair_routed_timing -hold_margin 4 \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $::layout_dir/route_drc.rpt]
}
