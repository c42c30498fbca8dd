# Clocks

# mclk and hclk come from one PLL with rising edges aligned, so they are timed together
if {$sdc_mode in {func capture}} {
  create_clock -name mclk -period 714 [get_ports mclk]
  set_clock_uncertainty -setup 20 [get_clocks mclk]
  set_clock_uncertainty -hold 8 [get_clocks mclk]

  create_clock -name hclk -period 1428 [get_ports hclk]
  set_clock_uncertainty -setup 30 [get_clocks hclk]
  set_clock_uncertainty -hold 8 [get_clocks hclk]
}

# fabric clock
if {$sdc_mode eq "func"} {
  create_clock -name fclk -period 2500 [get_ports fclk]
  set_clock_uncertainty -setup 75 [get_clocks fclk]
  set_clock_uncertainty -hold 8 [get_clocks fclk]
}

# test clock
if {$sdc_mode in {shift capture}} {
  create_clock -name tclk -period 10000 [get_ports tclk]
  set_clock_uncertainty -setup 300 [get_clocks tclk]
  set_clock_uncertainty -hold 8 [get_clocks tclk]
}
