# CLAMPS
# Ports 3 to 5 are off: each clamp close register, spine and PCS side, holds 1 (QN at 0). Their clock gates stay free, so the
# partitions' clock pins stay clocked.
set_case_analysis 0 [get_pins -hierarchical {*gen_clamp*close_*q*/QN}]

source [file join [file dirname [info script]] func.sdc]
