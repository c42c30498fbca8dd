# Change on the routed design

source flow/setup.tcl
source flow/modes.tcl
set eco_name [env_or ECO_NAME eco]
set eco_edits [env_or ECO_EDITS ""]
if {$eco_edits eq "" || ![file readable $eco_edits]} {
  error "eco: give the edits as a readable file in ECO_EDITS"
}
read_stage 6_final 1
read_test_modes
set block [ord::get_db_block]

# Read the sign-off parasitics where they exist
foreach corner {slow fast} {
  set spef [env_or ECO_SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    read_spef -corner $corner $spef
  }
}

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Lock the cells in place, so that legalization moves only new and resized ones
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Apply the edits, then free new and resized cells to be legalized
global_route -start_incremental
puts "eco: applying $eco_edits"
source $eco_edits
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Rip up the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route, fill and save
detailed_route -output_drc $layout_dir/7_${eco_name}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer
filler_placement {FILLER_* FILLERxp5_*}
global_connect
check_placement
report_worst_slack -max
report_worst_slack -min
write_db $layout_dir/7_${eco_name}.odb
write_def $layout_dir/7_${eco_name}.def
write_verilog $layout_dir/7_${eco_name}.v
