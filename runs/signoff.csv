name,figure,value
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
