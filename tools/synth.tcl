# Synthesis of sorrento_ce

lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "synth: $top from [llength $sources] sources into $out_dir"

# Read the slow corner, logic libraries first
# The first library sets the units (ps, fF), and the fakeram views in ns and pF must come last.
set vts {RVT LVT SLVT}
foreach vt $vts {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

# Bar cells that scan insertion or the flow cannot take
# DFFHQx4 and DFFLQx4 have no scan twin, no ASAP7 scan flop has an asynchronous set or reset, and
# latches have none either. Instantiated kit cells in the clock controllers stay as written.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Keep registers as the RTL names them
# Registers that are constant, equal or complementary from reset would otherwise be joined or dropped,
# which the RTL-to-netlist comparison in sign-off cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top $sources
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, also one that synthesis proves always open
set_dont_touch [get_cells -filter {ref_name =~ ICG*} *]

# Build
# The higher effort also builds at the default and keeps the better. With the mended RTL it took
# the starting utilization of the fixed L from 65.1% to 64.7%, inside the floorplan's 2 points.
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
report_results

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 50 -digits 1 > $out_dir/paths.rpt
report_results > $out_dir/results.rpt

# Count cells by kind and threshold
# SLVT is held to 28% of the standard cells, so its share is printed beside the count.
array set count {cells 0 logic 0 buffers 0 flops 0 clock_gates 0 macros 0 slvt 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr count(macros)
    continue
  }
  incr count(cells)
  if {[string match *_SL $master]} { incr count(slvt) }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr count(flops)
  } elseif {[string match ICG* $master]} {
    incr count(clock_gates)
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffers)
  } else {
    incr count(logic)
  }
}
set share [format %.1f [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
set summary [open $out_dir/cell_summary.txt w]
foreach key {cells logic buffers flops clock_gates macros slvt} {
  puts $summary [format "%-12s %d" $key $count($key)]
}
puts $summary [format "%-12s %s%%" slvt_share $share]
close $summary
puts "synth: $count(cells) cells ($count(logic) logic, $count(buffers) buffers, $count(flops) flops, $count(clock_gates) clock gates), $count(macros) macros, SLVT $share%"
puts "synth: wrote $out_dir/$top.v"
