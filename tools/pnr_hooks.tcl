# Layout tool hooks

# Aim timing and repair at sign-off's reading of the layout
set_signoff_aim

# Even out the trees once the SRAM leaves are on them
proc pnr_after_cts {} {
  repair_clock_tree -max_skew 45
}
