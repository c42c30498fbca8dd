name,figure,value
sorrento_ce,bench_assembly_cycles,65735
sorrento_ce,bench_dirty_rereads,4
sorrento_ce,bench_latency_job_cycles,50448
sorrento_ce,bench_move_cycles,155
sorrento_ce,bench_ratelat_job_cycles,203403
sorrento_ce,bench_ratelat_move_cycles,64.59
sorrento_ce,bench_swap_assembly_cycles,50760
sorrento_ce,cell_area_um2,22409.2
sorrento_ce,core_area_um2,86038.3
sorrento_ce,die_area_um2,87310.2
sorrento_ce,excepted_endpoints,6792
sorrento_ce,exceptions,27
sorrento_ce,hold_slack_ns,0.009362
sorrento_ce,max_delays_ns,0.714
sorrento_ce,period_ns,0.714
sorrento_ce,power_mw,210.577
sorrento_ce,setup_slack_ns,0.04856
sorrento_ce,synth_cells,109034
sorrento_ce,timed_endpoints,186886
sorrento_ce,wire_length_um,1.29878e+06
