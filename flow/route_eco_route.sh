#!/bin/sh
# Reroute of an ECO's changed nets, again while the router stops on a pin without an access point

# The detailed router of an ECO session can stop with DRT-1231 on a pin of a net that no repair
# touched (run 12: the scan enable pin of a flop with its wires kept). Each such pin goes into
# ECO_ACCESS_PINS, and flow/route_eco_route.tcl takes the wires off its net before the next
# attempt. Any other failure, or a sixth such stop, ends the stage.
set -u
log=$1
shift
: > "$ECO_ACCESS_PINS"
attempt=1
while :; do
  "$@" > "$log.attempt" 2>&1
  status=$?
  cat "$log.attempt"
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log.attempt" | head -n 1)
  if [ "$status" -eq 0 ] || [ -z "$pin" ]; then
    exit "$status"
  fi
  if [ "$attempt" -ge 6 ]; then
    echo "route eco: still a pin without an access point after $attempt attempts"
    exit 1
  fi
  echo "route eco: attempt $attempt stopped on pin $pin, which is routed again"
  echo "$pin" >> "$ECO_ACCESS_PINS"
  attempt=$((attempt + 1))
done
