#!/bin/bash
set -u

usage() {
  echo "usage: $0 [--modes 'func ...'] [--corners 'slow fast'] [--instances 'u_port0 ...'] [--constraints DIR]" >&2
  echo "       [--work DIR] TOP_RUN [PARTITION_RUN]" >&2
  exit 2
}

modes="func func_pdoff shift"
corners="slow fast"
instances=""
constraints=constraints
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --instances) instances=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || [ $# -eq 2 ] || usage
top_run=${1%/}
partition_run=${2:-}
partition_run=${partition_run%/}
design=$(basename "$top_run")
work=${work:-build/flat_timing/$design}
mkdir -p "$work"

# The partition alone has no instances to fill; the top needs them all.
if [ -n "$partition_run" ] && [ -z "$instances" ]; then
  echo "flat_timing: FAIL, no partition instances named for $partition_run"
  exit 1
fi
if [ -z "$partition_run" ] && [ -n "$instances" ]; then
  echo "flat_timing: FAIL, instances named without a partition run"
  exit 1
fi

# LIBERTY
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
cell_libs() {
  local vt
  for vt in LVT RVT SLVT; do
    echo $platform/asap7sc7p5t_AO_${vt}_$1_nldm_211120.lib.gz \
      $platform/asap7sc7p5t_INVBUF_${vt}_$1_nldm_220122.lib.gz \
      $platform/asap7sc7p5t_OA_${vt}_$1_nldm_211120.lib.gz \
      $platform/asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib \
      $platform/asap7sc7p5t_SIMPLE_${vt}_$1_nldm_211120.lib.gz
  done
}
typical_libs="$platform/fakeram_256x128.lib $platform/fakeregfile_128x64.lib"

# SESSIONS
# One session for each mode and corner, as sign-off times them; the first mode's slow session also measures the tree.
reasons=()
first_mode=${modes%% *}
for mode in $modes; do
  for corner in $corners; do
    # Sign-off names its parasitics by the kit's corner.
    case $corner in
      slow) kit_corner=SS ;;
      fast) kit_corner=FF ;;
      *) echo "flat_timing: FAIL, unknown corner $corner"; exit 1 ;;
    esac
    libs=$(cell_libs $kit_corner)
    netlists="$top_run/layout/final.v"
    spefs="$top_run/parasitics/$kit_corner.spef"
    if [ -n "$partition_run" ]; then
      netlists="$netlists $partition_run/layout/final.v"
      spefs="$spefs $partition_run/parasitics/$kit_corner.spef"
    fi
    measure=0
    [ "$mode" = "$first_mode" ] && [ "$corner" = slow ] && measure=1
    log=$work/${mode}_$corner.log
    started=$SECONDS
    FLAT_LIBS="$(echo $libs)" FLAT_TYPICAL_LIBS="$typical_libs" FLAT_NETLISTS="$netlists" FLAT_SPEFS="$spefs" \
      FLAT_DESIGN=$design FLAT_PART_MODULE=$(basename "${partition_run:-none}") FLAT_INSTANCES="$instances" \
      FLAT_SDC=$constraints/$design/$mode.sdc FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCK=$measure \
      sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    echo "flat_timing: session took $((SECONDS - started)) s, exit $status" >> "$log"

    while read -r line; do
      reasons+=("$mode $corner: ${line#flat_timing: problem: }")
    done < <(grep '^flat_timing: problem: ' "$log")
    # Names in the SPEF or the SDC that match nothing leave parts of the design unannotated or unconstrained.
    warned=$(grep -cE '^Warning [0-9]+: \S+\.(spef|sdc) line' "$log")
    [ "$warned" -gt 0 ] && reasons+=("$mode $corner: $warned warnings on the SPEF or SDC, see $log")

    figures=$(grep -E "^flat_timing: $mode $corner setup_wns_ps=\S+ setup_tns_ps=\S+ hold_wns_ps=\S+ hold_tns_ps=\S+$" "$log")
    if [ -z "$figures" ]; then
      [ $status -eq 0 ] && reasons+=("$mode $corner: no slack figures in $log")
      [ $status -ne 0 ] && ! grep -q '^flat_timing: problem: ' "$log" && reasons+=("$mode $corner: sta stopped (exit $status), see $log")
    else
      echo "$figures"
      read -r setup_wns setup_tns hold_wns hold_tns < <(echo "$figures" | sed -E 's/.*setup_wns_ps=(\S+) setup_tns_ps=(\S+) hold_wns_ps=(\S+) hold_tns_ps=(\S+)/\1 \2 \3 \4/')
      awk -v value="$setup_wns" 'BEGIN { exit !(value < 0) }' && reasons+=("$mode $corner setup slack ${setup_wns} ps (TNS ${setup_tns} ps)")
      awk -v value="$hold_wns" 'BEGIN { exit !(value < 0) }' && reasons+=("$mode $corner hold slack ${hold_wns} ps (TNS ${hold_tns} ps)")
    fi

    if [ $measure -eq 1 ]; then
      clock=$(grep -E '^flat_timing: clock insertion_max_ps=[-0-9.]+ skew_ps=[-0-9.]+$' "$log")
      if [ -z "$clock" ]; then
        reasons+=("clock: no insertion or skew figure in $log")
      else
        echo "$clock"
        read -r insertion skew < <(echo "$clock" | sed -E 's/.*insertion_max_ps=(\S+) skew_ps=(\S+)/\1 \2/')
        awk -v value="$insertion" 'BEGIN { exit !(value > 600) }' && reasons+=("clock insertion ${insertion} ps over 600 ps")
        awk -v value="$skew" 'BEGIN { exit !(value > 100) }' && reasons+=("clock skew ${skew} ps over 100 ps")
      fi
    fi
  done
done

if [ ${#reasons[@]} -gt 0 ]; then
  message=$(printf '%s; ' "${reasons[@]}")
  echo "flat_timing: FAIL, ${message%; }"
  exit 1
fi
echo "flat_timing: PASS"
