# THE TOP'S GLOBAL ROUTE: SLEW AGAIN, WITH ITS PARASITICS
# Nets that cross a partition route around it or over it on M7, far longer than placement's estimate: the PCS
# clamp enables reached 0.95 ns of slew at tile_cts_5's first global route, where placement had none. The resizer's
# setup and hold repair stay off, as in the tree stage (clock_repair_timing.tcl). The bounded hold chains are not
# run here: inside the incremental route their first round had not ended after 25 minutes (tile_cts_5).
source [file join $::env(LEVEL_DIR) setup.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
