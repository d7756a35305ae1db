#!/bin/bash
# Each simulation check must fail on a bad input; this plants one in a copy and wants the failure it names.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: test_sim_checks.sh PORT_NETLIST [TILE_NETLIST]"
  exit 2
fi
netlist=$1
tile_netlist=${2:-$root/build/sc/tile/swt_tile.v}
out=$root/build/sc/test_checks
failed=0
mkdir -p "$out"

expect_failure() {
  local what=$1 log=$2 rc=$3
  shift 3
  if [ "$rc" -eq 0 ]; then
    echo "FAIL  $what passed a bad input"
    failed=1
    return
  fi
  for text in "$@"; do
    if ! grep -qF -- "$text" "$log"; then
      echo "FAIL  $what did not report: $text"
      failed=1
      return
    fi
  done
  echo "ok    $what fails on a bad input ($*)"
}

# Replace the connection of the given pin on its n-th appearance in the netlist
plant() {
  python3 - "$netlist" "$1" "$2" "$3" <<'PYTHON'
import re
import sys
source, pin, index, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
text = open(source).read()
match = list(re.finditer(r"\." + pin + r"\(([^()]*)\)", text))[index]
open(target, "w").write(text[:match.start()] + f".{pin}(1'b0)" + text[match.end():])
PYTHON
}

# CONTROL FLOP WITHOUT RESET
rm -rf "$out/rtl"
cp -r "$root/rtl" "$out/rtl"
sed -i 's/^\( *\)up_rx_ready <= 1.b0;/\1up_rx_ready <= ready_next;/' "$out/rtl/tile/tile_uplink_rx.sv"
if cmp -s "$root/rtl/tile/tile_uplink_rx.sv" "$out/rtl/tile/tile_uplink_rx.sv"; then
  echo "FAIL  the reset of up_rx_ready was not removed"
  failed=1
else
  "$root/scripts/fourstate_reset.sh" --rtl "$out/rtl" --bench reset --out "$out/fourstate" > "$out/fourstate.log" 2>&1
  expect_failure "fourstate_reset" "$out/fourstate.log" $? "up_rx_ready unknown from cycle"
fi

"$root/scripts/fourstate_reset.sh" --netlist "$out/missing.v" --out "$out/fourstate_missing" > "$out/fourstate_missing.log" 2>&1
expect_failure "fourstate_reset without a netlist" "$out/fourstate_missing.log" $? "no netlist"

# SPINE CLAMPS OPEN
rm -rf "$out/rtl_open"
cp -r "$root/rtl" "$out/rtl_open"
sed -i "s/^\( *\)assign open = !close_q || test_mode;/\1assign open = 1'b1;/" "$out/rtl_open/tile/tile_clamp.sv"
if cmp -s "$root/rtl/tile/tile_clamp.sv" "$out/rtl_open/tile/tile_clamp.sv"; then
  echo "FAIL  the spine clamps of ports 3 to 5 were not opened"
  failed=1
else
  "$root/scripts/fourstate_reset.sh" --rtl "$out/rtl_open" --bench power --out "$out/power_open" \
    > "$out/power_open.log" 2>&1
  expect_failure "fourstate power cycle with the spine clamps open" "$out/power_open.log" $? \
    "clamped_xbi_valid not held at 0 by its clamp"
fi

# CLAMPS LATE AFTER A POWER-GOOD FALL
# Twelve edges in FAULT close the clamps 16 edges after the fall instead of within eight.
rm -rf "$out/rtl_late"
cp -r "$root/rtl" "$out/rtl_late"
sed -i "s/^\( *localparam logic \[3:0\] FAULT_CYCLES *= *\)4'd4;/\14'd12;/" "$out/rtl_late/tile/tile_pwrseq.sv"
if cmp -s "$root/rtl/tile/tile_pwrseq.sv" "$out/rtl_late/tile/tile_pwrseq.sv"; then
  echo "FAIL  the clamps were not delayed after a power-good fall"
  failed=1
else
  "$root/scripts/fourstate_reset.sh" --rtl "$out/rtl_late" --bench power --out "$out/power_late" \
    > "$out/power_late.log" 2>&1
  expect_failure "fourstate power cycle with late clamps on a regulator fault" "$out/power_late.log" $? \
    "pcs3_tx_valid not held at 0 by its clamp"
fi

# CUT CHAIN
plant SI 3000 "$out/cut.v"
"$root/scripts/scan_shift.sh" swt_port "$out/cut" "$out/cut.v" > "$out/cut.log" 2>&1
expect_failure "scan_shift" "$out/cut.log" $? "cut after" "scan flops on no chain"

# FLOP THAT DOES NOT SHIFT
plant SE 5000 "$out/held.v"
"$root/scripts/scan_shift.sh" swt_port "$out/held" "$out/held.v" > "$out/held.log" 2>&1
expect_failure "scan_shift with a flop out of shift" "$out/held.log" $? "bits wrong"

"$root/scripts/scan_shift.sh" swt_port "$out/missing" "$out/missing.v" > "$out/missing.log" 2>&1
expect_failure "scan_shift without a netlist" "$out/missing.log" $? "no netlist"

# VDD_P ENABLE FROM A CHAIN FLOP
# The driver of vddp_en goes to a spare net and a buffer from a scan flop of the top drives the pin instead, so the
# chains still trace and shift and only the check of the pin can fail.
rm -f "$out/vddp_en.v"
if [ ! -f "$tile_netlist" ]; then
  echo "FAIL  no tile netlist $tile_netlist to plant vddp_en from a chain flop in (make scan-shift-tile writes it)"
  failed=1
else
  python3 - "$tile_netlist" "$out/vddp_en.v" <<'PYTHON'
import re
import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = re.search(r"^\s*module\s+swt_tile\b", text, re.M).start()
header = text.index(";", start) + 1
end = text.index("endmodule", header)
module = text[header:end]
assign = re.search(r"^\s*assign\s+vddp_en\s*=[^;]*;", module, re.M)
if assign:
    module = module[:assign.start()] + module[assign.end():]
else:
    module, count = re.subn(r"\.(Y|Q|QN|H|L)\(\s*vddp_en\s*\)", r".\1(planted_vddp_en_open)", module, count=1)
    if count != 1:
        sys.exit("no driver of vddp_en in swt_tile")
flops = [re.search(r"\.QN\(([^()]*)\)", item.group()) for item in
         re.finditer(r"^\s*SDF[HL]x\w+\s[^;]*;", module, re.M)]
flops = [item.group(1) for item in flops if item and item.group(1).strip()]
if not flops:
    sys.exit("no scan flop in swt_tile")
module = ("\n  wire planted_vddp_en_open;" + module +
          f"  BUFx2_ASAP7_75t_R planted_vddp_en (.A({flops[0]}), .Y(vddp_en));\n")
open(target, "w").write(text[:header] + module + text[end:])
PYTHON
  if [ ! -f "$out/vddp_en.v" ]; then
    echo "FAIL  vddp_en could not be planted in $tile_netlist"
    failed=1
  else
    SCAN_SIM=verilator "$root/scripts/scan_shift.sh" swt_tile "$out/vddp_en" "$out/vddp_en.v" "$netlist" \
      > "$out/vddp_en.log" 2>&1
    expect_failure "scan_shift of the tile with vddp_en from a chain flop" "$out/vddp_en.log" $? "vddp_en" \
      "at shift cycle"
  fi
fi

# SCAN OUTPUT GATE NOT ON THE ENABLE
# The AND gate at scan_out[5] takes rst_n in place of scan_en, so the trace no longer takes it as a buffer in
# shift and the chain's last flop reaches the port only through gates, beside the clamp gates that it also drives.
rm -f "$out/gate.v"
if [ -f "$tile_netlist" ]; then
  python3 - "$tile_netlist" "$out/gate.v" <<'PYTHON'
import re
import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = re.search(r"AND\w+_ASAP7_75t_\w+\s+scan_port_gate_scan_out_5_\s*\(([^;]*)\);", text)
if not gate:
    sys.exit("no gate at scan_out[5] in swt_tile")
pins, count = re.subn(r"\.B\(([^()]*)\)", ".B(rst_n)", gate.group(1))
if count != 1:
    sys.exit("the gate at scan_out[5] has no B pin")
open(target, "w").write(text[:gate.start(1)] + pins + text[gate.end(1):])
PYTHON
  if [ ! -f "$out/gate.v" ]; then
    echo "FAIL  the scan_out gate could not be planted in $tile_netlist"
    failed=1
  else
    SCAN_SIM=verilator "$root/scripts/scan_shift.sh" swt_tile "$out/gate" "$out/gate.v" "$netlist" > "$out/gate.log" 2>&1
    expect_failure "scan_shift of the tile with its scan_out gate off the enable" "$out/gate.log" $? \
      "chain 5 splits after"
  fi
fi

exit $failed
