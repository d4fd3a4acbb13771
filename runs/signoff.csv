name,figure,value
rtr_port_pair,bench_head_latency_max,7
rtr_port_pair,bench_throughput_permille,1000
rtr_port_pair,bench_window_end_ns,47367
rtr_port_pair,bench_window_start_ns,17295
rtr_port_pair,cell_area_um2,546085
rtr_port_pair,core_area_um2,1.74267e+06
rtr_port_pair,die_area_um2,1.80047e+06
rtr_port_pair,excepted_endpoints,0
rtr_port_pair,exceptions,4
rtr_port_pair,hold_slack_ns,0.119377
rtr_port_pair,period_ns,7.518
rtr_port_pair,power_mw,19.0638
rtr_port_pair,setup_slack_ns,0.125135
rtr_port_pair,synth_cells,16008
rtr_port_pair,timed_endpoints,25234
rtr_port_pair,wire_length_um,2.07997e+06
