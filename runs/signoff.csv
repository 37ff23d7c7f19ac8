name,figure,value
rtr_link,bench_cycles,3997
rtr_link,bench_payload_gbps,1152
rtr_link,cell_area_um2,4721.18
rtr_link,core_area_um2,10346.4
rtr_link,die_area_um2,10791.5
rtr_link,excepted_endpoints,88
rtr_link,exceptions,8
rtr_link,hold_slack_ns,0.008417
rtr_link,max_delays_ns,1
rtr_link,period_ns,1
rtr_link,power_mw,36.8514
rtr_link,setup_slack_ns,0.009975
rtr_link,synth_cells,25010
rtr_link,timed_endpoints,26760
rtr_link,wire_length_um,185959
