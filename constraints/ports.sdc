# Ports

# drive and load every port like its neighbour
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# port groups
set channel_inputs [get_ports -filter "direction == input" ch?_*]
set channel_outputs [get_ports -filter "direction == output" ch?_*]
set header_inputs [get_ports -filter "direction == input" hdr_*]
set header_outputs [get_ports -filter "direction == output" hdr_*]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set async_inputs [get_ports {por_n mrst_n hrst_n frst_n test_trig_a test_trig_b}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# channels on mclk, DDR controller adjacent
if {$sdc_mode in {func capture}} {
  set outside [at_mean_arrival mclk]
  set_input_delay {*}$outside -max 290 $channel_inputs
  set_input_delay {*}$outside -min 0 $channel_inputs
  set_output_delay {*}$outside -max 290 $channel_outputs
  set_output_delay {*}$outside -min 0 $channel_outputs
}

# CXL headers on hclk
if {$sdc_mode in {func capture}} {
  set outside [at_mean_arrival hclk]
  set_input_delay {*}$outside -max 640 $header_inputs
  set_input_delay {*}$outside -min 0 $header_inputs
  set_output_delay {*}$outside -max 640 $header_outputs
  set_output_delay {*}$outside -min 0 $header_outputs
}

# AHB-Lite on fclk
if {$sdc_mode eq "func"} {
  set outside [at_mean_arrival fclk]
  set_input_delay {*}$outside -max 1250 $ahb_inputs
  set_input_delay {*}$outside -min 0 $ahb_inputs
  set_output_delay {*}$outside -max 1250 $ahb_outputs
  set_output_delay {*}$outside -min 0 $ahb_outputs
}

# scan chains on tclk
# The chip test controller gets 40% of the period each way.
if {$sdc_mode eq "shift"} {
  set outside [at_mean_arrival tclk]
  set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

# ports of an interface that the mode does not run
# They still get a delay, so that the timer sees them constrained, and a false path below.
if {$sdc_mode eq "func"} {
  set idle_clock mclk
  set idle_inputs [get_ports scan_in*]
  set idle_outputs [get_ports scan_out*]
} elseif {$sdc_mode eq "capture"} {
  set idle_clock tclk
  set idle_inputs [concat $ahb_inputs [get_ports scan_in*]]
  set idle_outputs [concat $ahb_outputs [get_ports scan_out*]]
} else {
  set idle_clock tclk
  set idle_inputs [concat $channel_inputs $header_inputs $ahb_inputs]
  set idle_outputs [concat $channel_outputs $header_outputs $ahb_outputs]
}
set_input_delay 0 -clock $idle_clock $idle_inputs
set_output_delay 0 -clock $idle_clock $idle_outputs

# In func and capture scan_en is 0, so no flop takes its scan input and scan_out is
# never strobed. In capture the tester holds the AHB inputs and ignores its outputs,
# because only the mclk and hclk domains capture at speed. In shift scan_en selects
# the scan input of every flop, so no functional input is captured and the functional
# outputs carry shift data that no receiver samples. The paths still reach flops of
# other clocks (a chain head on hclk or fclk behind a port timed on mclk), so they keep
# a bound of one mclk period, without clock latency and without hold.
set_max_delay 714 -ignore_clock_latency -from $idle_inputs
set_false_path -hold -from $idle_inputs
set_max_delay 714 -ignore_clock_latency -to $idle_outputs
set_false_path -hold -to $idle_outputs

# resets and capture triggers
# These inputs are asynchronous and reach only the two-flop synchronizers of their
# domains (por_n also the test-side clear of each clock controller). Bound them to one
# mclk period, the shortest of any domain, and drop hold, which has no meaning ahead of
# a synchronizer. The zero input delay only keeps the timer from reporting them. In
# shift the triggers reach only the controllers' idle synchronizers and are left out.
if {$sdc_mode eq "shift"} {
  set async_clock tclk
  set async_inputs [get_ports {por_n mrst_n hrst_n frst_n}]
} else {
  set async_clock mclk
}
set_input_delay 0 -clock $async_clock $async_inputs
set_max_delay 714 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
