#!/bin/sh
# Four-state check that no control output is unknown after both resets.
# Usage: scripts/reset_xcheck.sh [RTL files...]   (default: rtl/*.sv)
set -u
cd "$(dirname "$0")/.."

out=build/reset_xcheck
mkdir -p "$out"

if ! command -v iverilog >/dev/null 2>&1 || ! command -v vvp >/dev/null 2>&1; then
  echo "reset_xcheck: iverilog or vvp not found"
  echo "FAIL"
  exit 1
fi

if [ "$#" -gt 0 ]; then
  rtl="$*"
else
  rtl=$(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$')
fi

echo "reset_xcheck: compiling"
if ! iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb $rtl tb/models/*.sv tb/reset_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -i -E 'error|sorry' "$out/compile.log" | head -20
  echo "reset_xcheck: compile failed, $(grep -ci -E 'error|sorry' "$out/compile.log") error lines in $out/compile.log"
  echo "FAIL"
  exit 1
fi

echo "reset_xcheck: simulating"
vvp -n "$out/reset_xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ]; then
  echo "reset_xcheck: simulator exited with status $status"
  echo "FAIL"
  exit 1
fi
if [ "$(grep -c '^PASS$' "$out/sim.log")" -ne 1 ] || grep -q '^FAIL$' "$out/sim.log"; then
  echo "reset_xcheck: no PASS from the simulation"
  exit 1
fi
exit 0
