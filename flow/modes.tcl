# Test modes

# Time shift and capture beside the functional mode once the trees are built
# Scan inputs and outputs are timed only in shift, where every domain runs on tclk, and
# capture clocks mclk and hclk through the controllers' test side. Repairs that see only
# the functional mode leave hold misses on those paths, so each test mode gets a scene at
# each corner. Reports from the clock tree on and the hold stage after routing cover all
# six scenes; the repairs before that stage see the functional mode alone.
set test_modes {shift capture}

# Name the functional mode before its constraints are read
set_mode func

proc read_test_modes {} {
  foreach mode $::test_modes {
    set_mode $mode
    if {[lsearch -exact [lmap scene [sta::scenes] {$scene name}] ${mode}_slow] < 0} {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
      }
    }
    set ::clock_tree_built 1
    read_sdc -mode $mode [file join [file dirname $::sdc_file] ${::design}_$mode.sdc]
    set_propagated_clock [all_clocks]
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
  }
  set_mode func
}

proc report_modes {} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts "modes: scene $scene"
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  }
}
