# Clock tree insertion, skew and slew

proc say {message} {
  puts "clock_tree: $::label$message"
  flush stdout
}

proc stop {message} {
  say "FAIL $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_tree: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set label ""
set db_file [need_env CLOCK_TREE_DB]
set mode [need_env CLOCK_TREE_MODE]
set corner [need_env CLOCK_TREE_CORNER]
set sdc_file [need_env CLOCK_TREE_SDC]
set roots [need_env CLOCK_TREE_ROOTS]
set macros [need_env CLOCK_TREE_MACROS]
set insertion_limit [need_env CLOCK_TREE_INSERTION_PS]
set skew_limit [need_env CLOCK_TREE_SKEW_PS]
set work_dir [need_env CLOCK_TREE_WORK]
set platform_dir [need_env PLATFORM_DIR]
set label "$mode $corner: "
if {[llength $roots] % 2 != 0} {
  stop "CLOCK_TREE_ROOTS is no list of clocks and root pins: $roots"
}

foreach limit [list $insertion_limit $skew_limit] {
  if {![string is double -strict $limit]} {
    stop "limit $limit is no number"
  }
}
foreach file [list $db_file $sdc_file] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  stop "corner $corner is neither slow nor fast"
}
file mkdir $work_dir

# Read the libraries of this corner alone
# Standard cells come first, since the first library sets the units (ps, fF).
say "reading the $corner libraries"
set lib_dir $platform_dir/lib/NLDM
set tag [dict get $corner_tags $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "no library $library"
  }
  read_liberty $library
}

# Read the layout
say "reading $db_file"
if {[file extension $db_file] eq ".odb"} {
  read_db $db_file
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $db_file
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  stop "the libraries do not give times in ps"
}

# Note any clock-path slew limit that the constraints set
# The SDC command is wrapped while the file is read, so the limit is taken as written.
set slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set value ""
  set objects {}
  set clock_path 0
  foreach word $args {
    if {$word eq "-clock_path"} {
      set clock_path 1
    } elseif {![string match -* $word]} {
      if {$value eq ""} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
  if {$clock_path} {
    foreach object $objects {
      set clock [get_clocks -quiet $object]
      if {$clock ne ""} {
        dict set ::slew_limits [get_name $clock] $value
      }
    }
  }
}

# Read the mode's constraints behind a built tree
say "reading $sdc_file"
set clock_tree_built 1
read_sdc $sdc_file
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Set the parasitics
# A routed layout is extracted with the platform's rules. Before routing the clock nets are
# estimated on M5, where the trees run, rather than at the platform's 51 ohm/um.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules $platform_dir/rcx_patterns.rules
  say "parasitics: extraction with [file tail $rules]"
  extract_parasitics -ext_model_file $rules
  set spef_file $work_dir/${mode}_${corner}.spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  say "parasitics: placement estimate, since the layout has no wires"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Walk each tree from its port
# Every pin on a net that carries the clock counts for slew. A register or macro clock pin
# behind the controller's root is a sink of the tree. The controller's own flops are clocked
# ahead of its root and are listed apart.
proc carries {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_name $found] eq $clock} {
      return 1
    }
  }
  return 0
}

proc walk_tree {clock root} {
  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no port $clock"
  }
  set tree_pins {}
  set sinks {}
  set controller_sinks {}
  set stopped 0
  set seen [dict create]
  set pending [list [list [get_nets [[$port getNet] getName]] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net behind
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name] || ![carries $load $clock]} {
        continue
      }
      dict set seen $name 1
      lappend tree_pins $load
      set cell [get_cells -of_objects $load]
      set outputs {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[carries $output $clock]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs] > 0} {
        foreach output $outputs {
          lappend tree_pins $output
          set beyond [expr {$behind || [get_full_name $output] eq $root}]
          lappend pending [list [get_nets -of_objects $output] $beyond]
        }
      } elseif {[get_property $load is_register_clock]} {
        if {$behind} {
          lappend sinks $load
        } else {
          lappend controller_sinks $load
        }
      } else {
        incr stopped
      }
    }
  }
  return [list $tree_pins $sinks $controller_sinks $stopped]
}

# Read the rising arrival at a pin, midway between early and late
# A positive-edge sink behind an upright tree rises on the clock's rising edge. A pin
# that the clock reaches only inverted gives an empty result.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc sink_arrival {pin} {
  set time [arrival $pin]
  if {$time eq ""} {
    stop "no rising arrival at [get_full_name $pin]"
  }
  return $time
}

# Measure each clock
set failures {}
set rows {}
dict for {clock root} $roots {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the $mode constraints define no clock $clock"
  }
  if {[get_pins -quiet $root] eq ""} {
    stop "no root pin $root for $clock"
  }
  say "walking the $clock tree from its port"
  lassign [walk_tree $clock $root] tree_pins sinks controller_sinks stopped
  if {[llength $sinks] == 0} {
    stop "$clock reaches no register or macro clock pin behind $root"
  }
  say [format "%s: %d tree pins, %d sinks, %d pins where case analysis stops the clock" \
    $clock [llength $tree_pins] [llength $sinks] $stopped]

  # Measure from the clock's arrival at its port
  set start [sink_arrival [sta::get_port_pin [get_ports $clock]]]
  set times {}
  set macro_count 0
  foreach pin $sinks {
    lappend times [list [expr {[sink_arrival $pin] - $start}] [get_full_name $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      incr macro_count
    }
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  say [format "%s: latest sink %s at %.1f ps, earliest %s at %.1f ps" $clock $latest_pin $latest $earliest_pin $earliest]
  foreach entry [lrange [lreverse $times] 0 4] {
    say [format "%s:   late  %7.1f ps  %s" $clock {*}$entry]
  }
  foreach entry [lrange $times 0 4] {
    say [format "%s:   early %7.1f ps  %s" $clock {*}$entry]
  }
  if {[llength $controller_sinks] > 0} {
    say "$clock: [llength $controller_sinks] flops of the controller, clocked ahead of $root, are left out"
  }

  # Check slew on every pin of the tree
  set slew_text "not limited"
  set slews {}
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      stop "no slew at [get_full_name $pin]"
    }
    lappend slews [list $pin $slew]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  say [format "%s: worst slew %.1f ps at %s" $clock $worst_slew $worst_slew_pin]
  if {[dict exists $slew_limits $clock]} {
    set slew_limit [dict get $slew_limits $clock]
    set over 0
    foreach entry $slews {
      lassign $entry pin slew
      if {$slew > $slew_limit} {
        incr over
        if {$over <= 10} {
          say [format "%s: slew %.1f ps over %s ps at %s" $clock $slew $slew_limit [get_full_name $pin]]
        }
      }
    }
    set slew_text "$over over $slew_limit"
    if {$over > 0} {
      lappend failures "$clock slew over $slew_limit ps at $over pins"
    }
  }

  # Hold the figures to the limits
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %s ps at %s" $clock $latest $insertion_limit $latest_pin]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
  }
  lappend rows [list $clock [llength $sinks] $macro_count $earliest $latest $skew $worst_slew $slew_text]
}

# Report
say [format "%-6s %7s %6s %9s %9s %7s %9s  %s" clock sinks macros "min (ps)" "max (ps)" skew "max slew" "slew limit"]
foreach row $rows {
  say [format "%-6s %7d %6d %9.1f %9.1f %7.1f %9.1f  %s" {*}$row]
}
say "limits: insertion $insertion_limit ps and skew $skew_limit ps, on arrivals midway between early and late"
if {[llength $failures] > 0} {
  foreach failure $failures {
    say "miss: $failure"
  }
  say "FAIL"
  exit 1
}
say "PASS"
exit 0
