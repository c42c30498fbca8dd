# Sorrento-CE functional mode

set sdc_mode func
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc

# The chip ties test_mode and scan_en low in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Outside test mode each glitch-free mux has settled on its functional clock, so only
# the functional AND passes a clock and the test side is shut.
set_case_analysis 1 [get_pins {u_clock_ctrl_a.u_func_sel2/QN u_clock_ctrl_b.u_func_sel2/QN}]
set_case_analysis 0 [get_pins {u_clock_ctrl_a.u_test_sel2/QN u_clock_ctrl_b.u_test_sel2/QN}]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
