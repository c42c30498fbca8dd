# Finish

source flow/setup.tcl
source flow/modes.tcl
read_stage 5_2_hold 1
read_test_modes

# Give the clock controllers' scan_en loads a branch of their own
source flow/scan_en_eco.tcl

# Close the last gaps in the rows
filler_placement {FILLER_* FILLERxp5_*}
global_connect
check_placement -verbose

# Save the layout for sign-off
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v

# Extract and time
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $layout_dir/6_final.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}
report_design_area
report_modes
