name,figure,value
jc_subcarrier,bench_cycles,4000
jc_subcarrier,bench_samples_per_cycle,16
jc_subcarrier,bench_window_end_ns,3800
jc_subcarrier,bench_window_start_ns,1000
jc_subcarrier,cell_area_um2,2966.01
jc_subcarrier,core_area_um2,4732.32
jc_subcarrier,die_area_um2,5187.33
jc_subcarrier,excepted_endpoints,0
jc_subcarrier,exceptions,4
jc_subcarrier,hold_slack_ns,0.00849
jc_subcarrier,period_ns,1
jc_subcarrier,power_mw,12.393
jc_subcarrier,setup_slack_ns,0.024397
jc_subcarrier,synth_cells,21135
jc_subcarrier,timed_endpoints,7026
jc_subcarrier,wire_length_um,86424
jc_top,bench_cycles,4000
jc_top,bench_samples_per_cycle,16
jc_top,bench_window_end_ns,3800
jc_top,bench_window_start_ns,1000
jc_top,cell_area_um2,3259.27
jc_top,core_area_um2,33326.3
jc_top,die_area_um2,34168.6
jc_top,excepted_endpoints,506
jc_top,exceptions,16
jc_top,hold_slack_ns,0.015155
jc_top,max_delays_ns,1
jc_top,period_ns,1
jc_top,power_mw,90.7711
jc_top,setup_slack_ns,0.045354
jc_top,synth_cells,18738
jc_top,timed_endpoints,12028
jc_top,wire_length_um,126110
