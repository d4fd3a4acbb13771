name,figure,value
frymburk_rtr,bench_head_latency_max,7
frymburk_rtr,bench_throughput_permille,1000
frymburk_rtr,bench_window_end_ns,47367
frymburk_rtr,bench_window_start_ns,17295
frymburk_rtr,cell_area_um2,466050
frymburk_rtr,core_area_um2,9.92154e+06
frymburk_rtr,die_area_um2,1.0017e+07
frymburk_rtr,excepted_endpoints,8
frymburk_rtr,exceptions,6
frymburk_rtr,hold_slack_ns,0.05227
frymburk_rtr,max_delays_ns,1.5
frymburk_rtr,period_ns,7.518
frymburk_rtr,power_mw,104.561
frymburk_rtr,setup_slack_ns,0.231362
frymburk_rtr,synth_cells,19612
frymburk_rtr,timed_endpoints,15702
frymburk_rtr,wire_length_um,5.67941e+06
rtr_port_pair,bench_head_latency_max,7
rtr_port_pair,bench_throughput_permille,1000
rtr_port_pair,bench_window_end_ns,47367
rtr_port_pair,bench_window_start_ns,17295
rtr_port_pair,cell_area_um2,532650
rtr_port_pair,core_area_um2,1.74267e+06
rtr_port_pair,die_area_um2,1.80047e+06
rtr_port_pair,excepted_endpoints,0
rtr_port_pair,exceptions,4
rtr_port_pair,hold_slack_ns,0.12668
rtr_port_pair,period_ns,7.518
rtr_port_pair,power_mw,18.5888
rtr_port_pair,setup_slack_ns,0.085981
rtr_port_pair,synth_cells,16023
rtr_port_pair,timed_endpoints,25234
rtr_port_pair,wire_length_um,2.08065e+06
