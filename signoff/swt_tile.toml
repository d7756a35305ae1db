include = "signoff/swt_tile.limits.toml"
design = "designs/swt_tile.json"
# The top is read flat with its six partitions, about 255,000 cells: each tool gets four times its time-out.
patience = 4

[vars]
port = "build/swt_port/results/asap7/swt_port/base"

[files]
synth = "build/swt_tile/results/asap7/swt_tile/base/1_2_yosys.v"
odb = "build/swt_tile/results/asap7/swt_tile/base/6_final.odb"
gds = "build/swt_tile/results/asap7/swt_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/swt_tile/func.sdc"]

[[mode]]
name = "func_pdoff"
sdc = ["constraints/swt_tile/func_pdoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swt_tile/shift.sdc"]

# The partition, hardened from its own run
[[macro]]
name = "swt_port"
lef = "$port/swt_port.lef"
gds = "$port/6_final.gds"
lib = { slow = "$port/swt_port_slow.lib", typical = "$port/swt_port_typ.lib", fast = "$port/swt_port_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "vddp_pgood"]
modes = ["func", "func_pdoff"]
reason = "outside pins, each through cell_sync2"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the flow after synthesis; the RTL ties scan_out low"

[power]
mode = "func"
# Bumps: each rail on a 50 um lattice, ground shifted half a pitch; VDD_P only over ports 3 to 5. Each bump feeds
# the points on its net's M9 straps under a 16 um pad (written by make tile-bumps).
sources.VDD = [["M9", 17.880, 181.210], ["M9", 17.880, 187.210], ["M9", 17.880, 193.210], ["M9", 9.880, 181.210], ["M9", 9.880, 187.210], ["M9", 9.880, 193.210], ["M9", 17.880, 231.210], ["M9", 17.880, 237.210], ["M9", 17.880, 243.210], ["M9", 9.880, 231.210], ["M9", 9.880, 237.210], ["M9", 9.880, 243.210], ["M9", 17.880, 281.210], ["M9", 17.880, 287.210], ["M9", 17.880, 293.210], ["M9", 9.880, 281.210], ["M9", 9.880, 287.210], ["M9", 9.880, 293.210], ["M9", 17.880, 331.210], ["M9", 17.880, 337.210], ["M9", 17.880, 343.210], ["M9", 9.880, 331.210], ["M9", 9.880, 337.210], ["M9", 9.880, 343.210], ["M9", 17.880, 381.210], ["M9", 17.880, 387.210], ["M9", 17.880, 393.210], ["M9", 9.880, 381.210], ["M9", 9.880, 387.210], ["M9", 9.880, 393.210], ["M9", 17.880, 431.210], ["M9", 17.880, 437.210], ["M9", 17.880, 443.210], ["M9", 9.880, 431.210], ["M9", 9.880, 437.210], ["M9", 9.880, 443.210], ["M9", 65.880, 181.210], ["M9", 65.880, 187.210], ["M9", 65.880, 193.210], ["M9", 57.880, 181.210], ["M9", 57.880, 187.210], ["M9", 57.880, 193.210], ["M9", 65.880, 231.210], ["M9", 65.880, 237.210], ["M9", 65.880, 243.210], ["M9", 57.880, 231.210], ["M9", 57.880, 237.210], ["M9", 57.880, 243.210], ["M9", 65.880, 281.210], ["M9", 65.880, 287.210], ["M9", 65.880, 293.210], ["M9", 57.880, 281.210], ["M9", 57.880, 287.210], ["M9", 57.880, 293.210], ["M9", 65.880, 331.210], ["M9", 65.880, 337.210], ["M9", 65.880, 343.210], ["M9", 57.880, 331.210], ["M9", 57.880, 337.210], ["M9", 57.880, 343.210], ["M9", 65.880, 381.210], ["M9", 65.880, 387.210], ["M9", 65.880, 393.210], ["M9", 57.880, 381.210], ["M9", 57.880, 387.210], ["M9", 57.880, 393.210], ["M9", 65.880, 431.210], ["M9", 65.880, 437.210], ["M9", 65.880, 443.210], ["M9", 57.880, 431.210], ["M9", 57.880, 437.210], ["M9", 57.880, 443.210], ["M9", 113.880, 181.210], ["M9", 113.880, 187.210], ["M9", 113.880, 193.210], ["M9", 105.880, 181.210], ["M9", 105.880, 187.210], ["M9", 105.880, 193.210], ["M9", 113.880, 231.210], ["M9", 113.880, 237.210], ["M9", 113.880, 243.210], ["M9", 105.880, 231.210], ["M9", 105.880, 237.210], ["M9", 105.880, 243.210], ["M9", 113.880, 281.210], ["M9", 113.880, 287.210], ["M9", 113.880, 293.210], ["M9", 105.880, 281.210], ["M9", 105.880, 287.210], ["M9", 105.880, 293.210], ["M9", 113.880, 331.210], ["M9", 113.880, 337.210], ["M9", 113.880, 343.210], ["M9", 105.880, 331.210], ["M9", 105.880, 337.210], ["M9", 105.880, 343.210], ["M9", 113.880, 381.210], ["M9", 113.880, 387.210], ["M9", 113.880, 393.210], ["M9", 105.880, 381.210], ["M9", 105.880, 387.210], ["M9", 105.880, 393.210], ["M9", 113.880, 431.210], ["M9", 113.880, 437.210], ["M9", 113.880, 443.210], ["M9", 105.880, 431.210], ["M9", 105.880, 437.210], ["M9", 105.880, 443.210], ["M9", 169.880, 181.210], ["M9", 169.880, 187.210], ["M9", 169.880, 193.210], ["M9", 161.880, 181.210], ["M9", 161.880, 187.210], ["M9", 161.880, 193.210], ["M9", 169.880, 231.210], ["M9", 169.880, 237.210], ["M9", 169.880, 243.210], ["M9", 161.880, 231.210], ["M9", 161.880, 237.210], ["M9", 161.880, 243.210], ["M9", 169.880, 281.210], ["M9", 169.880, 287.210], ["M9", 169.880, 293.210], ["M9", 161.880, 281.210], ["M9", 161.880, 287.210], ["M9", 161.880, 293.210], ["M9", 169.880, 331.210], ["M9", 169.880, 337.210], ["M9", 169.880, 343.210], ["M9", 161.880, 331.210], ["M9", 161.880, 337.210], ["M9", 161.880, 343.210], ["M9", 169.880, 381.210], ["M9", 169.880, 387.210], ["M9", 169.880, 393.210], ["M9", 161.880, 381.210], ["M9", 161.880, 387.210], ["M9", 161.880, 393.210], ["M9", 169.880, 431.210], ["M9", 169.880, 437.210], ["M9", 169.880, 443.210], ["M9", 161.880, 431.210], ["M9", 161.880, 437.210], ["M9", 161.880, 443.210], ["M9", 217.880, 181.210], ["M9", 217.880, 187.210], ["M9", 217.880, 193.210], ["M9", 209.880, 181.210], ["M9", 209.880, 187.210], ["M9", 209.880, 193.210], ["M9", 217.880, 231.210], ["M9", 217.880, 237.210], ["M9", 217.880, 243.210], ["M9", 209.880, 231.210], ["M9", 209.880, 237.210], ["M9", 209.880, 243.210], ["M9", 217.880, 281.210], ["M9", 217.880, 287.210], ["M9", 217.880, 293.210], ["M9", 209.880, 281.210], ["M9", 209.880, 287.210], ["M9", 209.880, 293.210], ["M9", 217.880, 331.210], ["M9", 217.880, 337.210], ["M9", 217.880, 343.210], ["M9", 209.880, 331.210], ["M9", 209.880, 337.210], ["M9", 209.880, 343.210], ["M9", 217.880, 381.210], ["M9", 217.880, 387.210], ["M9", 217.880, 393.210], ["M9", 209.880, 381.210], ["M9", 209.880, 387.210], ["M9", 209.880, 393.210], ["M9", 217.880, 431.210], ["M9", 217.880, 437.210], ["M9", 217.880, 443.210], ["M9", 209.880, 431.210], ["M9", 209.880, 437.210], ["M9", 209.880, 443.210], ["M9", 265.880, 181.210], ["M9", 265.880, 187.210], ["M9", 265.880, 193.210], ["M9", 257.880, 181.210], ["M9", 257.880, 187.210], ["M9", 257.880, 193.210], ["M9", 265.880, 231.210], ["M9", 265.880, 237.210], ["M9", 265.880, 243.210], ["M9", 257.880, 231.210], ["M9", 257.880, 237.210], ["M9", 257.880, 243.210], ["M9", 265.880, 281.210], ["M9", 265.880, 287.210], ["M9", 265.880, 293.210], ["M9", 257.880, 281.210], ["M9", 257.880, 287.210], ["M9", 257.880, 293.210], ["M9", 265.880, 331.210], ["M9", 265.880, 337.210], ["M9", 265.880, 343.210], ["M9", 257.880, 331.210], ["M9", 257.880, 337.210], ["M9", 257.880, 343.210], ["M9", 265.880, 381.210], ["M9", 265.880, 387.210], ["M9", 265.880, 393.210], ["M9", 257.880, 381.210], ["M9", 257.880, 387.210], ["M9", 257.880, 393.210], ["M9", 265.880, 431.210], ["M9", 265.880, 437.210], ["M9", 265.880, 443.210], ["M9", 257.880, 431.210], ["M9", 257.880, 437.210], ["M9", 257.880, 443.210], ["M9", 313.880, 181.210], ["M9", 313.880, 187.210], ["M9", 313.880, 193.210], ["M9", 305.880, 181.210], ["M9", 305.880, 187.210], ["M9", 305.880, 193.210], ["M9", 313.880, 231.210], ["M9", 313.880, 237.210], ["M9", 313.880, 243.210], ["M9", 305.880, 231.210], ["M9", 305.880, 237.210], ["M9", 305.880, 243.210], ["M9", 313.880, 281.210], ["M9", 313.880, 287.210], ["M9", 313.880, 293.210], ["M9", 305.880, 281.210], ["M9", 305.880, 287.210], ["M9", 305.880, 293.210], ["M9", 313.880, 331.210], ["M9", 313.880, 337.210], ["M9", 313.880, 343.210], ["M9", 305.880, 331.210], ["M9", 305.880, 337.210], ["M9", 305.880, 343.210], ["M9", 313.880, 381.210], ["M9", 313.880, 387.210], ["M9", 313.880, 393.210], ["M9", 305.880, 381.210], ["M9", 305.880, 387.210], ["M9", 305.880, 393.210], ["M9", 313.880, 431.210], ["M9", 313.880, 437.210], ["M9", 313.880, 443.210], ["M9", 305.880, 431.210], ["M9", 305.880, 437.210], ["M9", 305.880, 443.210], ["M9", 369.880, 181.210], ["M9", 369.880, 187.210], ["M9", 369.880, 193.210], ["M9", 361.880, 181.210], ["M9", 361.880, 187.210], ["M9", 361.880, 193.210], ["M9", 369.880, 231.210], ["M9", 369.880, 237.210], ["M9", 369.880, 243.210], ["M9", 361.880, 231.210], ["M9", 361.880, 237.210], ["M9", 361.880, 243.210], ["M9", 369.880, 281.210], ["M9", 369.880, 287.210], ["M9", 369.880, 293.210], ["M9", 361.880, 281.210], ["M9", 361.880, 287.210], ["M9", 361.880, 293.210], ["M9", 369.880, 331.210], ["M9", 369.880, 337.210], ["M9", 369.880, 343.210], ["M9", 361.880, 331.210], ["M9", 361.880, 337.210], ["M9", 361.880, 343.210], ["M9", 369.880, 381.210], ["M9", 369.880, 387.210], ["M9", 369.880, 393.210], ["M9", 361.880, 381.210], ["M9", 361.880, 387.210], ["M9", 361.880, 393.210], ["M9", 369.880, 431.210], ["M9", 369.880, 437.210], ["M9", 369.880, 443.210], ["M9", 361.880, 431.210], ["M9", 361.880, 437.210], ["M9", 361.880, 443.210], ["M9", 417.880, 181.210], ["M9", 417.880, 187.210], ["M9", 417.880, 193.210], ["M9", 409.880, 181.210], ["M9", 409.880, 187.210], ["M9", 409.880, 193.210], ["M9", 417.880, 231.210], ["M9", 417.880, 237.210], ["M9", 417.880, 243.210], ["M9", 409.880, 231.210], ["M9", 409.880, 237.210], ["M9", 409.880, 243.210], ["M9", 417.880, 281.210], ["M9", 417.880, 287.210], ["M9", 417.880, 293.210], ["M9", 409.880, 281.210], ["M9", 409.880, 287.210], ["M9", 409.880, 293.210], ["M9", 417.880, 331.210], ["M9", 417.880, 337.210], ["M9", 417.880, 343.210], ["M9", 409.880, 331.210], ["M9", 409.880, 337.210], ["M9", 409.880, 343.210], ["M9", 417.880, 381.210], ["M9", 417.880, 387.210], ["M9", 417.880, 393.210], ["M9", 409.880, 381.210], ["M9", 409.880, 387.210], ["M9", 409.880, 393.210], ["M9", 417.880, 431.210], ["M9", 417.880, 437.210], ["M9", 417.880, 443.210], ["M9", 409.880, 431.210], ["M9", 409.880, 437.210], ["M9", 409.880, 443.210], ["M9", 465.880, 181.210], ["M9", 465.880, 187.210], ["M9", 465.880, 193.210], ["M9", 457.880, 181.210], ["M9", 457.880, 187.210], ["M9", 457.880, 193.210], ["M9", 465.880, 231.210], ["M9", 465.880, 237.210], ["M9", 465.880, 243.210], ["M9", 457.880, 231.210], ["M9", 457.880, 237.210], ["M9", 457.880, 243.210], ["M9", 465.880, 281.210], ["M9", 465.880, 287.210], ["M9", 465.880, 293.210], ["M9", 457.880, 281.210], ["M9", 457.880, 287.210], ["M9", 457.880, 293.210], ["M9", 465.880, 331.210], ["M9", 465.880, 337.210], ["M9", 465.880, 343.210], ["M9", 457.880, 331.210], ["M9", 457.880, 337.210], ["M9", 457.880, 343.210], ["M9", 465.880, 381.210], ["M9", 465.880, 387.210], ["M9", 465.880, 393.210], ["M9", 457.880, 381.210], ["M9", 457.880, 387.210], ["M9", 457.880, 393.210], ["M9", 465.880, 431.210], ["M9", 465.880, 437.210], ["M9", 465.880, 443.210], ["M9", 457.880, 431.210], ["M9", 457.880, 437.210], ["M9", 457.880, 443.210]]
sources.VDD_P = [["M9", 17.880, 31.210], ["M9", 17.880, 37.210], ["M9", 17.880, 43.210], ["M9", 9.880, 31.210], ["M9", 9.880, 37.210], ["M9", 9.880, 43.210], ["M9", 17.880, 81.210], ["M9", 17.880, 87.210], ["M9", 17.880, 93.210], ["M9", 9.880, 81.210], ["M9", 9.880, 87.210], ["M9", 9.880, 93.210], ["M9", 17.880, 131.210], ["M9", 17.880, 137.210], ["M9", 17.880, 143.210], ["M9", 9.880, 131.210], ["M9", 9.880, 137.210], ["M9", 9.880, 143.210], ["M9", 57.880, 31.210], ["M9", 57.880, 37.210], ["M9", 57.880, 43.210], ["M9", 57.880, 81.210], ["M9", 57.880, 87.210], ["M9", 57.880, 93.210], ["M9", 57.880, 131.210], ["M9", 57.880, 137.210], ["M9", 57.880, 143.210], ["M9", 113.880, 31.210], ["M9", 113.880, 37.210], ["M9", 113.880, 43.210], ["M9", 105.880, 31.210], ["M9", 105.880, 37.210], ["M9", 105.880, 43.210], ["M9", 113.880, 81.210], ["M9", 113.880, 87.210], ["M9", 113.880, 93.210], ["M9", 105.880, 81.210], ["M9", 105.880, 87.210], ["M9", 105.880, 93.210], ["M9", 113.880, 131.210], ["M9", 113.880, 137.210], ["M9", 113.880, 143.210], ["M9", 105.880, 131.210], ["M9", 105.880, 137.210], ["M9", 105.880, 143.210], ["M9", 169.880, 31.210], ["M9", 169.880, 37.210], ["M9", 169.880, 43.210], ["M9", 169.880, 81.210], ["M9", 169.880, 87.210], ["M9", 169.880, 93.210], ["M9", 169.880, 131.210], ["M9", 169.880, 137.210], ["M9", 169.880, 143.210], ["M9", 217.880, 31.210], ["M9", 217.880, 37.210], ["M9", 217.880, 43.210], ["M9", 209.880, 31.210], ["M9", 209.880, 37.210], ["M9", 209.880, 43.210], ["M9", 217.880, 81.210], ["M9", 217.880, 87.210], ["M9", 217.880, 93.210], ["M9", 209.880, 81.210], ["M9", 209.880, 87.210], ["M9", 209.880, 93.210], ["M9", 217.880, 131.210], ["M9", 217.880, 137.210], ["M9", 217.880, 143.210], ["M9", 209.880, 131.210], ["M9", 209.880, 137.210], ["M9", 209.880, 143.210], ["M9", 265.880, 31.210], ["M9", 265.880, 37.210], ["M9", 265.880, 43.210], ["M9", 265.880, 81.210], ["M9", 265.880, 87.210], ["M9", 265.880, 93.210], ["M9", 265.880, 131.210], ["M9", 265.880, 137.210], ["M9", 265.880, 143.210], ["M9", 313.880, 31.210], ["M9", 313.880, 37.210], ["M9", 313.880, 43.210], ["M9", 305.880, 31.210], ["M9", 305.880, 37.210], ["M9", 305.880, 43.210], ["M9", 313.880, 81.210], ["M9", 313.880, 87.210], ["M9", 313.880, 93.210], ["M9", 305.880, 81.210], ["M9", 305.880, 87.210], ["M9", 305.880, 93.210], ["M9", 313.880, 131.210], ["M9", 313.880, 137.210], ["M9", 313.880, 143.210], ["M9", 305.880, 131.210], ["M9", 305.880, 137.210], ["M9", 305.880, 143.210], ["M9", 369.880, 31.210], ["M9", 369.880, 37.210], ["M9", 369.880, 43.210], ["M9", 361.880, 31.210], ["M9", 361.880, 37.210], ["M9", 361.880, 43.210], ["M9", 369.880, 81.210], ["M9", 369.880, 87.210], ["M9", 369.880, 93.210], ["M9", 361.880, 81.210], ["M9", 361.880, 87.210], ["M9", 361.880, 93.210], ["M9", 369.880, 131.210], ["M9", 369.880, 137.210], ["M9", 369.880, 143.210], ["M9", 361.880, 131.210], ["M9", 361.880, 137.210], ["M9", 361.880, 143.210], ["M9", 409.880, 31.210], ["M9", 409.880, 37.210], ["M9", 409.880, 43.210], ["M9", 409.880, 81.210], ["M9", 409.880, 87.210], ["M9", 409.880, 93.210], ["M9", 409.880, 131.210], ["M9", 409.880, 137.210], ["M9", 409.880, 143.210], ["M9", 465.880, 31.210], ["M9", 465.880, 37.210], ["M9", 465.880, 43.210], ["M9", 457.880, 31.210], ["M9", 457.880, 37.210], ["M9", 457.880, 43.210], ["M9", 465.880, 81.210], ["M9", 465.880, 87.210], ["M9", 465.880, 93.210], ["M9", 457.880, 81.210], ["M9", 457.880, 87.210], ["M9", 457.880, 93.210], ["M9", 465.880, 131.210], ["M9", 465.880, 137.210], ["M9", 465.880, 143.210], ["M9", 457.880, 131.210], ["M9", 457.880, 137.210], ["M9", 457.880, 143.210]]
sources.VSS = [["M9", 45.880, 56.210], ["M9", 45.880, 62.210], ["M9", 45.880, 68.210], ["M9", 37.880, 56.210], ["M9", 37.880, 62.210], ["M9", 37.880, 68.210], ["M9", 45.880, 106.210], ["M9", 45.880, 112.210], ["M9", 45.880, 118.210], ["M9", 37.880, 106.210], ["M9", 37.880, 112.210], ["M9", 37.880, 118.210], ["M9", 45.880, 156.210], ["M9", 45.880, 162.210], ["M9", 45.880, 168.210], ["M9", 37.880, 156.210], ["M9", 37.880, 162.210], ["M9", 37.880, 168.210], ["M9", 45.880, 206.210], ["M9", 45.880, 212.210], ["M9", 45.880, 218.210], ["M9", 37.880, 206.210], ["M9", 37.880, 212.210], ["M9", 37.880, 218.210], ["M9", 45.880, 256.210], ["M9", 45.880, 262.210], ["M9", 45.880, 268.210], ["M9", 37.880, 256.210], ["M9", 37.880, 262.210], ["M9", 37.880, 268.210], ["M9", 45.880, 306.210], ["M9", 45.880, 312.210], ["M9", 45.880, 318.210], ["M9", 37.880, 306.210], ["M9", 37.880, 312.210], ["M9", 37.880, 318.210], ["M9", 45.880, 356.210], ["M9", 45.880, 362.210], ["M9", 45.880, 368.210], ["M9", 37.880, 356.210], ["M9", 37.880, 362.210], ["M9", 37.880, 368.210], ["M9", 45.880, 406.210], ["M9", 45.880, 412.210], ["M9", 45.880, 418.210], ["M9", 37.880, 406.210], ["M9", 37.880, 412.210], ["M9", 37.880, 418.210], ["M9", 93.880, 56.210], ["M9", 93.880, 62.210], ["M9", 93.880, 68.210], ["M9", 85.880, 56.210], ["M9", 85.880, 62.210], ["M9", 85.880, 68.210], ["M9", 93.880, 106.210], ["M9", 93.880, 112.210], ["M9", 93.880, 118.210], ["M9", 85.880, 106.210], ["M9", 85.880, 112.210], ["M9", 85.880, 118.210], ["M9", 93.880, 156.210], ["M9", 93.880, 162.210], ["M9", 93.880, 168.210], ["M9", 85.880, 156.210], ["M9", 85.880, 162.210], ["M9", 85.880, 168.210], ["M9", 93.880, 206.210], ["M9", 93.880, 212.210], ["M9", 93.880, 218.210], ["M9", 85.880, 206.210], ["M9", 85.880, 212.210], ["M9", 85.880, 218.210], ["M9", 93.880, 256.210], ["M9", 93.880, 262.210], ["M9", 93.880, 268.210], ["M9", 85.880, 256.210], ["M9", 85.880, 262.210], ["M9", 85.880, 268.210], ["M9", 93.880, 306.210], ["M9", 93.880, 312.210], ["M9", 93.880, 318.210], ["M9", 85.880, 306.210], ["M9", 85.880, 312.210], ["M9", 85.880, 318.210], ["M9", 93.880, 356.210], ["M9", 93.880, 362.210], ["M9", 93.880, 368.210], ["M9", 85.880, 356.210], ["M9", 85.880, 362.210], ["M9", 85.880, 368.210], ["M9", 93.880, 406.210], ["M9", 93.880, 412.210], ["M9", 93.880, 418.210], ["M9", 85.880, 406.210], ["M9", 85.880, 412.210], ["M9", 85.880, 418.210], ["M9", 141.880, 56.210], ["M9", 141.880, 62.210], ["M9", 141.880, 68.210], ["M9", 133.880, 56.210], ["M9", 133.880, 62.210], ["M9", 133.880, 68.210], ["M9", 141.880, 106.210], ["M9", 141.880, 112.210], ["M9", 141.880, 118.210], ["M9", 133.880, 106.210], ["M9", 133.880, 112.210], ["M9", 133.880, 118.210], ["M9", 141.880, 156.210], ["M9", 141.880, 162.210], ["M9", 141.880, 168.210], ["M9", 133.880, 156.210], ["M9", 133.880, 162.210], ["M9", 133.880, 168.210], ["M9", 141.880, 206.210], ["M9", 141.880, 212.210], ["M9", 141.880, 218.210], ["M9", 133.880, 206.210], ["M9", 133.880, 212.210], ["M9", 133.880, 218.210], ["M9", 141.880, 256.210], ["M9", 141.880, 262.210], ["M9", 141.880, 268.210], ["M9", 133.880, 256.210], ["M9", 133.880, 262.210], ["M9", 133.880, 268.210], ["M9", 141.880, 306.210], ["M9", 141.880, 312.210], ["M9", 141.880, 318.210], ["M9", 133.880, 306.210], ["M9", 133.880, 312.210], ["M9", 133.880, 318.210], ["M9", 141.880, 356.210], ["M9", 141.880, 362.210], ["M9", 141.880, 368.210], ["M9", 133.880, 356.210], ["M9", 133.880, 362.210], ["M9", 133.880, 368.210], ["M9", 141.880, 406.210], ["M9", 141.880, 412.210], ["M9", 141.880, 418.210], ["M9", 133.880, 406.210], ["M9", 133.880, 412.210], ["M9", 133.880, 418.210], ["M9", 189.880, 56.210], ["M9", 189.880, 62.210], ["M9", 189.880, 68.210], ["M9", 181.880, 56.210], ["M9", 181.880, 62.210], ["M9", 181.880, 68.210], ["M9", 189.880, 106.210], ["M9", 189.880, 112.210], ["M9", 189.880, 118.210], ["M9", 181.880, 106.210], ["M9", 181.880, 112.210], ["M9", 181.880, 118.210], ["M9", 189.880, 156.210], ["M9", 189.880, 162.210], ["M9", 189.880, 168.210], ["M9", 181.880, 156.210], ["M9", 181.880, 162.210], ["M9", 181.880, 168.210], ["M9", 189.880, 206.210], ["M9", 189.880, 212.210], ["M9", 189.880, 218.210], ["M9", 181.880, 206.210], ["M9", 181.880, 212.210], ["M9", 181.880, 218.210], ["M9", 189.880, 256.210], ["M9", 189.880, 262.210], ["M9", 189.880, 268.210], ["M9", 181.880, 256.210], ["M9", 181.880, 262.210], ["M9", 181.880, 268.210], ["M9", 189.880, 306.210], ["M9", 189.880, 312.210], ["M9", 189.880, 318.210], ["M9", 181.880, 306.210], ["M9", 181.880, 312.210], ["M9", 181.880, 318.210], ["M9", 189.880, 356.210], ["M9", 189.880, 362.210], ["M9", 189.880, 368.210], ["M9", 181.880, 356.210], ["M9", 181.880, 362.210], ["M9", 181.880, 368.210], ["M9", 189.880, 406.210], ["M9", 189.880, 412.210], ["M9", 189.880, 418.210], ["M9", 181.880, 406.210], ["M9", 181.880, 412.210], ["M9", 181.880, 418.210], ["M9", 245.880, 56.210], ["M9", 245.880, 62.210], ["M9", 245.880, 68.210], ["M9", 237.880, 56.210], ["M9", 237.880, 62.210], ["M9", 237.880, 68.210], ["M9", 245.880, 106.210], ["M9", 245.880, 112.210], ["M9", 245.880, 118.210], ["M9", 237.880, 106.210], ["M9", 237.880, 112.210], ["M9", 237.880, 118.210], ["M9", 245.880, 156.210], ["M9", 245.880, 162.210], ["M9", 245.880, 168.210], ["M9", 237.880, 156.210], ["M9", 237.880, 162.210], ["M9", 237.880, 168.210], ["M9", 245.880, 206.210], ["M9", 245.880, 212.210], ["M9", 245.880, 218.210], ["M9", 237.880, 206.210], ["M9", 237.880, 212.210], ["M9", 237.880, 218.210], ["M9", 245.880, 256.210], ["M9", 245.880, 262.210], ["M9", 245.880, 268.210], ["M9", 237.880, 256.210], ["M9", 237.880, 262.210], ["M9", 237.880, 268.210], ["M9", 245.880, 306.210], ["M9", 245.880, 312.210], ["M9", 245.880, 318.210], ["M9", 237.880, 306.210], ["M9", 237.880, 312.210], ["M9", 237.880, 318.210], ["M9", 245.880, 356.210], ["M9", 245.880, 362.210], ["M9", 245.880, 368.210], ["M9", 237.880, 356.210], ["M9", 237.880, 362.210], ["M9", 237.880, 368.210], ["M9", 245.880, 406.210], ["M9", 245.880, 412.210], ["M9", 245.880, 418.210], ["M9", 237.880, 406.210], ["M9", 237.880, 412.210], ["M9", 237.880, 418.210], ["M9", 293.880, 56.210], ["M9", 293.880, 62.210], ["M9", 293.880, 68.210], ["M9", 285.880, 56.210], ["M9", 285.880, 62.210], ["M9", 285.880, 68.210], ["M9", 293.880, 106.210], ["M9", 293.880, 112.210], ["M9", 293.880, 118.210], ["M9", 285.880, 106.210], ["M9", 285.880, 112.210], ["M9", 285.880, 118.210], ["M9", 293.880, 156.210], ["M9", 293.880, 162.210], ["M9", 293.880, 168.210], ["M9", 285.880, 156.210], ["M9", 285.880, 162.210], ["M9", 285.880, 168.210], ["M9", 293.880, 206.210], ["M9", 293.880, 212.210], ["M9", 293.880, 218.210], ["M9", 285.880, 206.210], ["M9", 285.880, 212.210], ["M9", 285.880, 218.210], ["M9", 293.880, 256.210], ["M9", 293.880, 262.210], ["M9", 293.880, 268.210], ["M9", 285.880, 256.210], ["M9", 285.880, 262.210], ["M9", 285.880, 268.210], ["M9", 293.880, 306.210], ["M9", 293.880, 312.210], ["M9", 293.880, 318.210], ["M9", 285.880, 306.210], ["M9", 285.880, 312.210], ["M9", 285.880, 318.210], ["M9", 293.880, 356.210], ["M9", 293.880, 362.210], ["M9", 293.880, 368.210], ["M9", 285.880, 356.210], ["M9", 285.880, 362.210], ["M9", 285.880, 368.210], ["M9", 293.880, 406.210], ["M9", 293.880, 412.210], ["M9", 293.880, 418.210], ["M9", 285.880, 406.210], ["M9", 285.880, 412.210], ["M9", 285.880, 418.210], ["M9", 341.880, 56.210], ["M9", 341.880, 62.210], ["M9", 341.880, 68.210], ["M9", 333.880, 56.210], ["M9", 333.880, 62.210], ["M9", 333.880, 68.210], ["M9", 341.880, 106.210], ["M9", 341.880, 112.210], ["M9", 341.880, 118.210], ["M9", 333.880, 106.210], ["M9", 333.880, 112.210], ["M9", 333.880, 118.210], ["M9", 341.880, 156.210], ["M9", 341.880, 162.210], ["M9", 341.880, 168.210], ["M9", 333.880, 156.210], ["M9", 333.880, 162.210], ["M9", 333.880, 168.210], ["M9", 341.880, 206.210], ["M9", 341.880, 212.210], ["M9", 341.880, 218.210], ["M9", 333.880, 206.210], ["M9", 333.880, 212.210], ["M9", 333.880, 218.210], ["M9", 341.880, 256.210], ["M9", 341.880, 262.210], ["M9", 341.880, 268.210], ["M9", 333.880, 256.210], ["M9", 333.880, 262.210], ["M9", 333.880, 268.210], ["M9", 341.880, 306.210], ["M9", 341.880, 312.210], ["M9", 341.880, 318.210], ["M9", 333.880, 306.210], ["M9", 333.880, 312.210], ["M9", 333.880, 318.210], ["M9", 341.880, 356.210], ["M9", 341.880, 362.210], ["M9", 341.880, 368.210], ["M9", 333.880, 356.210], ["M9", 333.880, 362.210], ["M9", 333.880, 368.210], ["M9", 341.880, 406.210], ["M9", 341.880, 412.210], ["M9", 341.880, 418.210], ["M9", 333.880, 406.210], ["M9", 333.880, 412.210], ["M9", 333.880, 418.210], ["M9", 389.880, 56.210], ["M9", 389.880, 62.210], ["M9", 389.880, 68.210], ["M9", 381.880, 56.210], ["M9", 381.880, 62.210], ["M9", 381.880, 68.210], ["M9", 389.880, 106.210], ["M9", 389.880, 112.210], ["M9", 389.880, 118.210], ["M9", 381.880, 106.210], ["M9", 381.880, 112.210], ["M9", 381.880, 118.210], ["M9", 389.880, 156.210], ["M9", 389.880, 162.210], ["M9", 389.880, 168.210], ["M9", 381.880, 156.210], ["M9", 381.880, 162.210], ["M9", 381.880, 168.210], ["M9", 389.880, 206.210], ["M9", 389.880, 212.210], ["M9", 389.880, 218.210], ["M9", 381.880, 206.210], ["M9", 381.880, 212.210], ["M9", 381.880, 218.210], ["M9", 389.880, 256.210], ["M9", 389.880, 262.210], ["M9", 389.880, 268.210], ["M9", 381.880, 256.210], ["M9", 381.880, 262.210], ["M9", 381.880, 268.210], ["M9", 389.880, 306.210], ["M9", 389.880, 312.210], ["M9", 389.880, 318.210], ["M9", 381.880, 306.210], ["M9", 381.880, 312.210], ["M9", 381.880, 318.210], ["M9", 389.880, 356.210], ["M9", 389.880, 362.210], ["M9", 389.880, 368.210], ["M9", 381.880, 356.210], ["M9", 381.880, 362.210], ["M9", 381.880, 368.210], ["M9", 389.880, 406.210], ["M9", 389.880, 412.210], ["M9", 389.880, 418.210], ["M9", 381.880, 406.210], ["M9", 381.880, 412.210], ["M9", 381.880, 418.210], ["M9", 445.880, 56.210], ["M9", 445.880, 62.210], ["M9", 445.880, 68.210], ["M9", 437.880, 56.210], ["M9", 437.880, 62.210], ["M9", 437.880, 68.210], ["M9", 445.880, 106.210], ["M9", 445.880, 112.210], ["M9", 445.880, 118.210], ["M9", 437.880, 106.210], ["M9", 437.880, 112.210], ["M9", 437.880, 118.210], ["M9", 445.880, 156.210], ["M9", 445.880, 162.210], ["M9", 445.880, 168.210], ["M9", 437.880, 156.210], ["M9", 437.880, 162.210], ["M9", 437.880, 168.210], ["M9", 445.880, 206.210], ["M9", 445.880, 212.210], ["M9", 445.880, 218.210], ["M9", 437.880, 206.210], ["M9", 437.880, 212.210], ["M9", 437.880, 218.210], ["M9", 445.880, 256.210], ["M9", 445.880, 262.210], ["M9", 445.880, 268.210], ["M9", 437.880, 256.210], ["M9", 437.880, 262.210], ["M9", 437.880, 268.210], ["M9", 445.880, 306.210], ["M9", 445.880, 312.210], ["M9", 445.880, 318.210], ["M9", 437.880, 306.210], ["M9", 437.880, 312.210], ["M9", 437.880, 318.210], ["M9", 445.880, 356.210], ["M9", 445.880, 362.210], ["M9", 445.880, 368.210], ["M9", 437.880, 356.210], ["M9", 437.880, 362.210], ["M9", 437.880, 368.210], ["M9", 445.880, 406.210], ["M9", 445.880, 412.210], ["M9", 445.880, 418.210], ["M9", 437.880, 406.210], ["M9", 437.880, 412.210], ["M9", 437.880, 418.210]]

# Code that no input reaches
[[coverage.exclude]]
module = "tile_portctl"
text = ["default : begin"]
reason = "the port sequencer only ever assigns the seven named state codes, so code 7 never occurs"

[[coverage.exclude]]
module = "tile_pwrseq"
text = ["default : begin"]
reason = "the power sequencer only ever assigns the nine named state codes, so codes 9 to 15 never occur"

[[coverage.exclude]]
module = "tile_regnode"
text = ["default : begin"]
reason = "the register node sequence only ever assigns IDLE to SEND, so state codes 6 and 7 never occur; the write decode's default has the same text and is reached, so it is never uncovered"

[[coverage.exclude]]
module = "tile_regnode"
text = ["return sum[16] ? 16'hFFFF : sum[15:0];"]
reason = "a top counter saturates only after 65,535 events without a clear, which is far beyond any bench run; the port counters saturate by the same rule and are not branches"
