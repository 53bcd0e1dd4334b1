name,figure,value
mcfe_port,bench_channel_util_pct,100
mcfe_port,bench_cycles,6919
mcfe_port,bench_idle_end_ns,26709.4
mcfe_port,bench_idle_start_ns,24210
mcfe_port,bench_load_end_ns,6759.4
mcfe_port,bench_load_start_ns,1759.4
mcfe_port,bench_march_cycles,2585
mcfe_port,bench_read_issue_latency_cycles,10
mcfe_port,cell_area_um2,4697.75
mcfe_port,core_area_um2,11857.6
mcfe_port,die_area_um2,12097.4
mcfe_port,excepted_endpoints,364
mcfe_port,exceptions,12
mcfe_port,hold_slack_ns,0.011147
mcfe_port,max_delays_ns,1.25
mcfe_port,period_ns,1.25
mcfe_port,power_mw,15.2017
mcfe_port,setup_slack_ns,0.008192
mcfe_port,synth_cells,27197
mcfe_port,timed_endpoints,36009
mcfe_port,wire_length_um,243524
mcfe_top,bench_channel_util_pct,100
mcfe_top,bench_cycles,6919
mcfe_top,bench_idle_end_ns,26709.4
mcfe_top,bench_idle_start_ns,24210
mcfe_top,bench_load_end_ns,6759.4
mcfe_top,bench_load_start_ns,1759.4
mcfe_top,bench_march_cycles,2585
mcfe_top,bench_read_issue_latency_cycles,10
mcfe_top,cell_area_um2,4067.73
mcfe_top,core_area_um2,125500
mcfe_top,die_area_um2,126274
mcfe_top,excepted_endpoints,2840
mcfe_top,exceptions,14
mcfe_top,hold_slack_ns,0.008333
mcfe_top,max_delays_ns,1.25
mcfe_top,period_ns,1.25
mcfe_top,power_mw,129.082
mcfe_top,setup_slack_ns,0.016132
mcfe_top,synth_cells,19444
mcfe_top,timed_endpoints,45275
mcfe_top,wire_length_um,495266
