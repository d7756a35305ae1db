#!/bin/bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
netlists=()
port_netlist=
benches="reset power"
out=$root/build/sc/fourstate
time_limit=${FOURSTATE_TIMEOUT:-900}

usage() {
  echo "usage: fourstate_reset.sh [--rtl DIR] [--netlist TILE PORT | --port-netlist PORT] [--bench reset|power] [--out DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --netlist) shift; while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do netlists+=("$1"); shift; done ;;
    --port-netlist) port_netlist=$2; shift 2 ;;
    --bench)
      case ${2:-} in
        reset|power) benches=$2 ;;
        *) usage ;;
      esac
      shift 2 ;;
    *) usage ;;
  esac
done
[ ${#netlists[@]} -gt 0 ] && [ -n "$port_netlist" ] && usage

fail() {
  echo "fourstate: FAIL, $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.vvp "$out"/sim.log "$out"/power.log "$out"/swt_tile_rtl.v

# CELL MODELS
python3 "$root/scripts/asap7_cell_models.py" "$out/cells.v" > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "no cell models"; }

# DESIGN
# Icarus cannot read the RTL as written (packed array parameters, variable indexes into multi-dimensional packed
# arrays), so Yosys elaborates it into plain Verilog first. Its processes become multiplexers, which pass an
# unknown select on as unknown where the RTL's if statement would take the else branch. The hierarchy is kept,
# as synthesis keeps it, so that the benches find the partition instances and the clamps by name.
defines=()
if [ ${#netlists[@]} -eq 0 ]; then
  command -v yosys > /dev/null || fail "yosys not found"
  for folder in common macro port tile; do
    [ -d "$rtl/$folder" ] || fail "no RTL folder $rtl/$folder"
  done
  blackbox_port=
  if [ -n "$port_netlist" ]; then
    [ -f "$port_netlist" ] || fail "no netlist $port_netlist"
    blackbox_port="--blackboxed-module swt_port"
  fi
  sources="$rtl/common/swt_pkg.sv $(ls "$rtl"/common/*.sv | grep -v '/swt_pkg.sv$' | tr '\n' ' ')"
  sources+=" $(ls "$rtl"/port/*.sv "$rtl"/tile/*.sv | tr '\n' ' ')"
  cat > "$out/blackboxes.v" <<'VERILOG'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                        output [127:0] rd_out);
endmodule
(* blackbox *)
module fakeregfile_128x64 (input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,
                           input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in,
                           output [63:0] rdata_out);
endmodule
VERILOG
  timeout "$time_limit" yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib $out/blackboxes.v
    read_slang -j 1 --compat=vcs --keep-hierarchy $blackbox_port $sources --top swt_tile
    hierarchy -top swt_tile
    proc
    memory -nomap
    memory_map
    bwmuxmap
    opt_clean -purge
    write_verilog -noattr $out/swt_tile_rtl.v" > /dev/null 2>&1
  status=$?
  [ $status -eq 124 ] && fail "Yosys took over $time_limit s"
  [ $status -eq 0 ] || { grep -m 10 -i error "$out/yosys.log"; fail "Yosys could not elaborate the RTL, see $out/yosys.log"; }
  design=("$out/swt_tile_rtl.v")
  if [ -n "$port_netlist" ]; then
    # Slang gives each blackboxed partition the default parameters, which the netlist has built in.
    python3 - "$out/swt_tile_rtl.v" <<'PYTHON' || fail "could not take the parameters off the partitions"
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bswt_port\s*#\((?:[^()]|\([^()]*\))*\)\s*(u_port\d)", r"swt_port \1", text)
open(sys.argv[1], "w").write(text)
PYTHON
    design+=("$port_netlist")
  fi
  defines=(-DTILE_RTL)
else
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "no netlist $file"
  done
  design=("${netlists[@]}")
fi

# SIMULATION
# Each bench builds and runs on its own, so a failure of one does not keep the other from running.
status_all=0

run_bench() {
  local name=$1 top=$2 source=$3 log=$4 prefix=$5 status
  timeout "$time_limit" iverilog -g2012 "${defines[@]}" -o "$out/$name.vvp" -s "$top" "$out/cells.v" "${design[@]}" \
    "$root"/rtl/macro/*.sv "$root/tb/swt_vddp_regulator.sv" "$root/tb/$source" > "$out/compile_$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -m 20 -E 'error|sorry|assert' "$out/compile_$name.log"
    [ $status -eq 124 ] && echo "$prefix FAIL, Icarus took over $time_limit s to compile"
    [ $status -ne 124 ] && echo "$prefix FAIL, Icarus could not compile, see $out/compile_$name.log"
    return 1
  fi
  timeout "$time_limit" vvp -n "$out/$name.vvp" > "$log" 2>&1
  status=$?
  grep "^$prefix" "$log"
  if [ $status -eq 124 ]; then
    echo "$prefix FAIL, the simulation took over $time_limit s"
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "$prefix FAIL, the simulation stopped with status $status, see $log"
    return 1
  fi
  grep -q "^$prefix PASS" "$log" || { echo "$prefix FAIL, see $log"; return 1; }
}

for bench in $benches; do
  case $bench in
    reset) run_bench fourstate swt_tile_fourstate_tb swt_tile_fourstate_tb.sv "$out/sim.log" "fourstate:" ;;
    power) run_bench power swt_tile_power_cycle_tb swt_tile_power_cycle_tb.sv "$out/power.log" "power cycle:" ;;
  esac
  [ $? -eq 0 ] || status_all=1
done
exit $status_all
