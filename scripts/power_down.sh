#!/usr/bin/env bash
# Power-down simulation of the node in Icarus, with the switched rail modelled
# Usage: scripts/power_down.sh [--rtl DIR] [--netlist FILE]... [--cells FILE]... [--work DIR] [--cases DIR]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL=$ROOT/rtl
CASES=$ROOT/tests/cases/power
NETLISTS=()
CELLS=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL=$(cd "$2" && pwd); shift 2 ;;
    --netlist) NETLISTS+=("$(realpath "$2")"); shift 2 ;;
    --cells) CELLS+=("$(realpath "$2")"); shift 2 ;;
    --work) WORK=$(realpath "$2"); shift 2 ;;
    --cases) CASES=$(cd "$2" && pwd); shift 2 ;;
    *) echo "power_down: unknown argument $1" >&2; exit 2 ;;
  esac
done

PLATFORM=$FLOW_HOME/platforms/asap7/verilog
WORK=${WORK:-$ROOT/build/ownsim/power_down}
mkdir -p "$WORK"

# Memory and cell models without their specify blocks
python3 "$ROOT/tests/benches/sim_models.py" "$WORK/memories.v" \
  "$PLATFORM/fakeram_256x128.v" "$PLATFORM/fakeram_256x64.v" "$PLATFORM/fakeram7_256x32.v"
SOURCES=("$WORK/memories.v")
DEFINES=()
if [ ${#NETLISTS[@]} -gt 0 ]; then
  [ ${#CELLS[@]} -gt 0 ] || CELLS=("$PLATFORM"/stdcell/asap7sc7p5t_*.v)
  python3 "$ROOT/tests/benches/sim_models.py" "$WORK/cells.v" "${CELLS[@]}"
  SOURCES+=("$WORK/cells.v" "${NETLISTS[@]}")
  DEFINES+=(-DGATE)
else
  SOURCES+=("$RTL"/*.v)
fi

# Bench
(cd "$WORK" && iverilog-vpi --name=unknown_walk "$ROOT/tests/benches/unknown_walk.c" > vpi.log 2>&1)
iverilog -g2012 "${DEFINES[@]}" -I "$RTL" -s power_down_tb -o "$WORK/power_down.vvp" \
  "$ROOT/tests/benches/power_down_tb.v" "${SOURCES[@]}"

# Run
log=$WORK/power_down.log
vvp -M "$WORK" -munknown_walk "$WORK/power_down.vvp" +cases="$CASES" > "$log" 2>&1 || true
grep -v -E "readmemh|running|note:|^  unknown" "$log" | grep -E "ERROR|rail|beats|times|POWER-DOWN" | head -30 || true
grep "^  unknown" "$log" | awk '{print $NF}' | sort | uniq -c | head -20 || true

if grep -q "^POWER-DOWN PASS" "$log"; then
  echo "power_down: PASS, $(grep -m1 'beats checked' "$log")"
else
  echo "power_down: FAIL, $(grep -m1 -E '^POWER-DOWN FAIL' "$log" || echo 'no verdict') (log in $log)"
  exit 1
fi
