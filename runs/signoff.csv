name,figure,value
sorrento_ce,bench_assembly_cycles,65700
sorrento_ce,bench_latency_job_cycles,50553
sorrento_ce,bench_move_cycles,155
sorrento_ce,bench_swap_assembly_cycles,50760
sorrento_ce,cell_area_um2,19548.3
sorrento_ce,core_area_um2,86038.3
sorrento_ce,die_area_um2,87310.2
sorrento_ce,excepted_endpoints,6728
sorrento_ce,exceptions,27
sorrento_ce,hold_slack_ns,0.012184
sorrento_ce,max_delays_ns,0.714
sorrento_ce,period_ns,0.714
sorrento_ce,power_mw,200.665
sorrento_ce,setup_slack_ns,0.076117
sorrento_ce,synth_cells,101664
sorrento_ce,timed_endpoints,176742
sorrento_ce,wire_length_um,1.13347e+06
