# Sorrento-CE scan shift mode

set sdc_mode shift
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc

# Shift holds test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# In test mode each glitch-free mux has settled on its test side, so tclk reaches every
# root through the test gate, the test OR and the test AND.
set_case_analysis 0 [get_pins {u_clock_ctrl_a.u_func_sel2/QN u_clock_ctrl_b.u_func_sel2/QN}]
set_case_analysis 1 [get_pins {u_clock_ctrl_a.u_test_sel2/QN u_clock_ctrl_b.u_test_sel2/QN}]

# mclk and hclk are not timed in shift. Holding their ports leaves the controllers' own
# trigger and enable flops idle rather than unclocked, and keeps the shut pulse gates
# from carrying an edge.
set_case_analysis 0 [get_ports {mclk hclk}]

source $sdc_dir/ports.sdc

# Every domain runs on tclk in shift. The paths between the fclk and mclk domains end at
# synchronizer first stages, which are on no chain, and at handshake registers, which take
# their scan input in shift. What these paths carry in shift is never used, so they keep
# the bound of the other modes and drop hold, because the two trees reach their ends up to
# about 220 ps apart under tclk.
source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
