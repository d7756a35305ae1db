# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The horizontal M6 straps are the partition's supply pins. With each macro at 6 mW the drop under the CRC logic lies
# in the rails and the M2 to M5 via stacks, so the M5 straps are wide and close, for more cuts and shorter rails.
# At 1.2 um pdngen drops some stacks beside the macros (PDN-0195), and the drop is still the lowest; the M6 pitch
# made no difference. A stack takes at most two cuts across the strap: with the full six, each stack's M3 and M4 pads
# spanned six M3 tracks, about 12 of every 33 M3 tracks had a pad every 0.54 um, and detailed routing took over four
# hours (port_route_10). The drop that the six-cut stacks gave was 0.10% of the 0.4% at sign-off.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.2 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
