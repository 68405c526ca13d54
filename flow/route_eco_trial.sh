#!/bin/sh
# Routed-database ECO of the frozen block on the installed kit (a trial, not in make's chain)
#
# Usage: flow/route_eco_trial.sh INPUT.odb [OUTPUT_DIR]
#
# Runs the sessions of the kit-update ECO (flow/eco_*.tcl) on the installed kit, one corner a
# session: slew and capacitance at SS (the swap session, which finds no banned cell), hold at FF
# with a 10 ps margin, hold and setup at SS on every failing endpoint, the clock slew split at TT
# (flow/eco_clock.tcl), last so that the repairs time the routed and extracted clock nets, then
# the reroute of every signal net along the kept and renewed guides on 12 threads, an FF report,
# fill and GDS. The installed kit is presented to the sessions as a folder of links under
# OUTPUT_DIR, with a banned list that names only DFFHQx4, which the flow never uses.
set -eu
input=$1
out=${2:-build/flow/mpf-route-eco}
: "${PLATFORM_DIR:?set PLATFORM_DIR to the installed asap7 platform}"
mkdir -p "$out/logs" "$out/reports" "$out/kit"
kit=$(cd "$out/kit" && pwd)
for item in lef lib setRC.tcl rcx_patterns.rules; do
  ln -sfn "$PLATFORM_DIR/$item" "$kit/$item"
done
echo "DFFHQx4_ASAP7_75t_L 0" > "$kit/banned_cells.txt"
export KIT="$kit" ECO_BUILD="$out" ECO_THREADS=4 ECO_SIGNAL_CAP_SCALE=1.0 QT_QPA_PLATFORM=offscreen
openroad="openroad -exit -no_init -threads 4"
run() {
  tag=$1
  shift
  echo "$(date +%T) $tag"
  env "$@" > "$out/logs/$tag.log" 2>&1 || { echo "route eco trial: $tag failed, see $out/logs/$tag.log"; exit 1; }
}
[ -f "$out/1_swap.odb" ] || run 1_swap FLOW_CORNER=slow \
  ECO_INPUT="$input" ECO_OUTPUT="$out/1_swap.odb" $openroad flow/eco_swap.tcl
[ -f "$out/2_hold.odb" ] || run 2_hold FLOW_CORNER=fast ECO_HOLD_MARGIN=10 \
  ECO_INPUT="$out/1_swap.odb" ECO_OUTPUT="$out/2_hold.odb" $openroad flow/eco_hold.tcl
[ -f "$out/3_repair.odb" ] || run 3_repair FLOW_CORNER=slow ECO_SETUP_PERCENT=100 \
  ECO_INPUT="$out/2_hold.odb" ECO_OUTPUT="$out/3_repair.odb" $openroad flow/eco_repair.tcl
[ -f "$out/3_clock.odb" ] || run 3_clock FLOW_CORNER=typical ECO_CLOCK_SLEW=50 \
  ECO_INPUT="$out/3_repair.odb" ECO_OUTPUT="$out/3_clock.odb" $openroad flow/eco_clock.tcl
[ -f "$out/4_route.odb" ] || run 4_route FLOW_CORNER=slow ECO_ROUTE_THREADS=12 ECO_ROUTE_ITERATIONS=15 \
  ECO_INPUT="$out/3_clock.odb" ECO_OUTPUT="$out/4_route.odb" $openroad flow/eco_droute.tcl
[ -f "$out/reports/5_after_fast.rpt" ] || run 5_after_fast FLOW_CORNER=fast ECO_CHECK=5_after_fast \
  ECO_INPUT="$out/4_route.odb" $openroad flow/eco_check.tcl
[ -f "$out/final.odb" ] || run 6_final FLOW_CORNER=slow \
  ECO_INPUT="$out/4_route.odb" $openroad flow/eco_finish.tcl
echo "$(date +%T) done"
