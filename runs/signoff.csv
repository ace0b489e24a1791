name,figure,value
counter_clear,bench_cycles,18738
counter_clear,bench_load_stall_cycles,0
counter_clear,bench_max_latency_cycles,12
counter_clear,bench_sample_rate_pct,100
counter_clear,bench_stall_cycles,0
counter_clear,cell_area_um2,637382
counter_clear,core_area_um2,3.47745e+06
counter_clear,die_area_um2,3.55883e+06
counter_clear,excepted_endpoints,0
counter_clear,exceptions,4
counter_clear,hold_slack_ns,0.108689
counter_clear,period_ns,8.695
counter_clear,power_mw,93.4433
counter_clear,setup_slack_ns,0.432998
counter_clear,synth_cells,39345
counter_clear,timed_endpoints,28544
counter_clear,wire_length_um,2.26938e+06
tupelo_mip,bench_cycles,18738
tupelo_mip,bench_load_stall_cycles,0
tupelo_mip,bench_max_latency_cycles,12
tupelo_mip,bench_sample_rate_pct,100
tupelo_mip,bench_stall_cycles,0
tupelo_mip,cell_area_um2,635035
tupelo_mip,core_area_um2,3.47745e+06
tupelo_mip,die_area_um2,3.55883e+06
tupelo_mip,excepted_endpoints,0
tupelo_mip,exceptions,4
tupelo_mip,hold_slack_ns,0.109679
tupelo_mip,period_ns,8.695
tupelo_mip,power_mw,93.4115
tupelo_mip,setup_slack_ns,0.434189
tupelo_mip,synth_cells,38822
tupelo_mip,timed_endpoints,28508
tupelo_mip,wire_length_um,2.25939e+06
tupelo_mip_125,bench_cycles,18738
tupelo_mip_125,bench_load_stall_cycles,0
tupelo_mip_125,bench_max_latency_cycles,12
tupelo_mip_125,bench_sample_rate_pct,100
tupelo_mip_125,bench_stall_cycles,0
tupelo_mip_125,cell_area_um2,639585
tupelo_mip_125,core_area_um2,3.47745e+06
tupelo_mip_125,die_area_um2,3.55883e+06
tupelo_mip_125,excepted_endpoints,0
tupelo_mip_125,exceptions,4
tupelo_mip_125,hold_slack_ns,0.109663
tupelo_mip_125,period_ns,8
tupelo_mip_125,power_mw,102.06
tupelo_mip_125,setup_slack_ns,0.05767
tupelo_mip_125,synth_cells,39410
tupelo_mip_125,timed_endpoints,28556
tupelo_mip_125,wire_length_um,2.2774e+06
tupelo_mip_compact,bench_cycles,18738
tupelo_mip_compact,bench_load_stall_cycles,0
tupelo_mip_compact,bench_max_latency_cycles,12
tupelo_mip_compact,bench_sample_rate_pct,100
tupelo_mip_compact,bench_stall_cycles,0
tupelo_mip_compact,cell_area_um2,637647
tupelo_mip_compact,core_area_um2,2.91521e+06
tupelo_mip_compact,die_area_um2,2.98975e+06
tupelo_mip_compact,excepted_endpoints,0
tupelo_mip_compact,exceptions,4
tupelo_mip_compact,hold_slack_ns,0.110601
tupelo_mip_compact,period_ns,8.695
tupelo_mip_compact,power_mw,93.0387
tupelo_mip_compact,setup_slack_ns,0.483396
tupelo_mip_compact,synth_cells,39446
tupelo_mip_compact,timed_endpoints,28510
tupelo_mip_compact,wire_length_um,2.26031e+06
tupelo_mip_lp,bench_cycles,18738
tupelo_mip_lp,bench_load_stall_cycles,0
tupelo_mip_lp,bench_max_latency_cycles,12
tupelo_mip_lp,bench_sample_rate_pct,100
tupelo_mip_lp,bench_stall_cycles,0
tupelo_mip_lp,cell_area_um2,651108
tupelo_mip_lp,core_area_um2,2.91521e+06
tupelo_mip_lp,die_area_um2,2.98975e+06
tupelo_mip_lp,excepted_endpoints,0
tupelo_mip_lp,exceptions,4
tupelo_mip_lp,hold_slack_ns,0.109149
tupelo_mip_lp,period_ns,8.695
tupelo_mip_lp,power_mw,71.6676
tupelo_mip_lp,setup_slack_ns,0.157296
tupelo_mip_lp,synth_cells,40170
tupelo_mip_lp,timed_endpoints,29152
tupelo_mip_lp,wire_length_um,2.27608e+06
