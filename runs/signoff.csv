name,figure,value
keygen_tile,bench_cycles,3000
keygen_tile,bench_headers_per_cycle,1
keygen_tile,bench_window_end_ns,10736.1
keygen_tile,bench_window_start_ns,8589.78
keygen_tile,cell_area_um2,3485.86
keygen_tile,core_area_um2,4938.74
keygen_tile,die_area_um2,5104.55
keygen_tile,excepted_endpoints,0
keygen_tile,exceptions,2
keygen_tile,hold_slack_ns,0.00928
keygen_tile,period_ns,0.714
keygen_tile,power_mw,4.58163
keygen_tile,setup_slack_ns,0.021652
keygen_tile,synth_cells,19830
keygen_tile,timed_endpoints,11570
keygen_tile,wire_length_um,214893
keygen_top,bench_cycles,3000
keygen_top,bench_headers_per_cycle,1
keygen_top,bench_window_end_ns,10736.1
keygen_top,bench_window_start_ns,8589.78
keygen_top,cell_area_um2,6995.98
keygen_top,core_area_um2,82560.5
keygen_top,die_area_um2,83190.5
keygen_top,excepted_endpoints,6410
keygen_top,exceptions,30
keygen_top,hold_slack_ns,0.005288
keygen_top,max_delays_ns,4.642
keygen_top,period_ns,0.714
keygen_top,power_mw,128.929
keygen_top,setup_slack_ns,0.003394
keygen_top,synth_cells,24453
keygen_top,throughput_gpps,1.40056
keygen_top,timed_endpoints,79165
keygen_top,wire_length_um,1.22283e+06
