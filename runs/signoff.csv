name,figure,value
frb_quarter,bench_cycles,2327
frb_quarter,bench_replay_lines_per_slot,0.844
frb_quarter,bench_requests_per_cycle,1
frb_quarter,bench_workload_end_ns,1517.96
frb_quarter,bench_workload_start_ns,89.964
frb_quarter,cell_area_um2,7242.1
frb_quarter,core_area_um2,31444.3
frb_quarter,die_area_um2,32206.6
frb_quarter,excepted_endpoints,0
frb_quarter,exceptions,2
frb_quarter,hold_slack_ns,0.01008
frb_quarter,period_ns,0.952
frb_quarter,power_mw,71.2172
frb_quarter,setup_slack_ns,0.029125
frb_quarter,synth_cells,30508
frb_quarter,timed_endpoints,47006
frb_quarter,wire_length_um,498496
frb_replay,bench_cycles,2327
frb_replay,bench_replay_lines_per_slot,0.844
frb_replay,bench_requests_per_cycle,1
frb_replay,bench_workload_end_ns,1517.96
frb_replay,bench_workload_start_ns,89.964
frb_replay,cell_area_um2,6424.25
frb_replay,core_area_um2,13168.2
frb_replay,die_area_um2,13642.2
frb_replay,excepted_endpoints,0
frb_replay,exceptions,2
frb_replay,hold_slack_ns,0.010861
frb_replay,period_ns,0.952
frb_replay,power_mw,24.0643
frb_replay,setup_slack_ns,0.036629
frb_replay,synth_cells,36658
frb_replay,timed_endpoints,35448
frb_replay,wire_length_um,284797
frb_top,bench_cycles,2327
frb_top,bench_replay_lines_per_slot,0.844
frb_top,bench_requests_per_cycle,1
frb_top,bench_workload_end_ns,1517.96
frb_top,bench_workload_start_ns,89.964
frb_top,cell_area_um2,9287.87
frb_top,core_area_um2,174873
frb_top,die_area_um2,176574
frb_top,excepted_endpoints,516
frb_top,exceptions,27
frb_top,hold_slack_ns,0.002875
frb_top,max_delays_ns,0.952
frb_top,period_ns,0.952
frb_top,power_mw,421.851
frb_top,setup_slack_ns,0.019707
frb_top,synth_cells,22778
frb_top,timed_endpoints,52572
frb_top,wire_length_um,2.43899e+06
