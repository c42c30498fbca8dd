# Port timing with and without arcs that start at an output pin

# Find the library arcs that start at an output pin
# write_timing_model leaves out every path through such an arc (CON to SN of FAx1 and
# HAxp5 in ASAP7), so the model reads better than the block wherever one is the worst.
proc output_started_arcs {} {
  set arcs {}
  foreach cell [get_lib_cells */*] {
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from ne "NULL" && [get_property $from direction] eq "output"} {
        lappend arcs [list [get_name $cell] [get_name $from] [get_name [$arc_set to]]]
      }
    }
  }
  return [lsort -unique $arcs]
}

proc figure_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.3f $value]
}

proc worst_arrival {vertex rf min_max} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  if {$path eq "NULL" || [string match *_0000000000000000_* $path]} {
    return inf
  }
  return [figure_ps [sta::time_sta_ui [$path arrival]]]
}

# Write one row a port: setup and hold slack of an input, late and early arrival of an output
proc write_port_figures {channel arcs slew ports timed} {
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set row [list $name $direction [dict get $timed $name] $arcs $slew]
    if {$direction eq "input"} {
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend row [figure_ps [get_property $port $property]]
      }
    } else {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach {rf min_max} {rise max fall max rise min fall min} {
        lappend row [worst_arrival $vertex $rf $min_max]
      }
    }
    puts $channel [join $row \t]
  }
}

# Record the port timing with every arc, then without the output-started arcs
# Each figure is taken at every data input slew in slews, and the last slew stays set.
# The arcs are enabled again at the end, so the model is written from the full timing.
proc record_output_arc_figures {file slews} {
  set data_inputs [all_inputs -no_clocks]
  set ports [concat $data_inputs [all_outputs]]
  set channel [open $file w]
  puts $channel [join {port direction timed arcs slew max_rise max_fall min_rise min_fall} \t]

  # Mark the ports that reach a check
  set timed {}
  foreach port $ports {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    dict set timed [get_full_name $port] [expr {[llength [find_timing_paths $side $port -path_delay min_max]] > 0}]
  }

  foreach slew $slews {
    set_input_transition $slew $data_inputs
    write_port_figures $channel all $slew $ports $timed
  }

  set disabled {}
  foreach arc [output_started_arcs] {
    lassign $arc cell from to
    set instances [get_cells -quiet -filter "ref_name == $cell" *]
    if {![llength $instances]} {
      continue
    }
    set_disable_timing -from $from -to $to $instances
    lappend disabled $from $to $instances
    puts "views: disabled $from -> $to on [llength $instances] $cell"
  }
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    write_port_figures $channel without $slew $ports $timed
  }

  foreach {from to instances} $disabled {
    unset_disable_timing -from $from -to $to $instances
  }
  close $channel
  puts "views: wrote $file, [llength $ports] ports at slews $slews"
}
