#!/bin/bash
# Four-state control output check

set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${FOURSTATE_OUT:-build/fourstate}

# Take the design files from another folder when one is given, to try a changed copy of rtl/
RTL_FOLDER=${1:-rtl}
mkdir -p "$OUT"

# Collect the design files and the SRAM models
mapfile -t DESIGN < <(python3 -c '
import json, os, sys
design = json.load(open("design.json"))
for path in design["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)) if path.startswith("rtl/") else path)
for name in design["macros"]:
    if os.path.exists("tb/macros/%s.sv" % name):
        print("tb/macros/%s.sv" % name)
' "$RTL_FOLDER")
echo "fourstate: ${#DESIGN[@]} design and model files from design.json, RTL from $RTL_FOLDER/"

# Take the clock gate model from the kit's sequential cell library, read as a library file
CELLS=$(grep -l "module ICGx1_ASAP7_75t_R" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v | head -n 1 || true)
if [ -z "$CELLS" ]; then
  echo "fourstate: no ICGx1_ASAP7_75t_R model under $FLOW_HOME/platforms/asap7/verilog/stdcell"
  echo "FAIL"
  exit 1
fi
echo "fourstate: clock gate model from $CELLS"

# Build with Icarus
echo "fourstate: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$OUT/fourstate.vvp" -s fourstate_tb "${DESIGN[@]}" tb/fourstate_tb.sv -l "$CELLS" \
    > "$OUT/compile.log" 2>&1; then
  grep -v "sorry: constant selects\|sorry: ifnone with an edge" "$OUT/compile.log" | head -n 20
  echo "fourstate: Icarus could not build the design, see $OUT/compile.log"
  echo "FAIL"
  exit 1
fi

# Run and judge
echo "fourstate: simulating"
timeout 300 vvp -n "$OUT/fourstate.vvp" > "$OUT/sim.log" 2>&1 || true
grep -v "^cycle " "$OUT/sim.log" | tail -n 20
ASSERTIONS=$(grep -c "^ERROR: " "$OUT/sim.log" || true)
if [ "$ASSERTIONS" -ne 0 ]; then
  echo "fourstate: $ASSERTIONS assertion failures in the RTL"
fi
if grep -q "^FOURSTATE PASS" "$OUT/sim.log" && [ "$ASSERTIONS" -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
