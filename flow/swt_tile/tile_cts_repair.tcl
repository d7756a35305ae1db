# The tree stage's repair again, on the tree saved by clock_repair.tcl, writing the stage's results as the tree
# stage does (make tile-cts-repair).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_tree.odb 3_place.sdc
source $::env(LEVEL_DIR)/clock_repair_timing.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
