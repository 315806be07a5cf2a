name,figure,value
rsj,bench_completions_per_cycle,1
rsj,bench_cycles,2145
rsj,bench_issues_per_cycle,1
rsj,bench_parent_slots_measured,96
rsj,bench_read_lifetime_cycles,220
rsj,bench_rsp_beats_per_cycle,4
rsj,bench_rsp_to_host_latency_max,4
rsj,bench_slot_limited_issues_per_cycle,0.43
rsj,bench_virus_end_ns,1225.99
rsj,bench_virus_host_addr_toggle,0.9894
rsj,bench_virus_host_data_toggle,1
rsj,bench_virus_start_ns,781.589
rsj,cell_area_um2,13905.5
rsj,core_area_um2,31120.1
rsj,die_area_um2,32207.2
rsj,excepted_endpoints,300
rsj,exceptions,8
rsj,hold_slack_ns,0.002019
rsj,max_delays_ns,1.111
rsj,period_ns,1.111
rsj,power_mw,117.603
rsj,setup_slack_ns,0.006132
rsj,synth_cells,93048
rsj,timed_endpoints,79440
rsj,wire_length_um,735909
