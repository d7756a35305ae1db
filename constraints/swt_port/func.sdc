# CLOCK
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# PCS interface
set_input_delay {*}$outside -max 380 [get_ports pcs_rx_*]
set_input_delay {*}$outside -min 0 [get_ports pcs_rx_*]
set_output_delay {*}$outside -max 430 [get_ports pcs_tx_*]
set_output_delay {*}$outside -min 0 [get_ports pcs_tx_*]

# Crossbar, beats toward the crossbar output registers
set xbi_beat [get_ports {xbi_valid xbi_data* xbi_vc* xbi_sop xbi_eop xbi_err}]
set_output_delay {*}$outside -max 600 $xbi_beat
set_output_delay {*}$outside -min 0 $xbi_beat

# Crossbar, beats from the crossbar output registers
set xbo_beat [get_ports {xbo_valid xbo_data* xbo_vc* xbo_sop xbo_eop xbo_err}]
set_input_delay {*}$outside -max 330 $xbo_beat
set_input_delay {*}$outside -min 0 $xbo_beat

# Allocator
set_input_delay {*}$outside -max 330 [get_ports xbi_gnt_*]
set_input_delay {*}$outside -min 0 [get_ports xbi_gnt_*]
set allocator_out [get_ports {xbi_req* xbo_hold xbo_credit_*}]
set_output_delay {*}$outside -max 600 $allocator_out
set_output_delay {*}$outside -min 0 $allocator_out

# Configuration
set cfg_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_rvalid cfg_rdata*}]
set_input_delay {*}$outside -max 330 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_output_delay {*}$outside -max 330 $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out

# Port control: reset, drain and link
set_input_delay {*}$outside -max 330 [get_ports {rst_n xbi_drain}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n xbi_drain}]
set_output_delay {*}$outside -max 330 [get_ports {link_up xbo_acked}]
set_output_delay {*}$outside -min 0 [get_ports {link_up xbo_acked}]

# Scan
set_input_delay {*}$outside -max 330 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 330 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en at 0 in this mode; the flow leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}
