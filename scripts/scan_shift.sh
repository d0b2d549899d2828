#!/bin/bash
# Scan shift simulation

set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
TILE_COUNT=${TILE_COUNT:-12}
OUT=${SCAN_OUT:-build/scan}
SEED=${SCAN_SEED:-1}
LEVELS=${1:-both}
export TMPDIR=/tmp

# Keep a rewritten file only when its content changed, so that an unchanged netlist is not built again
replace_if_changed() {
  if cmp -s "$1" "$2"; then
    rm -f "$1"
  else
    mv "$1" "$2"
  fi
}

# Take the routed database, else the placed one
pick_database() {
  if [ -f "build/$1/6_final.odb" ]; then
    echo "build/$1/6_final.odb"
  else
    echo "build/$1/5_place.odb"
  fi
}

# Write a level's netlist without physical-only cells, or take the one given
write_netlist() {
  local level=$1 database=$2 given=$3 netlist=$OUT/$1/netlist.v
  mkdir -p "$OUT/$level"
  if [ -n "$given" ]; then
    echo "scan shift: $level netlist taken from $given"
    cp "$given" "$netlist.new" || return 1
  else
    if [ ! -f "$database" ]; then
      echo "scan shift: no database $database for $level"
      return 1
    fi
    echo "scan shift: writing the $level netlist from $database"
    SCAN_DB=$database SCAN_NETLIST=$netlist.new openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl \
      > "$OUT/$level/netlist.log" 2>&1 || { tail -n 20 "$OUT/$level/netlist.log"; return 1; }
    grep "^scan netlist" "$OUT/$level/netlist.log"
  fi
  replace_if_changed "$netlist.new" "$netlist"
}

# Build cell models from the kit's Liberty, every threshold
write_models() {
  local script="" lib=$PLATFORM_DIR/lib/NLDM
  mkdir -p "$OUT"
  for vt in LVT RVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
        SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
      script+="read_liberty -ignore_miss_func $lib/asap7sc7p5t_$file; "
    done
  done
  echo "scan shift: building cell models from the kit's Liberty"
  yosys -q -l "$OUT/cells.log" -p "$script write_verilog -noattr $OUT/cells.v.new" > /dev/null || return 1
  replace_if_changed "$OUT/cells.v.new" "$OUT/cells.v"
}

# Trace the chains, build the bench, simulate and judge one level
run_level() {
  local level=$1 chain_count=$2 work=$OUT/$1
  shift 2
  local netlists=("$@")
  local block_options=()
  if [ "$level" = buru_tlas ]; then
    block_options=(--block "$OUT/xform_tile/netlist.v")
  fi

  echo "scan shift: tracing the $level chains"
  python3 scripts/scan_shift.py bench --netlist "$work/netlist.v" --top "$level" "${block_options[@]}" \
    --models "$OUT/cells.v" tb/macros/*.sv --chain-count "$chain_count" \
    --clock-gates "$work/clock_gates.sv.new" --bench "$work/scan_shift_tb.sv.new" --chains "$work/chains.json" \
    || return 1
  replace_if_changed "$work/clock_gates.sv.new" "$work/clock_gates.sv"
  replace_if_changed "$work/scan_shift_tb.sv.new" "$work/scan_shift_tb.sv"

  # Build with Verilator unless the binary is newer than every source
  local sources=("$OUT/cells.v" "$work/clock_gates.sv" tb/macros/*.sv "${netlists[@]}" "$work/scan_shift_tb.sv")
  local binary=$work/obj/Vscan_shift_tb stale=0 started=$SECONDS
  for source in "${sources[@]}"; do
    if [ ! -x "$binary" ] || [ "$source" -nt "$binary" ]; then
      stale=1
    fi
  done
  if [ $stale -eq 1 ]; then
    echo "scan shift: building $level with $(verilator --version)"
    rm -rf "$work/obj"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps \
        --top-module scan_shift_tb --x-initial unique -j 4 -CFLAGS -O1 -Mdir "$work/obj" "${sources[@]}" \
        > "$work/build.log" 2>&1; then
      grep "%Error" "$work/build.log" | head -n 20
      echo "scan shift: Verilator could not build $level, see $work/build.log"
      return 1
    fi
    echo "scan shift: built $level in $((SECONDS - started)) s"
  else
    echo "scan shift: $level binary is up to date"
  fi

  # Start every flop at a random value, then flush
  started=$SECONDS
  "$binary" +verilator+seed+"$SEED" +verilator+rand+reset+2 > "$work/sim.log" 2>&1 || true
  echo "scan shift: simulated $level in $((SECONDS - started)) s, seed $SEED"
  python3 scripts/scan_shift.py judge --chains "$work/chains.json" --log "$work/sim.log" | tee "$work/result.log"
}

case $LEVELS in
  tile) run_tile=1 run_top=0 ;;
  top) run_tile=0 run_top=1 ;;
  both) run_tile=1 run_top=1 ;;
  *) echo "usage: $0 [tile|top|both]"; exit 2 ;;
esac

# The top's tile instances take the tile's netlist, so it is written for either level
TILE_DB=${SCAN_TILE_DB:-$(pick_database xform_tile)}
TOP_DB=${SCAN_TOP_DB:-$(pick_database buru_tlas)}
if ! write_models || ! write_netlist xform_tile "$TILE_DB" "${SCAN_TILE_NETLIST:-}"; then
  echo "scan shift: FAIL, no cell models or tile netlist"
  exit 1
fi

failed=""
if [ $run_tile -eq 1 ]; then
  run_level xform_tile 4 "$OUT/xform_tile/netlist.v" || failed+=" xform_tile"
fi
if [ $run_top -eq 1 ]; then
  if write_netlist buru_tlas "$TOP_DB" "${SCAN_TOP_NETLIST:-}"; then
    run_level buru_tlas $((4 * TILE_COUNT + 8)) "$OUT/xform_tile/netlist.v" "$OUT/buru_tlas/netlist.v" \
      || failed+=" buru_tlas"
  else
    failed+=" buru_tlas"
  fi
fi

if [ -n "$failed" ]; then
  echo "scan shift: FAIL at$failed"
  exit 1
fi
echo "scan shift: PASS"
