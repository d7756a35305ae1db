name,figure,value
swt_port,bench_a2a_delivered_pct,64.38
swt_port,bench_ack_latency_cycles,6
swt_port,bench_cycles,6552
swt_port,bench_head_latency_cycles,12
swt_port,bench_perm_line_rate_pct,99.98
swt_port,cell_area_um2,5980.61
swt_port,core_area_um2,21415.4
swt_port,die_area_um2,22698.4
swt_port,excepted_endpoints,0
swt_port,exceptions,2
swt_port,hold_slack_ns,0.00759
swt_port,period_ns,0.943
swt_port,power_mw,133.098
swt_port,setup_slack_ns,-0.010212
swt_port,synth_cells,31009
swt_port,timed_endpoints,45018
swt_port,wire_length_um,340986
