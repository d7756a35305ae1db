#!/bin/bash
# Every RTL file must read in read_slang with no compatibility option, as a simulator and as synthesis sees it.
# Usage: scripts/check_rtl_read.sh [RTL_DIR] [OUT_DIR]
set -u
rtl=${1:-rtl}
out=${2:-build/rtl_read}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

fail() {
  echo "rtl read: FAIL, $*"
  exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
[ -f "$library" ] || fail "no Liberty $library"
files=("$rtl"/*/*.sv)
[ -f "${files[0]}" ] || fail "no RTL under $rtl"
mkdir -p "$out" || fail "cannot make $out"

# The clock gate is a library cell, so its Liberty is read as a blackbox first.
for mode in simulation synthesis; do
  defines=
  [ $mode = synthesis ] && defines="-D SYNTHESIS"
  log=$out/$mode.log
  yosys -p "read_liberty -lib $library; read_slang $defines --top swt_tile ${files[*]}" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^Build succeeded: 0 errors" "$log"; then
    grep -E ": error: |^Build " "$log" | head -20
    fail "read as $mode, status $status, see $log"
  fi
done
echo "rtl read: PASS, ${#files[@]} files read as simulation and as synthesis"
