# Sorrento-CE at-speed capture mode

set sdc_mode capture
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc

# Capture holds test_mode high and scan_en low between shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# In test mode each glitch-free mux has settled on its test side, so mclk and hclk
# reach their roots only through the pulse gate, the test OR and the test AND.
set_case_analysis 0 [get_pins {u_clock_ctrl_a.u_func_sel2/QN u_clock_ctrl_b.u_func_sel2/QN}]
set_case_analysis 1 [get_pins {u_clock_ctrl_a.u_test_sel2/QN u_clock_ctrl_b.u_test_sel2/QN}]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
