#!/bin/bash
# Each own check must fail on a bad input; this plants one and wants the failure it names.
set -u
level=$1
work=$2
results=$3
openroad="openroad -no_init -no_splash -exit -threads ${NUM_CORES:-4}"
failed=0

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

# SLVT SHARE
mkdir -p "$work/test_checks"
cat > "$work/test_checks/slvt.v" <<'NETLIST'
module heavy (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(y));
endmodule
NETLIST
python3 scripts/vt_share.py "$work/test_checks/slvt.v" > "$work/test_checks/slvt.log" 2>&1
expect_failure "vt_share" "$work/test_checks/slvt.log" $? "SLVT is 50.0% of the cells"

: > "$work/test_checks/empty.v"
python3 scripts/vt_share.py "$work/test_checks/empty.v" > "$work/test_checks/empty.log" 2>&1
expect_failure "vt_share without cells" "$work/test_checks/empty.log" $? "cannot tell the top module"

# FLOORPLAN AND SCAN
CHECK_ODB="$results/3_place.odb" DAMAGED_ODB="$work/test_checks/damaged.odb" \
  $openroad scripts/damage_floorplan.tcl > "$work/test_checks/damage.log" 2>&1 || { echo "FAIL  damage script"; exit 1; }
CHECK_ODB="$work/test_checks/damaged.odb" CHECK_TARGETS="flow/$level/targets.tcl" \
  $openroad scripts/check_floorplan.tcl > "$work/test_checks/floorplan.log" 2>&1
expect_failure "check_floorplan" "$work/test_checks/floorplan.log" $? \
  "FAIL  keep-out" "MY at" "ports on their edges and stretches, 1 wrong" "chains hold"

CHECK_ODB="$work/test_checks/missing.odb" CHECK_TARGETS="flow/$level/targets.tcl" \
  $openroad scripts/check_floorplan.tcl > "$work/test_checks/missing.log" 2>&1
expect_failure "check_floorplan without a database" "$work/test_checks/missing.log" $? "the check stopped"

# ROUTED: a signal wire above the top routing layer, planted in a copy of the placed database (the build's first
# stages, so the case runs where no routed database exists). The check's wire decoder reads it as it reads a routed one.
mkdir -p "$work/test_checks/routed"
CHECK_ODB="$results/3_place.odb" DAMAGED_ODB="$work/test_checks/routed/damaged.odb" DAMAGE_LAYER=M7 \
  $openroad scripts/damage_routing.tcl > "$work/test_checks/damage_routing.log" 2>&1 || { echo "FAIL  routing damage script"; exit 1; }
CHECK_ODB="$work/test_checks/routed/damaged.odb" CHECK_TARGETS="flow/$level/targets.tcl" \
  timeout 600 $openroad scripts/check_floorplan.tcl > "$work/test_checks/routed.log" 2>&1
expect_failure "check_floorplan on a database with wires" "$work/test_checks/routed.log" $? "FAIL  signal wires up to"

# FLOW RULES
(cat "constraints/$level/func.sdc"; echo 'set_input_delay 10 -clock clk_core [get_ports no_such_port]') \
  > "$work/test_checks/unmatched.sdc"
IN_ODB="$results/3_place.odb" OUT_ODB="$work/test_checks/flow_damaged.odb" \
  $openroad tests/cases/damage_flow.tcl > "$work/test_checks/flow_damage.log" 2>&1 || { echo "FAIL  flow damage script"; exit 1; }
CHECK_ODB="$work/test_checks/flow_damaged.odb" CHECK_SDC="$work/test_checks/unmatched.sdc" CHECK_LIBS="$SLOW_LIBS" \
  $openroad scripts/check_flow.tcl > "$work/test_checks/flow.log" 2>&1
expect_failure "check_flow" "$work/test_checks/flow.log" $? \
  "port 'no_such_port' not found" "not fixed" "lies outside the core" "supply pins are unconnected"

exit $failed
