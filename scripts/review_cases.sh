#!/bin/bash
# Builds the review bench with Verilator and runs each case; a case passes only on its own REVIEW PASS line.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/review
time_limit=${REVIEW_TIMEOUT:-300}
cases=()

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) echo "usage: review_cases.sh [--rtl DIR] [--out DIR] [CASE...]"; exit 2 ;;
    *) cases+=("$1"); shift ;;
  esac
done
[ ${#cases[@]} -eq 0 ] && cases=(s1 s1_second_vc s1_open_cell s1_open_uplink s1_open_fabric s2 s4 s5 s6)

fail() {
  echo "review: FAIL, $*"
  exit 1
}

case $(realpath -m "$out")/ in
  "$(realpath -m "$root/build/review")"/*) ;;
  *) fail "the output folder $out is not under build/review" ;;
esac
for name in "${cases[@]}"; do
  [[ $name =~ ^[a-z0-9_]+$ ]] || fail "bad case name '$name'"
done

# SOURCES
command -v verilator > /dev/null || fail "verilator not found"
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=("$rtl/common/swt_pkg.sv")
for file in "$rtl"/common/*.sv; do
  [ "$file" = "$rtl/common/swt_pkg.sv" ] || sources+=("$file")
done
sources+=("$rtl"/macro/*.sv "$rtl"/port/*.sv "$rtl"/tile/*.sv "$cell_model"
  "$root/model/swt_ref_model.sv" "$root/tb/swt_link_partner_pkg.sv" "$root/tb/swt_uplink_pkg.sv"
  "$root/tb/swt_vddp_regulator.sv" "$root/tb/swt_tile_review_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done

# BUILD
# The bench is built again only when a source is newer than it.
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out/cases"
mkdir -p "$out/cases" || fail "cannot make $out/cases"
binary=$out/obj/review_tb
if [ -x "$binary" ] && [ -z "$(find "${sources[@]}" -newer "$binary" -print -quit)" ] && \
   [ "$(cat "$out/sources.txt" 2>/dev/null)" = "${sources[*]}" ]; then
  echo "review: bench up to date"
else
  rm -rf "$out/obj" "$out/build.log" "$out/sources.txt"
  OBJCACHE= timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module swt_tile_review_tb -Mdir "$out/obj" -o review_tb "${sources[@]}" > "$out/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "the build took over 1200 s"
  [ $status -eq 0 ] && [ -x "$binary" ] || { grep -m 20 -i error "$out/build.log"; fail "the bench did not build, see $out/build.log"; }
  echo "${sources[*]}" > "$out/sources.txt"
fi

# CASES
failed=0
for name in "${cases[@]}"; do
  log=$out/cases/$name.log
  start=$(date +%s)
  timeout "$time_limit" "$binary" "+case=$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E "^REVIEW (PASS|FAIL) $name(:|\$)" "$log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "FAIL  $name ($seconds s): timed out after $time_limit s"
    failed=1
  elif [ -z "$verdict" ]; then
    echo "FAIL  $name ($seconds s): no verdict line, status $status, see $log"
    failed=1
  elif [ "${verdict#REVIEW PASS}" != "$verdict" ] && [ $status -eq 0 ]; then
    echo "PASS  $name ($seconds s)"
  else
    echo "FAIL  $name ($seconds s): ${verdict#REVIEW FAIL $name: }"
    failed=1
  fi
done
exit $failed
