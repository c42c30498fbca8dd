# Pin placement

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

proc macro_span {insts axis} {
  set low {}
  set high {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$axis eq "x"} {
      set inst_low [$box xMin]
      set inst_high [$box xMax]
    } else {
      set inst_low [$box yMin]
      set inst_high [$box yMax]
    }
    if {$low eq "" || $inst_low < $low} {
      set low $inst_low
    }
    if {$high eq "" || $inst_high > $high} {
      set high $inst_high
    }
  }
  return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# Place clock and reset pins at the inner corner
# They sit on the notch's west edge just above the corner, on M4 tracks (pitch 0.048, offset
# 0.012). The router takes everything outside the die polygon for a wide blockage, which
# needs 0.072 um of M4 spacing, so each shape ends 0.1 um short of the edge.
set corner_layer M4
set corner_pin_length 0.084
set corner_x [expr {$half_width - 0.1 - $corner_pin_length / 2.0}]
set corner_y [expr {$half_height + 2.0}]
foreach name {mclk hclk mrst_n hrst_n} {
  set track_y [expr {0.012 + round(($corner_y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $corner_layer -location [list $corner_x $track_y] \
    -pin_size [list $corner_pin_length 0.024]
  set corner_y [expr {$corner_y + 1.0}]
}

# Put each channel under its staging pair
for {set channel_index 0} {$channel_index < 4} {incr channel_index} {
  lassign [macro_span [lindex $staging $channel_index] x] low high
  set_io_pin_constraint -pin_names [port_names "ch${channel_index}_*"] \
    -region [format "bottom:%.3f-%.3f" $low $high]
}

# Put each header lane beside its table group
lassign [macro_span $rwd_tables y] low high
set_io_pin_constraint -pin_names [port_names {hdr_rwd_*}] -region [format "left:%.3f-%.3f" $low $high]
set rwd_top $high
lassign [macro_span $req_tables y] low high
set_io_pin_constraint -pin_names [port_names {hdr_req_*}] -region [format "left:%.3f-%.3f" $low $high]
set_io_pin_constraint -pin_names [port_names hdr_ready] \
  -region [format "left:%.3f-%.3f" $rwd_top $low]

# Share the west arm's north edge
# The AHB-Lite slave takes the west half, test and scan the middle, and the fabric and test
# clocks with their resets the east end, nearest the controllers.
set north_low [expr {$core_margin + 2.0}]
set north_split [expr {0.45 * $half_width}]
set north_clocks [expr {0.85 * $half_width}]
set north_high [expr {$half_width - 2.0}]
set_io_pin_constraint -pin_names [port_names {ahb_*}] \
  -region [format "top:%.3f-%.3f" $north_low $north_split]
set_io_pin_constraint -pin_names [concat [port_names {scan_*}] [port_names {test_*}]] \
  -region [format "top:%.3f-%.3f" $north_split $north_clocks]
set_io_pin_constraint -pin_names {fclk tclk frst_n por_n} \
  -region [format "top:%.3f-%.3f" $north_clocks $north_high]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2.0
