source [file join [file dirname [info script]] setup.tcl]

# The built tree as the tree builder left it, for its analysis
write_db $::env(RESULTS_DIR)/4_1_cts_raw.odb

# Port registers within 25 ps of their mean on estimated wires, against sign-off's 47.15 ps on routed ones; ahead
# of the macros, which are then hung where the registers now are
estimate_parasitics -placement
port_registers_balance clk_core_regs 25.0

macro_clocks_attach $::macro_clock_pins [lindex $::env(CTS_BUF_LIST) 0]

# The macros' buffers load the register tree and bring its port registers later again (to 425.2 ps against the
# mean 385.7 at the rebuild's tree stage, one buffer out before them): the balance runs once more.
estimate_parasitics -placement
port_registers_balance clk_core_regs 25.0

# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# Sign-off holds the scan enable at 0 in func and times its setup and hold in shift, at 10 ns, where it takes no
# case analysis. Here only its hold counts: the clock gates' test enables, clocked ahead of their registers, would
# otherwise take the setup repair.
set_false_path -setup -from [get_ports scan_en]

# Shift links restitched by the tree's arrivals, so that hold repair buffers fewer of them
estimate_parasitics -placement
scan_reorder_by_arrival 8 scan_in 4.0
estimate_parasitics -placement
repair_design_helper

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
