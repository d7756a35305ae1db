source $::env(PROJECT_DIR)/flow/common/connect.tcl

# DRIVE STRENGTH BEFORE LEGALIZATION
# Synthesis maps without sizing, and the resizer's setup repair does not end on the top, so cells on failing paths
# with a slow output edge take a stronger cell here; legalization follows.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/common/setup.tcl
estimate_parasitics -placement
setup_size_up 4 2000 60
