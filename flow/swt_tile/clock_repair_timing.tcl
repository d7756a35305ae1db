# THE TOP'S TREE: TIMING REPAIR
# Sourced by clock_repair.tcl after the tree is built and saved as 4_1_cts_tree.odb, or run again on that database
# by tile_cts_repair.tcl.
source [file join [file dirname [info script]] setup.tcl]
set_wire_rc -clock -layer M5
# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Shift links restitched by the tree's arrivals, so that hold repair buffers fewer of them
scan_reorder_by_arrival 8 scan_entry 4.0
estimate_parasitics -placement

# The restitched links join registers of one arrival band wherever they stand, and the reorder takes the old
# links' buffers out. Unbuffered, such links reached 1.7 ns of slew at global route, and one loaded a clamp
# register's output that also drives the PCS clamps (-364 ps at pcs3_tx_data, tile_cts_5's first global route).
repair_design -verbose
estimate_parasitics -placement

# No resizer repair. Its setup repair after the tree ran at about three iterations a minute: on tile_place_6's tree
# it took the worst endpoint from -342 to -167 ps in 70 iterations (25 minutes), then held at a partition's
# configuration input, and its iteration limit did not bound it (runs/tile_cts_4.rst). Its hold repair mended 3,822
# endpoints down to -5.5 ns of TNS with about 1,300 buffers, and then added one buffer an iteration at one endpoint
# with no gain, past any buffer limit: first at u_alloc/xbo_credit_inc_q[7] (-72 ps with the margin), fed straight
# from a partition's output.
# In their place, the bounded repairs that ended on that tree (runs/tile_repair_trial.rst): SLVT twins on failing
# setup paths (-342 to -174 ps in 462 s), then delay chains of the kit's hold cell at failing register inputs,
# keeping 20 ps of setup (-109 to -42 ps in 98 s).
# Drive strength first: synthesis maps without sizing, and on tile_cts_5's tree four rounds of it took the
# failing endpoints from 526 to 162 and TNS from -17.1 to -4.6 ns in ten minutes, ahead of the swap.
source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/hold.tcl
setup_size_up 4 2000 60
setup_vt_swap 6 2000 0.27
# The swap changes masters in the database, which leaves the placement parasitics stale (EST-0104 in hold repair).
estimate_parasitics -placement
hold_chains $::env(HOLD_SLACK_MARGIN) 20 HB1xp67_ASAP7_75t_R 4 10
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
detailed_placement
check_placement -verbose
