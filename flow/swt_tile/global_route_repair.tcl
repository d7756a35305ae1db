# THE TOP'S GLOBAL ROUTE: SLEW AND HOLD AGAIN, WITH ITS PARASITICS
# Nets that cross a partition route around it or over it on M7, far longer than placement's estimate: the PCS
# clamp enables reached 0.95 ns of slew at tile_cts_5's first global route, where placement had none. The resizer's
# setup and hold repair stay off, as in the tree stage (clock_repair_timing.tcl). The bounded hold chains take
# their lengths from the slacks of this route in one pass, at the gain per cell that they showed after the tree:
# measured round by round with these parasitics, every insertion routed again, and one round had not ended after
# 25 minutes (tile_cts_5).
source [file join $::env(LEVEL_DIR) setup.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
global_route -start_incremental
# The strip trunks again, with the route's parasitics (see strip_trunks_balance)
strip_trunks_balance BUFx16f_ASAP7_75t_L global_routing
estimate_parasitics -global_routing
# With margins, since detailed routing lengthens nets again: tile_signoff_1 read 300 pins over the slew limit at
# the slow corner after this repair without them.
repair_design -verbose -slew_margin 20 -cap_margin 10
estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/common/hold.tcl
hold_chains $::env(HOLD_SLACK_MARGIN) 20 HB1xp67_ASAP7_75t_R 1 10 15
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
