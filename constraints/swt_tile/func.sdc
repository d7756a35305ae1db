# CLOCK
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST
# Functional modes run with test mode off, a static pin on the board; it would hold the clamps open. The flow
# leaves it free and untimed, so that its net across the die to every clamp gets a port buffer and slew repair,
# which a constant net does not get.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# PCS
set pcs_inputs [get_ports pcs*_rx_*]
set pcs_outputs [get_ports pcs*_tx_*]
set_input_delay {*}$outside -max 330 $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs
set_output_delay {*}$outside -max 330 $pcs_outputs
set_output_delay {*}$outside -min 0 $pcs_outputs

# UPLINK
set uplink_inputs [get_ports {up_rx_valid up_rx_data* up_rx_vc* up_rx_sop up_rx_eop up_rx_err up_rx_dport* up_tx_ready}]
set uplink_outputs [get_ports {up_rx_ready up_tx_valid up_tx_data* up_tx_vc* up_tx_sop up_tx_eop up_tx_err}]
set_input_delay {*}$outside -max 500 $uplink_inputs
set_input_delay {*}$outside -min 0 $uplink_inputs
set_output_delay {*}$outside -max 500 $uplink_outputs
set_output_delay {*}$outside -min 0 $uplink_outputs

# TEST AND POWER CONTROL
set control_inputs [get_ports {scan_en test_mode scan_in*}]
set control_outputs [get_ports {vddp_en scan_out*}]
set_input_delay {*}$outside -max 330 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 330 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
# Scan data in this mode: scan_en is 0, so a partition's scan inputs select nothing inside it, though its
# views, written for every mode, keep their shift arcs. Each partition scan input reaches only SI pins of scan
# flops whose SE follows scan_en, as 'make check-scan-inputs' proves on the final netlists. Hold stays, for shift.
set_false_path -setup -to [get_pins {u_port*/scan_in*}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en at 0 in this mode and times it in shift, where it takes no case analysis.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that shift paths get hold repair. Its setup is timed only in sign-off's shift
  # mode, at 10 ns: in this mode its 330 ps budget into each partition's own 330 ps leaves nothing for the wire
  # across the die.
  set_false_path -setup -from [get_ports scan_en]
  # Static in every mode (see TEST above), so it has no timed path here.
  set_false_path -from [get_ports test_mode]
  # With scan_en free, a chain's last flop reaches scan_out through the port's gate; scan_out is read only in
  # shift, at 10 ns. Sign-off's 0 on scan_en closes the gate, so no path is left there to except.
  set_false_path -setup -to [get_ports scan_out*]
}

# ASYNCHRONOUS INPUTS
# These pins keep no relation to the clock tree, so their delay counts from the ideal edge: against the
# registers' mean arrival it put the tree's insertion (895 ps) into the bound below.
set asynchronous [get_ports {rst_n vddp_pgood}]
set_input_delay -clock clk_core -max 330 $asynchronous
set_input_delay -clock clk_core -min 0 $asynchronous
# Both enter through cell_sync2; the bound keeps the wire to the first stage short.
set_max_delay -ignore_clock_latency 900 -from $asynchronous
# The first stage may take either value at the edge, so these inputs have no hold check.
set_false_path -hold -from $asynchronous
