include = "signoff/swt_port.limits.toml"
design = "designs/swt_port.json"

# The layout signed off is the ECO's (make eco-port); its parasitics come from a run with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/swt_port/results/asap7/swt_port/base/1_2_yosys.v"
odb = "build/swt_port/results/asap7/swt_port/$variant/6_final.odb"
gds = "build/swt_port/results/asap7/swt_port/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/swt_port/func.sdc"]

[[mode]]
name = "func_pdoff"
sdc = ["constraints/swt_port/func_pdoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swt_port/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# Partition port budgets; the derivation is in the plan's section on partition port budgets.
[[timing.port]]
name = "pcs_rx_*"
modes = ["func", "func_pdoff"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "pcs_tx_*"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "xbi_valid"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "xbi_data*"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "xbi_vc*"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "xbi_sop"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "xbi_eop"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "xbi_err"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "xbi_req*"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "xbo_hold"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "xbo_credit_*"
modes = ["func", "func_pdoff"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["func", "func_pdoff"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the flow after synthesis; the RTL ties scan_out low"

# Register map: every writable register is 16 bits wide, and above bit 15 only PORT_ID's fixed 0x5350 reads as 1
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "read data above bit 15 carries only PORT_ID's fixed 0x5350; the bits that are 0 there are 0 for every register"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable register is 16 bits wide, so write data above bit 15 has no register to go to"

# A bench of the partition alone, for the link and egress cases that the tile's bench cannot reach at the pins
[[extra_bench]]
top = "swt_port_tb"
files = ["tb/swt_port_link_pkg.sv", "tb/swt_port_tb.sv"]
plusargs = ["+test=stale_init", "+test=lost_init", "+test=replay_behind", "+test=retry_restart", "+test=ack_replay", "+test=window", "+test=ingress", "+test=registers", "+test=traffic", "+test=resets", "+test=reset_edges", "+test=retry_short_timeout", "+test=idle_seq_after_replay"]
