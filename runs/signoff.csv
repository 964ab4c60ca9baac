name,figure,value
sde_group,bench_compression_ratio,1.996
sde_group,bench_shift_pct,99.54
sde_group,bench_start_latency_max_cycles,8
sde_group,bench_start_latency_min_cycles,8
sde_group,cell_area_um2,653521
sde_group,core_area_um2,2.75591e+06
sde_group,die_area_um2,2.76867e+06
sde_group,excepted_endpoints,0
sde_group,exceptions,4
sde_group,hold_slack_ns,0.046185
sde_group,period_ns,8.333
sde_group,power_mw,24.9386
sde_group,setup_slack_ns,0.098029
sde_group,synth_cells,17540
sde_group,timed_endpoints,30944
sde_group,wire_length_um,3.79643e+06
sde_top,bench_compression_ratio,1.996
sde_top,bench_shift_pct,99.54
sde_top,bench_start_latency_max_cycles,8
sde_top,bench_start_latency_min_cycles,8
sde_top,cell_area_um2,610439
sde_top,core_area_um2,1.16116e+07
sde_top,die_area_um2,1.16331e+07
sde_top,excepted_endpoints,152
sde_top,exceptions,5
sde_top,hold_slack_ns,0.086507
sde_top,period_ns,8.333
sde_top,power_mw,195.13
sde_top,setup_slack_ns,-0.05215
sde_top,start_latency_spread_cycles,0
sde_top,synth_cells,26907
sde_top,timed_endpoints,19012
sde_top,wire_length_um,3.76406e+06
