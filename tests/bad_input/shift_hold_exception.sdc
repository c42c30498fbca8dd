# Shift hold exception with a bad endpoint

# The controllers' flops are on no chain and take their data input in shift, so the
# shift-mode exceptions check must reject this hold false path.
set_false_path -hold -from [get_cells u_job_ctrl.cmd_ack*] -to [get_cells u_clock_ctrl_a.*]
