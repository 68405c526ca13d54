#!/bin/sh
# Interface document checks
# Usage: scripts/check_interface_notes.sh [TEST...]   (default: every test below)
set -u
cd "$(dirname "$0")/.."

out=build/interface_notes
tests=${*:-"iface_first iface_snapshot_reset"}
seconds=${CHECK_SECONDS:-300}

fail() {
  echo "interface: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# Check tools and inputs
for tool in verilator python3 timeout make; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done
rtl=$(python3 flow/rtl_files.py) || fail "no RTL file list"
bench="tb/models/fakeram_256x128.sv tb/models/icg_cells.sv tb/mpf_ring_driver.sv tb/mpf_iface_tb.sv"
for file in $rtl $bench; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# Build the testbench on two cores
echo "interface: compiling mpf_iface_tb with $(verilator --version)"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module mpf_iface_tb --Mdir "$out/obj" -o mpf_iface_tb $rtl $bench > "$out/compile.log" 2>&1; then
  grep -E '%Error' "$out/compile.log" | head -20
  fail "compilation failed, see $out/compile.log"
fi

# Run each test and read its verdict
passed=0
failed=0
for test in $tests; do
  echo "interface: running +test=$test"
  log=$out/$test.log
  timeout "$seconds" "$out/obj/mpf_iface_tb" +test="$test" +period_ns=1.176 > "$log" 2>&1
  status=$?
  grep -v -E '^(CASE|BENCH) ' "$log" | grep -E ' (ERROR|WARNING)|^%' | sed 's/^/  /'
  if [ "$status" -eq 124 ]; then
    verdict="FAIL (timed out after $seconds s)"
  elif grep -q "^CASE $test PASS$" "$log" && [ "$status" -eq 0 ] && ! grep -q "^CASE $test FAIL" "$log"; then
    verdict=PASS
  elif grep -q "^CASE $test FAIL" "$log"; then
    verdict=FAIL
  else
    verdict="FAIL (no verdict, simulator exit status $status)"
  fi
  echo "$test: $verdict"
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
