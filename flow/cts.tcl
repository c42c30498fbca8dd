# Clock trees

source flow/setup.tcl
source flow/modes.tcl
read_stage 3_place
set block [ord::get_db_block]

# Detach the SRAM clock pins
# Left on the clock nets, the 20 SRAMs would get a macro tree of their own, clocked well ahead
# of the registers around them. They join the register trees' leaves once these are built.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    lappend detached [list $inst $net]
    $pin disconnect
  }
}
puts "cts: [llength $detached] SRAM clock pins detached"

# Build the trees
# The whole tree is built of SLVT buffers, as the insertion budget needs.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set max_skew 45
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $tree_cells -max_skew $max_skew

# Hang each SRAM on the register tree
# Each SRAM gets a leaf buffer of its own beside its clock pin, a copy of the nearest leaf
# buffer of its clock, driven from the same branch, so that it is clocked with the registers
# around it and its 25 fF pin loads no register leaf.
# Leaves are the nets that drive register clock pins and no further buffers.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set buffered 0
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_sram_* [$inst getName]]} {
        continue
      }
      if {[regexp {^BUF} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set buffered 1
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$buffered && $current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $detached {
  lassign $entry inst net
  set pin [$inst findITerm clk]
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set nearest ""
  set nearest_distance ""
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    $pin connect $net
    puts "cts: [$inst getName] back on [$net getName], which has no tree"
    continue
  }
  set name "clkbuf_sram_[$inst getId]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set leaf_net [odb::dbNet_create $block "clknet_sram_[$inst getId]"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  set west_pin [expr {$pin_x < [lindex [box_centre [$inst getBBox]] 0]}]
  set offset [$block micronsToDbu [expr {$west_pin ? -2.0 : 1.0}]]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-36s %s beside it, fed like %s" [$inst getName] $name [$nearest getName]]
}
global_connect
detailed_placement
run_hook pnr_after_cts

# Put each controller's clock inverter on the net of its AND gate
# The tree builder balances the falling-edge mux-enable flops against the registers, with a
# chain of buffers ahead of the inverter, and an enable then changes near the next rising edge
# at the AND. The inverter takes its clock from the AND's own net, and the chain goes, after
# every step here that evens out the tree. The builder also grew the inverter for the chain's
# end, and on the AND's net its 6 fF input would slow the whole tree, so it is made small again.
set inverter_cell [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
set moved 0
foreach controller {u_clock_ctrl_a u_clock_ctrl_b} {
  foreach {inverter gate} {u_func_inv u_func_and u_test_inv u_test_and} {
    set input [$block findITerm $controller.$inverter/A]
    set clock_pin [$block findITerm $controller.$gate/A]
    if {$input eq "NULL" || $clock_pin eq "NULL"} {
      error "cts: $controller.$inverter or $controller.$gate not found"
    }
    [$input getInst] swapMaster $inverter_cell
    set clock [$clock_pin getNet]
    set net [$input getNet]
    if {$net eq $clock} {
      continue
    }
    $input disconnect
    $input connect $clock
    incr moved

    # Remove the buffers that now drive nothing
    set removed 0
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
      incr removed
    }
    puts "cts: $controller.$inverter on [$clock getName] with $gate, $removed buffers removed"
  }
}
puts "cts: $moved controller inverters moved, each now [$inverter_cell getName]"

# Delay the hclk tree to the mclk tree
# hclk has a fifth of mclk's sinks, so its tree came out about 70 ps shorter at SS (40 ps at
# FF), and every hclk to mclk path took that skew as hold padding: a lane's table row into a
# Req table's ce_in carried eight delay cells, 330 ps at SS, and missed setup by 70 ps at
# global route (run t4). Buffers after the hclk controller's root gate bring its insertion
# up to mclk's. The two clocks share their edges at the ports.
set hclk_root_cell BUFx12f_ASAP7_75t_SL
set hclk_root_buffers [env_or CTS_HCLK_ROOT_BUFFERS 3]
set hclk_root_net [[$block findITerm u_clock_ctrl_b.u_root_or/Y] getNet]
for {set count 0} {$count < $hclk_root_buffers} {incr count} {
  insert_buffer -net [$hclk_root_net getName] -buffer_cell $hclk_root_cell \
    -buffer_name hclk_root_delay -net_name hclk_root_delay_net
}
detailed_placement
puts "cts: $hclk_root_buffers $hclk_root_cell buffers after the hclk root gate"

# Time behind the tree
# The port budgets count from the registers' mean clock arrival, so the constraints are read again.
read_constraints 1
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}

# Repair setup, and hold to zero slack
# The timer's sign-off aim already lets coupling hasten early edges, so a margin on top
# would be paid twice; at the tree 1,183 of 2,518 ends missed only the margin.
repair_timing -setup -hold -hold_margin 0
detailed_placement
check_placement -verbose

# Report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}
report_design_area

# Report the test modes
# Repaired in all six scenes here, hold buffers were taken back for setup that routing
# still has to close, and capture setup missed. The test modes are repaired after routing.
read_test_modes
report_modes

write_stage 4_cts
