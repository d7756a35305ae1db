name,figure,value
swt_port,bench_a2a_delivered_pct,64.38
swt_port,bench_ack_latency_cycles,6
swt_port,bench_cycles,6552
swt_port,bench_head_latency_cycles,12
swt_port,bench_perm_line_rate_pct,99.98
swt_port,cell_area_um2,6196.41
swt_port,core_area_um2,21415.4
swt_port,die_area_um2,22698.4
swt_port,excepted_endpoints,0
swt_port,exceptions,2
swt_port,hold_slack_ns,-0.003091
swt_port,period_ns,0.943
swt_port,power_mw,133.562
swt_port,setup_slack_ns,-0.043542
swt_port,synth_cells,32555
swt_port,timed_endpoints,44838
swt_port,wire_length_um,369743
