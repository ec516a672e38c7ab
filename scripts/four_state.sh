#!/usr/bin/env bash
# Four-state reset simulation of the node in Icarus, tck stopped
# Usage: scripts/four_state.sh [--rtl DIR] [--netlist FILE]... [--cells FILE]... [--work DIR]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL=$ROOT/rtl
NETLISTS=()
CELLS=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL=$(cd "$2" && pwd); shift 2 ;;
    --netlist) NETLISTS+=("$(realpath "$2")"); shift 2 ;;
    --cells) CELLS+=("$(realpath "$2")"); shift 2 ;;
    --work) WORK=$(realpath "$2"); shift 2 ;;
    *) echo "four_state: unknown argument $1" >&2; exit 2 ;;
  esac
done

PLATFORM=$FLOW_HOME/platforms/asap7/verilog
WORK=${WORK:-$ROOT/build/ownsim/four_state}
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
# tck is stopped low in one image and high in the other.
iverilog -g2012 "${DEFINES[@]}" -I "$RTL" -s four_state_tb -o "$WORK/tck_low.vvp" \
  "$ROOT/tests/benches/four_state_tb.v" "${SOURCES[@]}"
iverilog -g2012 "${DEFINES[@]}" -DTCK_HIGH -I "$RTL" -s four_state_tb -o "$WORK/tck_high.vvp" \
  "$ROOT/tests/benches/four_state_tb.v" "${SOURCES[@]}"

# Scenarios
passed=0
failed=()
SCENARIOS=(together:low trst_held:low trst_late:high rst_late:high traffic:low)
for entry in "${SCENARIOS[@]}"; do
  scenario=${entry%%:*}
  level=${entry##*:}
  log=$WORK/$scenario.log
  (cd "$ROOT" && vvp -M "$WORK" -munknown_walk "$WORK/tck_$level.vvp" +scenario="$scenario") > "$log" 2>&1 || true
  grep -E "ERROR|FOUR-STATE|registers unknown" "$log" | head -12 || true
  if grep -q "^FOUR-STATE PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed+=("$scenario")
  fi
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "four_state: PASS, control outputs known after reset in ${passed} of ${#SCENARIOS[@]} scenarios"
else
  echo "four_state: FAIL in ${failed[*]} (logs in $WORK)"
  exit 1
fi
