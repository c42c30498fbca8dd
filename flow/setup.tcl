# Block setup

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design sorrento_ce
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set layout_dir [env_or LAYOUT_DIR build/layout]
set netlist [env_or NETLIST build/synth/sorrento_ce.v]
set sdc_file [env_or FLOW_SDC constraints/sorrento_ce_func.sdc]
set hooks_file [env_or PNR_HOOKS ""]
file mkdir $layout_dir

set_thread_count [env_or NUM_THREADS 8]

# Physical libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_256x32.lef]

# Timing libraries by corner
set lib_dir $platform_dir/lib/NLDM
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]
set corner_libs [dict create slow {} fast {}]
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    dict lappend corner_libs $corner \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  dict lappend corner_libs $corner {*}$macro_libs
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Cell choice
# The platform bars every *xp* cell. The HB delay cells are freed again, since hold repair
# into the SRAM inputs runs out of buffers without them.
set dont_use {}
foreach cell [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}] {
  if {![string match HB* [get_name $cell]]} {
    lappend dont_use $cell
  }
}
lappend dont_use {*}[get_lib_cells DFFHQx4_*]
set_dont_use $dont_use

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Scan
# Every flop of a clock controller and the first stage (meta) of every two-flop synchronizer
# stays a plain flop. The patterns follow the RTL's instance names.
set scan_chain_count 16
set scan_skip_patterns {{^u_clock_ctrl_[ab][./]} {^u_scan_clock_mux[./]}}
set scan_sync_first_pattern {[./]meta(\$|_reg|\[|$)}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Read the functional constraints with scan_en left free
# Releasing scan_en makes every scan input a timed path of its register's own clock, so
# hold repair covers the shift paths too. Port budgets follow the tree once it is built.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  unset_case_analysis [get_ports $::scan_enable_port]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl

  # The platform estimates clock wires at 51 ohm/um, while the trees run on M5 (19 ohm/um).
  set_wire_rc -clock -layer M5
  if {$::hooks_file ne "" && [file exists $::hooks_file]} {
    source $::hooks_file
  }
}

proc read_stage {stage {tree_built 0}} {
  read_db $::layout_dir/$stage.odb
  read_constraints $tree_built
}

# Run a hook of the layout tool's own where one is defined
proc run_hook {name} {
  if {[info procs ::$name] ne ""} {
    ::$name
  }
}

proc write_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}
