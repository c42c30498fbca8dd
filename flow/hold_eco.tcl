# Test-mode hold repair

source flow/setup.tcl
source flow/modes.tcl
read_stage 5_route 1
read_test_modes
set block [ord::get_db_block]
set extract_rules $platform_dir/rcx_patterns.rules

# Hold padding for the scan paths
# The routed repair in all six scenes takes its rounds back, because capture reads setup on
# idle AHB outputs as a miss and every round loses a check. The misses left are on scan
# paths alone: scan ports and scan inputs behind short trees. Each round puts one delay cell
# before every such endpoint that still misses, where setup leaves room for it.
set hold_margin [env_or HOLD_ECO_MARGIN 6]
set setup_room [env_or HOLD_ECO_SETUP_ROOM 150]
set delay_cell [env_or HOLD_ECO_CELL HB4xp67_ASAP7_75t_R]
set test_scenes {shift_slow shift_fast capture_slow capture_fast}
set rounds [env_or HOLD_ECO_ROUNDS 6]

# Hold padding for the SRAM inputs
# At the SRAMs' inputs sign-off read hold up to 6.4 ps worse than the router's timer after
# the hold repair, which aims at zero slack (trial ctrl_inv, ce_in of a table SRAM at FF), so
# these endpoints keep a margin of their own in every scene.
set sram_margin [env_or HOLD_ECO_SRAM_MARGIN 10]
# An SRAM input lacks a few ps, so it gets the smallest delay cell. The scan cell, HB4,
# took 179 ps at SS into an SRAM address pin with room for 150 and missed setup by 41 ps
# in sign-off (run r3b).
set sram_delay_cell [env_or HOLD_ECO_SRAM_CELL HB1xp67_ASAP7_75t_R]
# A scan endpoint with less setup room than the scan cell needs takes the small cell, down
# to this room. scan_out[15] was left 39 ps short of hold at FF with 146 ps of room (run t1).
set small_room [env_or HOLD_ECO_SMALL_ROOM 60]

proc worst_slack_at {pin delay scenes} {
  set worst ""
  foreach path_end [find_timing_paths -to $pin -path_delay $delay -scenes $scenes -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc scan_endpoint {pin} {
  set name [get_full_name $pin]
  return [expr {[string match */SI $name] || [string match scan_out* $name]}]
}

proc sram_endpoint {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match fakeram* [get_property $cell ref_name]]
}

# The timer sees extracted wires only when they are handed to it (-for_timing); without
# that, the first round timed the routed layout without wires and later rounds on placement
# estimates.
extract_parasitics -ext_model_file $extract_rules -for_timing
set padded 0
set skipped {}
for {set round 1} {$round <= $rounds} {incr round} {
  set missing {}
  foreach path_end [find_timing_paths -path_delay min -scenes $test_scenes -slack_max $hold_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[scan_endpoint $pin] && [lsearch -exact $missing $pin] < 0} {
      lappend missing $pin
    }
  }
  set scan_count [llength $missing]
  foreach path_end [find_timing_paths -path_delay min -scenes [sta::scenes] -slack_max $sram_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[sram_endpoint $pin] && [lsearch -exact $missing $pin] < 0} {
      lappend missing $pin
    }
  }
  puts "hold_eco: round $round, $scan_count scan endpoints under $hold_margin ps,\
    [expr {[llength $missing] - $scan_count}] SRAM inputs under $sram_margin ps"
  if {[llength $missing] == 0} {
    break
  }

  # Pad each endpoint that setup allows
  set count 0
  foreach pin $missing {
    set name [get_full_name $pin]
    set setup [worst_slack_at $pin max [sta::scenes]]
    set small 0
    if {$setup ne "" && $setup < $setup_room} {
      if {[sram_endpoint $pin] || $setup < $small_room} {
        lappend skipped "$name (setup [format %.1f $setup] ps)"
        continue
      }
      set small 1
    }
    if {[string match scan_out* $name]} {
      set loads [list [get_ports $name]]
    } else {
      set loads [list $pin]
    }
    if {[sram_endpoint $pin]} {
      set prefix hold_sram
      set cell $sram_delay_cell
    } elseif {$small} {
      set prefix hold_scan
      set cell $sram_delay_cell
    } else {
      set prefix hold_scan
      set cell $delay_cell
    }
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -buffer_name $prefix -net_name ${prefix}_net
    incr count
  }
  puts "hold_eco: round $round, $count delay cells"
  incr padded $count
  if {$count == 0} {
    break
  }
  # The new cells' nets are not routed yet and read as bare pins until the final route
  extract_parasitics -ext_model_file $extract_rules -for_timing
}
puts "hold_eco: $padded delay cells in all"

# Pad register paths that sign-off reads short
# The router's timer, aimed at sign-off, hastens early edges by the worst coupling, so it
# reads some register paths in the test modes 30 to 40 ps short that sign-off reads within
# a ps of zero, and the rounds above cannot single them out. Timed without that margin it read
# u_fclk_reset.clear at +1.1 ps in capture at FF, where sign-off read -0.4 ps (run t7), so
# these endpoints get the small delay cell under a margin of 3 ps. Paths from ports are
# left out, since the plain reading keeps the virtual clocks' latency.
set plain_margin [env_or HOLD_ECO_PLAIN_MARGIN 3]
run_hook pnr_plain_timing
set plain_pins {}
foreach path_end [find_timing_paths -path_delay min -scenes [sta::scenes] -slack_max $plain_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port] || [get_property $start is_port] || $name in $plain_pins} {
    continue
  }
  set setup [worst_slack_at $pin max [sta::scenes]]
  set slack [format %.1f [get_property $path_end slack]]
  if {$setup ne "" && $setup < $small_room} {
    lappend skipped "$name (setup [format %.1f $setup] ps)"
    continue
  }
  puts "hold_eco: $name reads $slack ps of hold without coupling margin"
  insert_buffer -buffer_cell $sram_delay_cell -load_pins [list $pin] \
    -buffer_name hold_plain -net_name hold_plain_net
  lappend plain_pins $name
}
run_hook pnr_aimed_timing
puts "hold_eco: [llength $plain_pins] delay cells at register paths read without coupling margin"
foreach entry [lsort -unique $skipped] {
  puts "hold_eco: left without padding, setup under the room for a delay cell: $entry"
}

# Place the new cells and route their nets
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^hold_(scan|sram|plain)} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -start_incremental
set touched [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold_(scan|sram|plain)} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold_eco: [dict size $touched] nets to route again"
global_route -end_incremental
filler_placement {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
global_connect
detailed_route -output_drc $layout_dir/hold_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer

# Count router violations
set violations 0
if {[file exists $layout_dir/hold_eco_drc.rpt]} {
  set report [open $layout_dir/hold_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $report
}
puts "hold_eco: detailed route with $violations violations"

# Time the result on extracted wires
extract_parasitics -ext_model_file $extract_rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_modes

write_stage 5_2_hold
write_verilog $layout_dir/5_2_hold.v
