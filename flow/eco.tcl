# Functional ECO on the routed design

source flow/setup.tcl
source flow/modes.tcl
set base_dir [env_or ECO_BASE_DIR build/layout]
set eco_edits [env_or ECO_EDITS ""]
if {[file normalize $base_dir] eq [file normalize $layout_dir]} {
  error "eco: the ECO writes into its own layout folder, not into $base_dir"
}
if {$eco_edits eq "" || ![file readable $eco_edits]} {
  error "eco: give the edits as a readable file in ECO_EDITS"
}
read_db $base_dir/6_final.odb
read_constraints 1
read_test_modes
set block [ord::get_db_block]
set extract_rules $platform_dir/rcx_patterns.rules

# Time the released layout
extract_parasitics -ext_model_file $extract_rules
puts "eco: before the edits"
report_worst_slack -max
report_worst_slack -min
report_modes

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Edit commands that the edits file calls
set eco_new {}
set eco_freed {}
set eco_reconnected {}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed design"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: cell $name has no pin $pin"
  }
  return $iterm
}

proc eco_output_net {name pin} {
  set iterm [eco_iterm $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_[string map {. _ / _} $name]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc eco_input_net {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: pin $name/$pin has no net"
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $name"
  }
  return [$bterm getNet]
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::eco_new $inst
  puts "eco: added $master_name $name"
}

proc eco_connect {name pin net} {
  [eco_iterm $name $pin] connect $net
}

proc eco_reconnect {name pin net} {
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_freed $old
  }
  $iterm connect $net
  lappend ::eco_reconnected "$name/$pin"
  puts "eco: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Put each new cell at the centre of the cells it connects
proc eco_place_new {} {
  foreach inst $::eco_new {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {[$peer getName] ne [$inst getName] && [$peer isPlaced]} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      error "eco: [$inst getName] connects no placed cell"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] starts at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
}

# Apply the edits
global_route -start_incremental
puts "eco: applying $eco_edits"
source $eco_edits

# Remove tie cells that drive nothing after the edits
set removed {}
set freed_alive {}
foreach net [lsort -unique $eco_freed] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    lappend freed_alive [$net getName]
    continue
  }
  foreach driver $drivers {
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "eco: [$driver getName] drives nothing after the edits and is no tie cell"
    }
    lappend removed [$driver getName]
    puts "eco: removed [[$driver getMaster] getName] [$driver getName], which drives nothing now"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Free the fill under each new cell
# Only the fill and decap cells within a few sites of a new cell leave, so the rest of the
# layout, fill included, keeps its place. Every other cell is locked while the new ones
# are legalized.
set fill_window [env_or ECO_FILL_WINDOW 2000]
set fill_removed 0
foreach inst $eco_new {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach other [$block getInsts] {
    if {![string match FILLER_* [$other getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $fill_window && [$box xMin] < $x + $width + $fill_window &&
        [$box yMax] > $y - $height && [$box yMin] < $y + 2 * $height} {
      odb::dbInst_destroy $other
      incr fill_removed
    }
  }
}
puts "eco: $fill_removed fill cells freed around the new cells"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $eco_new {
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] placed at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Rip up the wires of every net whose pins changed, moved or left
set touched [dict create]
foreach name $freed_alive {
  dict set touched $name [$block findNet $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental

# Fill the freed sites and route
filler_placement {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
global_connect
detailed_route -output_drc $layout_dir/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer

# Count router violations
set violations 0
if {[file exists $layout_dir/eco_drc.rpt]} {
  set report [open $layout_dir/eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $report
}
puts "eco: detailed route with $violations violations"
check_placement -verbose

# Save the layout for sign-off under the flow's final names
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v

# Extract and time
extract_parasitics -ext_model_file $extract_rules
write_spef $layout_dir/6_final.spef
puts "eco: after the edits"
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}
report_design_area
report_modes
puts "eco: [llength $eco_new] cells added, [llength $removed] removed ([join $removed {, }]),\
  [llength $eco_reconnected] pins reconnected, $violations router violations"
