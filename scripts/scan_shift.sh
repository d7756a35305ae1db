#!/bin/bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
time_limit=${SCAN_SHIFT_TIMEOUT:-3600}

if [ $# -lt 3 ]; then
  echo "usage: scan_shift.sh TOP OUT_DIR NETLIST..."
  exit 2
fi
top=$1
out=$2
shift 2
netlists=("$@")

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "no netlist $file"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/chains.txt "$out"/shift.vvp "$out"/shift.log "$out"/compile.log

# CHAINS IN THE NETLIST
python3 "$root/scripts/scan_chains.py" --top "$top" --table "$out/chains.txt" "${netlists[@]}" | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains do not trace, see $out/chains.log"
longest=$(sort -k2 -n "$out/chains.txt" | tail -1 | cut -d' ' -f2)
[ -n "$longest" ] || fail "no chain found"

# SHIFT
# Twice the longest chain, so that every flop carries a full load before the comparison ends.
cycles=$((2 * longest + 32))
defines=(-DSCAN_TOP="$top")
[ "$top" = swt_tile ] && defines+=(-DSCAN_TEST_MODE)
python3 "$root/scripts/asap7_cell_models.py" "$out/cells.v" > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "no cell models"; }
sources=("$out/cells.v" "${netlists[@]}" "$root"/rtl/macro/*.sv "$root/tb/scan_shift_tb.sv")

# Icarus keeps unknowns visible; Verilator, two-state, builds in minutes where Icarus would shift a tile for an hour.
case ${SCAN_SIM:-icarus} in
  icarus)
    timeout "$time_limit" iverilog -g2012 "${defines[@]}" -o "$out/shift.vvp" -s scan_shift_tb "${sources[@]}" \
      > "$out/compile.log" 2>&1
    status=$?
    run=(vvp -n "$out/shift.vvp")
    ;;
  verilator)
    command -v verilator > /dev/null || fail "verilator not found"
    rm -rf "$out/verilator"
    timeout "$time_limit" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
      --top-module scan_shift_tb -Mdir "$out/verilator" -o shift "${sources[@]}" > "$out/compile.log" 2>&1
    status=$?
    run=("$out/verilator/shift")
    ;;
  *) fail "SCAN_SIM is icarus or verilator" ;;
esac
[ $status -eq 124 ] && fail "the build took over $time_limit s"
[ $status -eq 0 ] || { grep -m 20 -E 'rror|sorry|assert' "$out/compile.log"; fail "the bench did not build, see $out/compile.log"; }

echo "scan shift: $cycles cycles"
timeout "$time_limit" "${run[@]}" +cycles=$cycles > "$out/shift.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation took over $time_limit s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $out/shift.log"

python3 "$root/scripts/scan_chains.py" --table "$out/chains.txt" --log "$out/shift.log" | tee "$out/compare.log"
chains_status=${PIPESTATUS[0]}

# PINS FIXED IN TEST MODE
if [ "$top" = swt_tile ]; then
  checked=$(grep -m 1 '^pin vddp_en checked' "$out/shift.log")
  [ -n "$checked" ] || fail "vddp_en was not checked, see $out/shift.log"
  first=$(grep -m 1 '^pin .* at shift cycle' "$out/shift.log")
  [ -z "$first" ] || fail "${first#pin }; ${checked#pin }"
fi
[ "$chains_status" -eq 0 ] || fail "see $out/compare.log"
echo "scan shift: PASS, $(wc -l < "$out/chains.txt") chains of $top"
