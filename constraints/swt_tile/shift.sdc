# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST
# Test mode keeps the switched domain on and its clamps open.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en at 1, but it takes no case analysis here. With a 1 on their SE, the timer carries no rising
# edge through the clock gates, and so times no register behind one, nor the partitions of ports 3 to 5.
# Func and func_pdoff hold it at 0, so this mode alone times its own nets to the SE pins, the gates' test enables
# and the partitions' scan_en pins, against its input budget below.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set synchronous [get_ports {pcs*_rx_* up_rx_valid up_rx_data* up_rx_vc* up_rx_sop up_rx_eop up_rx_err up_rx_dport* up_tx_ready scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max 3000 $synchronous
set_input_delay {*}$outside -min 0 $synchronous
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ASYNCHRONOUS INPUTS
# These pins keep no relation to the clock tree, and their bound below is the same in every mode.
set asynchronous [get_ports {rst_n vddp_pgood}]
set_input_delay -clock clk_core -max 330 $asynchronous
set_input_delay -clock clk_core -min 0 $asynchronous
# Both enter through cell_sync2; the bound keeps the wire to the first stage short.
set_max_delay -ignore_clock_latency 900 -from $asynchronous
# The first stage may take either value at the edge, so these inputs have no hold check.
set_false_path -hold -from $asynchronous
