#!/bin/sh
# The installed kit as the ECO sessions (flow/eco_*.tcl) read it, for the frozen block's routed-database
# ECO: a folder of links to the platform's views and rules, with a banned list that names only
# DFFHQx4, which the flow never uses, so that the swap session finds nothing to swap.
#
# Usage: flow/route_eco_kit.sh PLATFORM_DIR KIT_DIR
set -eu
platform=$1
kit=$2
mkdir -p "$kit"
for item in lef lib setRC.tcl rcx_patterns.rules; do
  [ -e "$platform/$item" ] || { echo "route eco kit: $platform/$item is missing" >&2; exit 1; }
  ln -sfn "$platform/$item" "$kit/$item"
done
echo "DFFHQx4_ASAP7_75t_L 0" > "$kit/banned_cells.txt"
