# The clock controllers' scan_en branch
# Every mode holds scan_en constant by case analysis, so no timing check sees its tree, and
# the repair left the clock controllers' loads at the end of a chain of 20 buffers: 1,178 ps
# from the port at SS, against 230 ps from test_trig_a to the same synchronizer (layout of
# run t7b). With a trigger one mclk cycle after scan_en falls, controller A saw the trigger
# before capture and gave no pair, and scan_en rising let pulses through in shift (trigger
# sequence at SS). Here the controllers' loads of that tree (the scan_en synchronizer stage,
# the test gate and the test-side clear of each controller) move to a branch of their own,
# two buffers from the port, and only its nets are routed again.
# Needs setup.tcl and a routed stage read; writes nothing itself.

set eco_block [ord::get_db_block]
set eco_far_cell [env_or SCAN_EN_ECO_FAR_CELL BUFx6f_ASAP7_75t_R]
set eco_near_cell [env_or SCAN_EN_ECO_NEAR_CELL BUFx4f_ASAP7_75t_R]
set eco_pattern {^u_clock_ctrl_[ab]\.}

proc scan_en_eco_fail {message} {
  puts "scan_en_eco: FAIL $message"
  exit 1
}

# Walk the buffer tree from the port and collect the controllers' loads
set port_net [$eco_block findNet $scan_enable_port]
if {$port_net eq "NULL"} {
  scan_en_eco_fail "no net $scan_enable_port"
}
set eco_loads {}
set eco_old_nets [dict create]
set queue [list $port_net]
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $eco_pattern [$inst getName]]} {
      lappend eco_loads $iterm
      dict set eco_old_nets [$net getName] $net
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
if {[llength $eco_loads] == 0} {
  scan_en_eco_fail "no controller load found on the $scan_enable_port tree"
}
foreach iterm $eco_loads {
  puts "scan_en_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName]"
}

# Move the loads onto the port's net, then put the two buffers ahead of them
set load_names {}
foreach iterm $eco_loads {
  lappend load_names [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  $iterm disconnect
  $iterm connect $port_net
}
set load_pins {}
foreach pin [get_pins -of_objects [get_nets $scan_enable_port]] {
  if {[string map {\\ {}} [get_full_name $pin]] in $load_names} {
    lappend load_pins $pin
  }
}
if {[llength $load_pins] != [llength $load_names]} {
  scan_en_eco_fail "found [llength $load_pins] of [llength $load_names] pins on $scan_enable_port"
}
insert_buffer -buffer_cell $eco_near_cell -load_pins $load_pins \
  -buffer_name scan_en_ctrl_near -net_name scan_en_ctrl_near_net
# The new buffer is the driver of the loads' net, whatever name the tool gave it
proc scan_en_eco_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] eq $::scan_enable_port} {
    scan_en_eco_fail "no buffer ahead of [[$iterm getInst] getName]"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  scan_en_eco_fail "the net [$net getName] has no driver"
}
set near [scan_en_eco_driver [lindex $eco_loads 0]]
set near_input ""
foreach iterm [$near getITerms] {
  if {[$iterm isInputSignal]} {
    set near_input [string map {\\ {}} "[$near getName]/[[$iterm getMTerm] getName]"]
    set near_iterm $iterm
  }
}
insert_buffer -buffer_cell $eco_far_cell -load_pins [get_pins $near_input] \
  -buffer_name scan_en_ctrl_far -net_name scan_en_ctrl_far_net
set far [scan_en_eco_driver $near_iterm]
puts "scan_en_eco: buffers [$far getName] ([[$far getMaster] getName]) and [$near getName] ([[$near getMaster] getName])"

# The near buffer sits at the loads' centre, the far one halfway to the port
set sum_x 0
set sum_y 0
foreach iterm $eco_loads {
  set box [[$iterm getInst] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set near_x [expr {$sum_x / [llength $eco_loads]}]
set near_y [expr {$sum_y / [llength $eco_loads]}]
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$near setLocation $near_x $near_y
$near setPlacementStatus PLACED
$far setLocation [expr {($near_x + $port_x) / 2}] [expr {($near_y + $port_y) / 2}]
$far setPlacementStatus PLACED

# Place the two buffers among the fixed cells and route the nets they touch
remove_fillers
set eco_locked {}
foreach inst [$eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $near && $inst ne $far} {
    $inst setPlacementStatus LOCKED
    lappend eco_locked $inst
  }
}
detailed_placement
foreach inst $eco_locked {
  $inst setPlacementStatus PLACED
}
global_route -start_incremental
set eco_nets $eco_old_nets
dict set eco_nets $scan_enable_port $port_net
foreach inst [list $near $far] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] $net
    }
  }
}
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "scan_en_eco: [dict size $eco_nets] nets to route again"
global_route -end_incremental
filler_placement {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
global_connect
detailed_route -output_drc $layout_dir/scan_en_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer

set eco_violations 0
if {[file exists $layout_dir/scan_en_eco_drc.rpt]} {
  set report [open $layout_dir/scan_en_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr eco_violations
    }
  }
  close $report
}
puts "scan_en_eco: detailed route with $eco_violations violations"
foreach inst [list $far $near] {
  set box [$inst getBBox]
  puts "scan_en_eco: [$inst getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] um"
}
