#!/usr/bin/env bash
# Detailed route of an ECO database in sessions of their own (flow/common/eco_route.tcl), at most four.
# The router goes on after DRT-1231 without ending, so a run whose log shows it is stopped; its pins go to the
# pin list (kept from earlier runs on the same ECO database), whose cells the next run mirrors. A run that fails otherwise, or a fourth DRT-1231, fails the target.
# Usage: scripts/eco_route.sh PINS_FILE LOG_DIR -- ORFS make command (without the log stem)
set -u
pins=$1
logs=$2
shift 3
touch "$pins"
for attempt in 1 2 3 4; do
  log=$logs/eco_route_$attempt.log
  rm -f "$log"
  setsid "$@" RUN_LOG_NAME_STEM=eco_route_$attempt ECO_ROUTE_PINS="$pins" &
  run=$!
  while kill -0 "$run" 2>/dev/null; do
    if [ -f "$log" ] && grep -q 'DRT-1231' "$log"; then
      kill -- -"$run" 2>/dev/null
      sleep 5
      kill -9 -- -"$run" 2>/dev/null
      break
    fi
    sleep 20
  done
  wait "$run"
  status=$?
  if [ -f "$log" ] && grep -q 'DRT-1231' "$log"; then
    grep -o 'Pin [^ ]* does not have access point' "$log" | cut -d' ' -f2 >> "$pins"
    echo "eco_route: attempt $attempt stopped on DRT-1231: $(tail -1 "$pins")"
    continue
  fi
  if [ "$status" -ne 0 ]; then
    echo "eco_route: attempt $attempt failed with status $status, see $log"
    exit 1
  fi
  echo "eco_route: routed in attempt $attempt"
  exit 0
done
echo "eco_route: four attempts stopped on DRT-1231"
exit 1
