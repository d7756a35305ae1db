set_design_top swt_tile

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_P
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_P
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_P -ports VDD_P
connect_supply_net VSS -ports VSS

# POWER DOMAINS
create_power_domain PD_TILE -include_scope
create_power_domain PD_SW -elements {u_port3 u_port4 u_port5}
set_domain_supply_net PD_TILE -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_P -primary_ground_net VSS

# The partition has one power pin, VDD, which the switched row takes from VDD_P.
connect_supply_net VDD_P -ports {u_port3/VDD u_port4/VDD u_port5/VDD}
connect_supply_net VSS -ports {u_port3/VSS u_port4/VSS u_port5/VSS}

# POWER STATES
# VDD_P is switched off the die by the regulator behind vddp_en; there is no switch cell here.
add_port_state VDD -state {ON 0.70}
add_port_state VSS -state {ON 0.00}
add_port_state VDD_P -state {ON 0.70} -state {OFF off}
create_pst tile_states -supplies {VDD VDD_P VSS}
add_pst_state all_on -pst tile_states -state {ON ON ON}
add_pst_state switched_off -pst tile_states -state {ON OFF ON}

# ISOLATION
# The clamps are RTL: tile_clamp in the parent ANDs every output of ports 3 to 5 with its open signal, powered by
# VDD, so no cell is to be added. Each port has two close registers, set together while the port is off: one
# for the PCS outputs beside their clamps in the south strip, one for the rest at the spine. Each is built as
# nine copies that load the same input at the same edge (gen_copy[0] to gen_copy[8]), one beside each 32-bit
# slice of the data clamps and the last for the other clamps; the last copy is named here for all nine.
set_isolation iso_port3 -domain PD_SW -elements {u_port3} -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control iso_port3 -domain PD_SW -isolation_signal {u_clamp/gen_clamp[0].gen_copy[8].close_q} \
  -isolation_sense high -location parent
set_isolation iso_port3_pcs -domain PD_SW -elements {u_port3/pcs_tx_valid u_port3/pcs_tx_data u_port3/pcs_tx_hdr u_port3/pcs_tx_crc} \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control iso_port3_pcs -domain PD_SW -isolation_signal {u_clamp/gen_clamp[0].gen_copy[8].close_pcs_q} \
  -isolation_sense high -location parent
set_isolation iso_port4 -domain PD_SW -elements {u_port4} -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control iso_port4 -domain PD_SW -isolation_signal {u_clamp/gen_clamp[1].gen_copy[8].close_q} \
  -isolation_sense high -location parent
set_isolation iso_port4_pcs -domain PD_SW -elements {u_port4/pcs_tx_valid u_port4/pcs_tx_data u_port4/pcs_tx_hdr u_port4/pcs_tx_crc} \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control iso_port4_pcs -domain PD_SW -isolation_signal {u_clamp/gen_clamp[1].gen_copy[8].close_pcs_q} \
  -isolation_sense high -location parent
set_isolation iso_port5 -domain PD_SW -elements {u_port5} -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control iso_port5 -domain PD_SW -isolation_signal {u_clamp/gen_clamp[2].gen_copy[8].close_q} \
  -isolation_sense high -location parent
set_isolation iso_port5_pcs -domain PD_SW -elements {u_port5/pcs_tx_valid u_port5/pcs_tx_data u_port5/pcs_tx_hdr u_port5/pcs_tx_crc} \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control iso_port5_pcs -domain PD_SW -isolation_signal {u_clamp/gen_clamp[2].gen_copy[8].close_pcs_q} \
  -isolation_sense high -location parent

# LEVEL SHIFTING
# Both rails run at the same voltage.
set_level_shifter no_shift -domain PD_SW -applies_to both -rule both -no_shift
