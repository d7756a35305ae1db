name,figure,value
swt_port,bench_a2a_delivered_pct,64.38
swt_port,bench_ack_latency_cycles,6
swt_port,bench_cycles,6552
swt_port,bench_head_latency_cycles,12
swt_port,bench_perm_line_rate_pct,99.98
swt_port,cell_area_um2,6030.89
swt_port,core_area_um2,21415.4
swt_port,die_area_um2,22698.4
swt_port,excepted_endpoints,0
swt_port,exceptions,1
swt_port,hold_slack_ns,0.002343
swt_port,period_ns,0.943
swt_port,power_mw,132.976
swt_port,setup_slack_ns,0.012931
swt_port,synth_cells,30829
swt_port,timed_endpoints,52048
swt_port,wire_length_um,330017
swt_tile,bench_a2a_delivered_pct,64.38
swt_tile,bench_ack_latency_cycles,6
swt_tile,bench_cycles,6552
swt_tile,bench_head_latency_cycles,12
swt_tile,bench_perm_line_rate_pct,99.98
swt_tile,cell_area_um2,12059.5
swt_tile,core_area_um2,213476
swt_tile,die_area_um2,215477
swt_tile,excepted_endpoints,92
swt_tile,exceptions,9
swt_tile,hold_slack_ns,-0.047447
swt_tile,max_delays_ns,0.9
swt_tile,period_ns,0.943
swt_tile,power_mw,856.579
swt_tile,setup_slack_ns,-0.286771
swt_tile,synth_cells,54115
swt_tile,timed_endpoints,90202
swt_tile,wire_length_um,1.78907e+06
