# Layout tool hooks

# Aim timing and repair at sign-off's reading of the layout
# The port budgets are the specification's fixed delays, not shares of the period, so the
# steps keep them as given (-ports 0) instead of growing them with a missed clock. Grown by
# up to 30%, they had the tree stage's repair chase the slices' cmd_ready paths into their
# output clock gates while internal paths were left at -78 ps.
set_signoff_aim -ports 0

# The die is fixed with room to spare (about 14,000 um2 free at global route), so speed is
# priced higher than the default 1.2% of area for 1% of period, and the repair goes on to
# the other missing ends once the worst stops moving. With the defaults, runs r1 and r2
# ended the tree and global-route repairs after a few rounds at -87 and -111 ps, on SRAM
# address paths whose shared nets were left unbuffered.
set_opt_config -area_per_period 10 -close_reachable 1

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

# Time as sign-off does, for the hold stage's last padding
proc pnr_plain_timing {} {
  set_signoff_aim -off
}

# Time with the aim again before the database is written, since the database keeps it
proc pnr_aimed_timing {} {
  set_signoff_aim -ports 0
}
