#!/usr/bin/env bash
# Flat timing across the hierarchy, every mode at the slow and fast corners
# Usage: scripts/flat_timing.sh NODE_OUT PART_OUT [WORK]
# NODE_OUT and PART_OUT are the sign-off output folders of steq_node and
# steq_part, which hold each level's final netlist and extracted parasitics.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NODE_OUT=$(realpath "$1")
PART_OUT=$(realpath "$2")
WORK=${3:-$ROOT/build/flat_timing}
mkdir -p "$WORK"
cd "$ROOT"

for file in "$NODE_OUT/layout/final.v" "$PART_OUT/layout/final.v"; do
  [ -s "$file" ] || { echo "flat_timing: FAIL, $file is missing"; exit 1; }
done

# Six sessions, three at a time
pids=()
for mode in func shift mbist; do
  for corner in SS FF; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_NODE=$NODE_OUT FLAT_PART=$PART_OUT \
      timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > "$WORK/${mode}_$corner.log" 2>&1 &
    pids+=($!)
    if [ ${#pids[@]} -eq 3 ]; then
      wait "${pids[@]}" || true
      pids=()
    fi
  done
done
wait "${pids[@]}" || true

# Verdict
# A session that stopped early has no FLAT line, and an unconstrained or
# unannotated design shows in check_setup and the annotation report.
failures=0
for mode in func shift mbist; do
  for corner in SS FF; do
    log=$WORK/${mode}_$corner.log
    line=$(grep '^FLAT ' "$log" || true)
    if [ -z "$line" ]; then
      echo "FAIL $mode $corner: no result (log in $log)"
      failures=$((failures + 1))
      continue
    fi
    echo "$line"
    read -r _ _ _ _ setup _ _ _ _ _ hold _ _ _ _ <<< "$line"
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
      failures=$((failures + 1))
    fi
    if grep -q -E '^Warning: .*(not found|unannotated)|^Error' "$log"; then
      echo "FAIL $mode $corner: warnings or errors in $log"
      grep -m 5 -E '^Warning: .*(not found|unannotated)|^Error' "$log"
      failures=$((failures + 1))
    fi
  done
done
if [ $failures -gt 0 ]; then
  echo "flat_timing: FAIL, $failures of 6 sessions"
  exit 1
fi
echo "flat_timing: PASS, 3 modes at SS and FF"
