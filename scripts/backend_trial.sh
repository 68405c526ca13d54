#!/bin/bash
# Back-end stages after the clock tree on a trial database, as flow/backend.mk runs them, outside
# make and on a thread count of its own, with the clock report after global and detailed routing
#
# Usage: scripts/backend_trial.sh TRIAL_FOLDER [THREADS] [LAST_STAGE]
#   TRIAL_FOLDER holds the trial's 4_2_cts.odb; LAST_STAGE is global_route or detail_route (default)
# The stages and their scripts are those of flow/backend.mk from cts_hold to detail_route; the
# results differ from a make run on another thread count, so a trial is compared with its own
# baseline at the same stage, not with the make run's figures.
set -eu
B=$(realpath "$1")
threads=${2:-4}
last=${3:-detail_route}
cd "$(dirname "$0")/.."
[ -f "$B/4_2_cts.odb" ] || { echo "backend trial: no $B/4_2_cts.odb"; exit 1; }
mkdir -p "$B/logs"
export PROJECT=$PWD PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 MERGE_DEPTH=28 THREADS=$threads BUILD=$B \
  QT_QPA_PLATFORM=offscreen
run() {
  local log=$1
  shift
  echo "backend trial: $log $(date -u +%H:%M:%S)"
  if ! "$@" > "$B/logs/$log.log" 2>&1; then
    echo "backend trial: $log failed, see $B/logs/$log.log"
    exit 1
  fi
}
OR="openroad -exit -no_init -threads $threads"
run 4_3_hold env FLOW_CORNER=fast REPAIR_INPUT=$B/4_2_cts.odb REPAIR_OUTPUT=$B/4_3_hold.odb $OR flow/cts_repair.tcl
run 4_4_repair env FLOW_CORNER=slow REPAIR_INPUT=$B/4_3_hold.odb REPAIR_OUTPUT=$B/4_4_repair.odb $OR flow/cts_slow.tcl
run 5_1_global_route $OR flow/global_route.tcl
# The clock report fails while the tree misses its targets; its figures are what the trial wants
CLOCK_DB=$B/5_1_global_route.odb $OR scripts/clock_report.tcl > "$B/logs/clock_report_global_route.log" 2>&1 || true
grep "clock report:" "$B/logs/clock_report_global_route.log" || { echo "backend trial: no clock report"; exit 1; }
[ "$last" = global_route ] && exit 0
run 5_1_1_fix env FLOW_CORNER=slow REPAIR_INPUT=$B/5_1_global_route.odb REPAIR_OUTPUT=$B/5_1_1_fix.odb $OR flow/route_fix.tcl
run 5_1_2_hold env FLOW_CORNER=fast REPAIR_INPUT=$B/5_1_1_fix.odb REPAIR_OUTPUT=$B/5_1_2_hold.odb $OR flow/route_hold.tcl
run 5_1_3_repair env FLOW_CORNER=slow REPAIR_INPUT=$B/5_1_2_hold.odb REPAIR_OUTPUT=$B/5_1_3_repair.odb $OR flow/route_setup.tcl
run 5_2_detail_route $OR flow/detail_route.tcl
CLOCK_DB=$B/5_2_detail_route.odb $OR scripts/clock_report.tcl > "$B/logs/clock_report_detail_route.log" 2>&1 || true
grep "clock report:" "$B/logs/clock_report_detail_route.log" || { echo "backend trial: no clock report"; exit 1; }
