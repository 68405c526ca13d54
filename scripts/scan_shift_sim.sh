#!/bin/sh
# Scan shift simulation of the final netlist
#
# Usage: scripts/scan_shift_sim.sh [NETLIST [CHAINS]]
# The netlist defaults to $BUILD/final.v and the chain record to $BUILD/scan_chains.txt.

set -eu

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build/flow/mpf}
NETLIST=${1:-$BUILD/final.v}
CHAINS=${2:-$BUILD/scan_chains.txt}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
WORK=build/scan_shift

fail() {
  echo "scan: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done
for file in "$NETLIST" "$CHAINS" tb/scan_shift_tb.sv tb/models/fakeram_256x128.sv \
    $CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v $CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p $WORK

# Build run-time cell models for the L and SL flavours from the kit's RVT models. Timing checks
# are dropped, so each delayed_ net is tied to its pin, and flop outputs get 50 ps so that the
# zero-delay clock tree cannot race the chain.
echo "scan: building cell models from $CELLS"
python3 - "$CELLS" "$WORK/cells.v" <<'EOF' || fail "could not build the cell models"
import pathlib
import re
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [source / "empty.v"]
primitives, modules = {}, []
for path in files:
    text = path.read_text()
    text = re.sub(r"specify.*?endspecify", "", text, flags=re.S)
    text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", text)
    for primitive in re.findall(r"^primitive\b.*?^endprimitive", text, flags=re.S | re.M):
        primitives.setdefault(re.match(r"primitive\s+(\w+)", primitive).group(1), primitive)
    for module in re.findall(r"^module\b.*?^endmodule", text, flags=re.S | re.M):
        delayed = re.findall(r"\bdelayed_(\w+)", module)
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(delayed))
        name = re.match(r"module\s+(\w+)", module).group(1)
        if re.match(r"(SDF|DFF)", name):
            module = re.sub(r"\bbuf\s*\((QN?),", r"buf #0.05 (\1,", module)
        module = module.replace("endmodule", ties + "endmodule")
        modules.append(module)
if len(modules) < 150:
    sys.exit(f"only {len(modules)} cell models found")
with target.open("w") as out:
    out.write("`timescale 1ns/1ps\n")
    out.write("\n".join(primitives.values()) + "\n")
    for flavour in ("L", "SL"):
        for module in modules:
            out.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")
print(f"scan: {len(modules)} cell models in two flavours")
EOF

# Take the chain lengths from the layout's record
PLUSARGS=$(awk '$1 ~ /^[0-7]$/ { printf "+length%s=%s ", $1, $3 }' "$CHAINS")
[ $(echo $PLUSARGS | wc -w) -eq 8 ] || fail "$CHAINS does not list eight chains"
echo "scan: chains $PLUSARGS"

# Compile and shift
echo "scan: compiling $NETLIST"
iverilog -g2012 -o $WORK/scan_shift.vvp -s scan_shift_tb \
  tb/scan_shift_tb.sv tb/models/fakeram_256x128.sv $WORK/cells.v "$NETLIST" \
  > $WORK/compile.log 2>&1 || { tail -20 $WORK/compile.log; fail "compilation failed"; }
echo "scan: shifting"
status=0
vvp -n $WORK/scan_shift.vvp $PLUSARGS | tee $WORK/scan_shift.log || status=$?
grep -q "^SCAN SHIFT PASS" $WORK/scan_shift.log || status=1
[ $status -eq 0 ] || fail "the shift run did not pass"
echo "scan: all eight chains shift"

