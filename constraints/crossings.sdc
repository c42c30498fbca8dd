# Crossings between fclk and the mclk domain

# Every path here is bounded to one mclk period, the shorter clock of the pair, without
# the clock trees' latencies. Its hold check is dropped because a two-flop synchronizer
# or the request and acknowledge handshake, not a clock edge, decides when the far side
# takes the value. In capture the fclk side runs on tclk, so the paths are named by
# their registers rather than their clocks.

# command request into mclk
set_max_delay 714 -ignore_clock_latency -from [get_cells u_ahb_regs.cmd_req*] -to [get_cells u_job_ctrl.u_req_sync.meta*]
set_false_path -hold -from [get_cells u_ahb_regs.cmd_req*] -to [get_cells u_job_ctrl.u_req_sync.meta*]

# The command words change with cmd_req and are taken once the synchronized request is
# seen, at least one mclk period after they were launched.
set command_words [get_cells {u_ahb_regs.cmd_op* u_ahb_regs.cmd_job* u_ahb_regs.cmd_arg*}]
set command_copy [get_cells {u_job_ctrl.op* u_job_ctrl.job* u_job_ctrl.arg*}]
set_max_delay 714 -ignore_clock_latency -from $command_words -to $command_copy
set_false_path -hold -from $command_words -to $command_copy

# acknowledge, engine stop and job status levels into fclk
set levels [get_cells {u_job_ctrl.cmd_ack* u_mclk_reset.stop* u_job_ctrl.job_done_lvl* u_job_ctrl.job_abort_lvl* u_job_ctrl.reread_lvl*}]
set level_syncs [get_cells {u_ahb_regs.u_ack_sync.meta* u_ahb_regs.u_mclk_reset_sync.meta* u_ahb_regs.u_status_sync.meta*}]
set_max_delay 714 -ignore_clock_latency -from $levels -to $level_syncs
set_false_path -hold -from $levels -to $level_syncs

# The response words change with cmd_ack and are taken once the synchronized acknowledge
# is seen, two fclk edges later. The error bit also goes straight into the interrupt
# status on that edge.
set response_words [get_cells {u_job_ctrl.rsp_err* u_job_ctrl.rsp0* u_job_ctrl.rsp1*}]
set response_copy [get_cells {u_ahb_regs.cmd_err* u_ahb_regs.resp0* u_ahb_regs.resp1* u_ahb_regs.irq_status*}]
set_max_delay 714 -ignore_clock_latency -from $response_words -to $response_copy
set_false_path -hold -from $response_words -to $response_copy
