# Routing

source flow/setup.tcl
read_stage 4_cts 1

set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep a tenth of every layer in reserve
# The platform reserves a quarter, which left 1,500 overflowed gcells over the tracker bank
# while the die as a whole used under a third of its tracks.
set_global_routing_layer_adjustment $signal_layers 0.1

# Route globally and repair on the routes
global_route -guide_file $layout_dir/route.guide \
  -congestion_report_file $layout_dir/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# The timer's sign-off aim already counts coupling on early edges, so hold is repaired
# to zero slack rather than to a margin paid twice.
repair_timing -setup -hold -hold_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion.rpt

# Judge the global route
set overflow 0
if {[file exists $layout_dir/congestion.rpt]} {
  set report [open $layout_dir/congestion.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr overflow
    }
  }
  close $report
}
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_tns
report_wns
report_worst_slack -min
puts [format "route: global route with %d overflowed gcells, setup %.1f ps, hold %.1f ps" \
  $overflow $setup_slack $hold_slack]
write_stage 5_1_grt

# Detailed routing waits for a nearly clean global route and nearly met timing
# A few overflowed gcells are let through, since the detailed router has cleared those
# over the tracker bank in every run so far: in run r3, 11 gcell edges there each one track
# over, with free tracks on other layers. ROUTE_ANYWAY=1 routes a design that misses, to
# see how far it goes.
set setup_floor [env_or ROUTE_SETUP_FLOOR -36]
set overflow_limit [env_or ROUTE_OVERFLOW_LIMIT 12]
if {($overflow > $overflow_limit || $setup_slack < $setup_floor) && ![env_or ROUTE_ANYWAY 0]} {
  error "route: stopped before detailed routing (overflow $overflow, setup [format %.1f $setup_slack] ps)"
}

# Fill the rows before detailed routing
# Decap cells go in now, since added after routing they can break spacing to wires.
filler_placement {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
global_connect

detailed_route -output_drc $layout_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer

# Repair on the routed wires, where the router has a step of its own
run_hook pnr_after_route
set violations 0
if {[file exists $layout_dir/route_drc.rpt]} {
  set report [open $layout_dir/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $report
}
puts "route: detailed route with $violations violations"

write_stage 5_route
write_verilog $layout_dir/5_route.v
