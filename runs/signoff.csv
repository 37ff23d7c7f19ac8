name,figure,value
rtr_link,bench_cycles,3923
rtr_link,bench_payload_gbps,1152
rtr_link,cell_area_um2,4652.43
rtr_link,core_area_um2,10346.4
rtr_link,die_area_um2,10791.5
rtr_link,excepted_endpoints,88
rtr_link,exceptions,8
rtr_link,hold_slack_ns,0.007059
rtr_link,max_delays_ns,1
rtr_link,period_ns,1
rtr_link,power_mw,36.6639
rtr_link,setup_slack_ns,0.000989
rtr_link,synth_cells,24810
rtr_link,timed_endpoints,26524
rtr_link,wire_length_um,186669
