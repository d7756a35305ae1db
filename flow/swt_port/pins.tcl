source [file join [file dirname [info script]] setup.tcl]

# OUTER EDGE
pins_on_edge top 0.02 0.49 {pcs_rx_*}
pins_on_edge top 0.51 0.98 {pcs_tx_*}

# INNER EDGE
pin_at bottom 0.5 M5 clk_core
pins_on_edge bottom 0.02 0.44 {xbi_*}
pins_on_edge bottom 0.44 0.56 {rst_n link_up cfg_* scan_*}
pins_on_edge bottom 0.56 0.62 {xbo_hold xbo_acked xbo_credit_*}
pins_on_edge bottom 0.62 0.98 {xbo_valid xbo_data* xbo_vc* xbo_sop xbo_eop xbo_err}
