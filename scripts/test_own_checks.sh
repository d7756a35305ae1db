#!/bin/bash
# Flat timing, the IR maps, the scan input check, the DRC stand-in and the RTL read must each fail on a bad input; a good one of the same kind
# must pass first.
set -u
out=${1:-build/test_own_checks}
cases=tests/cases
failed=0
mkdir -p "$out"

expect() {
  local what=$1 wanted=$2 log=$3 rc=$4
  shift 4
  if [ "$wanted" = pass ]; then
    if [ "$rc" -ne 0 ]; then
      echo "FAIL  $what failed a good input, see $log"
      failed=1
    else
      echo "ok    $what passes a good input"
    fi
    return
  fi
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

# FLAT TIMING
# A top with two instances of a small partition, one slow session each
flat_case() {
  local name=$1 top_netlist=$2 part_spef=$3 runs=$out/flat_timing/$1
  mkdir -p "$runs/tiny_top/layout" "$runs/tiny_top/parasitics" "$runs/tiny_part/layout" "$runs/tiny_part/parasitics"
  cp "$cases/flat_timing/$top_netlist" "$runs/tiny_top/layout/final.v"
  cp "$cases/flat_timing/tiny_top.spef" "$runs/tiny_top/parasitics/SS.spef"
  cp "$cases/flat_timing/tiny_part.v" "$runs/tiny_part/layout/final.v"
  if [ -n "$part_spef" ]; then
    cp "$cases/flat_timing/$part_spef" "$runs/tiny_part/parasitics/SS.spef"
  else
    : > "$runs/tiny_part/parasitics/SS.spef"
  fi
  scripts/flat_timing.sh --modes func --corners slow --instances "u_leaf0 u_leaf1" \
    --constraints "$cases/flat_timing/constraints" --work "$runs/work" "$runs/tiny_top" "$runs/tiny_part" \
    > "$out/flat_timing/$name.log" 2>&1
}

flat_case good tiny_top.v tiny_part.spef
expect "flat_timing" pass "$out/flat_timing/good.log" $?
flat_case truncated tiny_top.v tiny_part_truncated.spef
expect "flat_timing with a truncated SPEF" fail "$out/flat_timing/truncated.log" $? "flat_timing: FAIL" "syntax error"
flat_case short tiny_top.v tiny_part_short.spef
expect "flat_timing with nets missing from the SPEF" fail "$out/flat_timing/short.log" $? \
  "flat_timing: FAIL" "2 loaded nets unannotated"
flat_case empty tiny_top.v ""
expect "flat_timing with an empty SPEF" fail "$out/flat_timing/empty.log" $? "flat_timing: FAIL" "missing or empty"
flat_case missing tiny_top_missing_instance.v tiny_part.spef
expect "flat_timing without an instance" fail "$out/flat_timing/missing.log" $? \
  "flat_timing: FAIL" "instance u_leaf1 is not in the netlist"
flat_case unknown tiny_top_unknown_module.v tiny_part.spef
expect "flat_timing with an unknown module" fail "$out/flat_timing/unknown.log" $? \
  "flat_timing: FAIL" "1 instances without a model, first u_leaf1 (tiny_prt)"

# IR MAPS
mkdir -p "$out/ir_map"
results=()
for name in good unparsed empty; do
  python3 scripts/ir_map.py --out "$out/ir_map" "$cases/ir_map/$name" VDD > "$out/ir_map/$name.log" 2>&1
  results+=($?)
done
expect "ir_map" pass "$out/ir_map/good.log" ${results[0]}
grep -q "worst drop 2.07 mV" "$out/ir_map/good.log" || { echo "FAIL  ir_map gave a wrong worst drop"; failed=1; }
expect "ir_map with an unparsed row" fail "$out/ir_map/unparsed.log" ${results[1]} "1 rows unparsed, first at line 58"
expect "ir_map with an empty file" fail "$out/ir_map/empty.log" ${results[2]} "is missing or empty"

# SCAN INPUTS
# Each bad netlist is the good one with a single edit.
mkdir -p "$out/scan_inputs"
scan_case() {
  local name=$1 port=$2 top=$3
  python3 scripts/check_scan_inputs.py --module tiny_port --chains 2 --top-module tiny_top ${top:+--top "$top"} \
    "$port" > "$out/scan_inputs/$name.log" 2>&1
}
scan_mutant() {
  local name=$1 file=$2 edit=$3
  local good=$cases/scan_inputs/$file.v bad=$out/scan_inputs/$name.v
  sed "$edit" "$good" > "$bad"
  cmp -s "$good" "$bad" && { echo "FAIL  the edit for $name changed nothing"; failed=1; }
}
port=$cases/scan_inputs/tiny_port.v
top=$cases/scan_inputs/tiny_top.v

scan_case good "$port" "$top"
expect "check_scan_inputs" pass "$out/scan_inputs/good.log" $?
grep -qF "u_leaf1/scan_in[1]      from u_leaf0/scan_out[1], clamp clamp1/B" "$out/scan_inputs/good.log" ||
  { echo "FAIL  check_scan_inputs did not follow the clamp"; failed=1; }

scan_mutant nand tiny_port 's/\.B(ram_out\[0\])/.B(si0)/'
scan_case nand "$out/scan_inputs/nand.v" ""
expect "check_scan_inputs with a scan input into a NAND" fail "$out/scan_inputs/nand.log" $? \
  "check_scan_inputs: FAIL" "scan_in[0] reaches merge/B (NAND2xp33_ASAP7_75t_R)"
scan_mutant data tiny_port 's/\.D(d_in)/.D(si0)/'
scan_case data "$out/scan_inputs/data.v" ""
expect "check_scan_inputs with a scan input into a D pin" fail "$out/scan_inputs/data.log" $? \
  "scan_in[0] reaches first0/D (SDFHx1_ASAP7_75t_R)"
scan_mutant macro tiny_port 's/address\[0\]})/si1})/'
scan_case macro "$out/scan_inputs/macro.v" ""
expect "check_scan_inputs with a scan input into a macro" fail "$out/scan_inputs/macro.log" $? \
  "scan_in[1] reaches ram/addr_in[0] (fakeram_4x2)"
scan_mutant tied tiny_port "s/\.SE(se1)/.SE(1'b0)/"
scan_case tied "$out/scan_inputs/tied.v" ""
expect "check_scan_inputs with a tied scan enable" fail "$out/scan_inputs/tied.log" $? \
  "scan_in[1] reaches first1 (SDFHx1_ASAP7_75t_R), whose SE is tied to 1'b0"
scan_mutant inverted tiny_port 's/BUFx2_ASAP7_75t_R enbuf0/INVx1_ASAP7_75t_R enbuf0/'
scan_case inverted "$out/scan_inputs/inverted.v" ""
expect "check_scan_inputs with an inverted scan enable" fail "$out/scan_inputs/inverted.log" $? \
  "first0 (SDFHx1_ASAP7_75t_R), whose SE is driven by enbuf0 (INVx1_ASAP7_75t_R)"
scan_mutant unused tiny_port 's/\.A(scan_in\[1\])/.A(d)/'
scan_case unused "$out/scan_inputs/unused.v" ""
expect "check_scan_inputs with an unused scan input" fail "$out/scan_inputs/unused.log" $? \
  "scan_in[1] reaches no scan flop"
head -n 25 "$port" > "$out/scan_inputs/truncated.v"
scan_case truncated "$out/scan_inputs/truncated.v" ""
expect "check_scan_inputs with a truncated netlist" fail "$out/scan_inputs/truncated.log" $? \
  "check_scan_inputs: FAIL: cannot parse" "unexpected end"
scan_case missing "$out/scan_inputs/absent.v" ""
expect "check_scan_inputs without a netlist" fail "$out/scan_inputs/missing.log" $? "cannot read"

scan_mutant gate tiny_top 's/OA21x2_ASAP7_75t_R clamp1 (.A1(open), .A2(scan_en)/XOR2xp5_ASAP7_75t_R clamp1 (.A(open)/'
scan_case gate "$port" "$out/scan_inputs/gate.v"
expect "check_scan_inputs with a gate before a scan input" fail "$out/scan_inputs/gate.log" $? \
  "u_leaf1/scan_in[1] is driven by clamp1/Y (XOR2xp5_ASAP7_75t_R)"
scan_mutant ored tiny_top 's/(.A1(open), .A2(scan_en), .B(raw_out\[1\])/(.A1(raw_out[1]), .A2(scan_en), .B(open)/'
scan_case ored "$port" "$out/scan_inputs/ored.v"
expect "check_scan_inputs with scan data through an OR" fail "$out/scan_inputs/ored.log" $? \
  "with scan data on A1, which is not alone in an AND term"
scan_mutant enable tiny_top 's/u_leaf1 (.clk(clk), .scan_en(scan_en)/u_leaf1 (.clk(clk), .scan_en(middle)/'
scan_case enable "$port" "$out/scan_inputs/enable.v"
expect "check_scan_inputs with a partition's scan enable from logic" fail "$out/scan_inputs/enable.log" $? \
  "u_leaf1/scan_en is driven by u_leaf0/q"
scan_case top_missing "$port" "$out/scan_inputs/absent_top.v"
expect "check_scan_inputs without the top's netlist" fail "$out/scan_inputs/top_missing.log" $? "cannot read"

# DRC OVER THE PARTITIONS' SRAMS
# A top with a partition upright and one mirrored, each holding one SRAM; the good run's second marker lies over
# the mirrored copy's SRAM only when the mirror is taken into account.
blackbox_case() {
  local name=$1 run=${2:-$1} lef=${3:-ram.lef} cases_dir=$cases/drc_blackbox
  mkdir -p "$out/drc_blackbox"
  python3 scripts/check_drc_blackbox.py --run "$cases_dir/run_$run" --top-def "$cases_dir/top.def" \
    --part-def "$cases_dir/part.def" --part-master tiny_part --part-lef "$cases_dir/part.lef" \
    --lef "$cases_dir/$lef" > "$out/drc_blackbox/$name.log" 2>&1
}
blackbox_case good
expect "check_drc_blackbox" pass "$out/drc_blackbox/good.log" $?
blackbox_case outside
expect "check_drc_blackbox with a marker beside the SRAM" fail "$out/drc_blackbox/outside.log" $? \
  "1 markers of the failed rules lie outside the partitions' SRAMs"
blackbox_case none
expect "check_drc_blackbox on a run whose drc fails no rule" fail "$out/drc_blackbox/none.log" $? \
  "fails no deck rule"
blackbox_case garbled
expect "check_drc_blackbox with a garbled marker line" fail "$out/drc_blackbox/garbled.log" $? \
  "is not 'rule x1 y1 x2 y2'"
blackbox_case absent
expect "check_drc_blackbox without a run" fail "$out/drc_blackbox/absent.log" $? "cannot read the run's report.json"
blackbox_case rule
expect "check_drc_blackbox with another rule over an SRAM" fail "$out/drc_blackbox/rule.log" $? \
  "the run fails M4.S.1, which the stand-in does not cover"
blackbox_case offpin
expect "check_drc_blackbox with markers over an SRAM off its supply pins" fail "$out/drc_blackbox/offpin.log" $? \
  "2 markers of the failed rules lie over the partitions' SRAMs off their M4 supply pins"
# An SRAM whose LEF draws a signal pin 24 nm from a supply pin's end in its track: an M4.S.2 marker on it passes,
# the same marker with the LEF that lacks that pin fails, and an M4.W.3 marker on it fails.
blackbox_case close close ram_close.lef
expect "check_drc_blackbox with a spacing marker on a signal pin that the LEF draws close to a supply pin" pass \
  "$out/drc_blackbox/close.log" $?
blackbox_case close_without close ram.lef
expect "check_drc_blackbox with that spacing marker where the LEF has no such pin" fail \
  "$out/drc_blackbox/close_without.log" $? "1 markers of the failed rules lie over the partitions' SRAMs off their M4"
blackbox_case close_width close_width ram_close.lef
expect "check_drc_blackbox with a width marker on that signal pin" fail "$out/drc_blackbox/close_width.log" $? \
  "1 markers of the failed rules lie over the partitions' SRAMs off their M4"
blackbox_case nosupply good ram_nosupply.lef
expect "check_drc_blackbox with an SRAM LEF without M4 supply pins" fail "$out/drc_blackbox/nosupply.log" $? \
  "no M4 shape of a POWER or GROUND pin of tiny_ram"

# RTL READ
# The project's RTL passes; a copy with the replay flags declared after the retry timer that reads them fails.
scripts/check_rtl_read.sh rtl "$out/rtl_read/good" > "$out/rtl_read_good.log" 2>&1
expect "check_rtl_read on the project's RTL" pass "$out/rtl_read_good.log" $?
rm -rf "$out/rtl_read/bad_rtl"
mkdir -p "$out/rtl_read"
cp -r rtl "$out/rtl_read/bad_rtl"
python3 - "$out/rtl_read/bad_rtl/port/port_replay.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
declarations = "  logic        replay_running;\n  logic        running_next;\n"
marker = "  // REPLAY POINTER\n"
if text.count(declarations) != 1 or text.count(marker) != 1:
    sys.exit("test_own_checks: the replay flags' declarations or the pointer section not found once")
text = text.replace(declarations, "").replace(marker, marker + declarations)
open(path, "w").write(text)
PY
if [ $? -ne 0 ]; then
  echo "FAIL  the bad RTL for check_rtl_read could not be made"
  failed=1
else
  scripts/check_rtl_read.sh "$out/rtl_read/bad_rtl" "$out/rtl_read/bad" > "$out/rtl_read_bad.log" 2>&1
  expect "check_rtl_read on RTL that reads a name before its declaration" fail "$out/rtl_read_bad.log" $? \
    "identifier 'replay_running' used before its declaration"
fi

exit $failed
