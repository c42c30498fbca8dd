# Placement

source flow/setup.tcl
source flow/scan.tcl
read_stage 2_floorplan

set density [env_or PLACE_DENSITY 0.85]
set block [ord::get_db_block]

# Keep the clock controllers at the inner corner, beside their clock ports
set corner_box [[$block findBTerm mclk] getBBox]
set corner_x [$corner_box xMin]
set corner_y [$corner_box yMin]
set region [odb::dbRegion_create $block clock_controllers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$corner_x - [$block micronsToDbu 14.0]}] \
  [expr {$corner_y - [$block micronsToDbu 14.0]}] [expr {$corner_x - [$block micronsToDbu 1.0]}] \
  [expr {$corner_y + [$block micronsToDbu 4.0]}]
set group [odb::dbGroup_create $region clock_controllers]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl_[ab][./]} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "place: $members cells of the clock controllers kept at the inner corner"

# Place once to stitch scan chains by location
global_placement -density $density
scan_stitch

# Place for timing with the chains in
global_placement -density $density -skip_initial_place -timing_driven -routability_driven

# Buffer every port
# Sign-off wants a cell between each switching port and the logic, and a short port
# path would otherwise keep none.
buffer_ports -inputs -outputs

# Buffer long and wide nets
# The fanout limit is a flow setting that gives scan_en and the reset trees their buffers.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on ideal clocks
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Report
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
set enable_net [[$block findBTerm $scan_enable_port] getNet]
puts "place: scan_en drives [llength [$enable_net getITerms]] pins directly"

write_stage 3_place
