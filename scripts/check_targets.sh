#!/usr/bin/env bash
# Targets that sign-off doesn't measure, on the final databases of both levels
# Usage: scripts/check_targets.sh PART_ODB NODE_ODB NODE_SIGNOFF_OUT [WORK]
#   NODE_SIGNOFF_OUT is the node's sign-off folder, whose ir/VDD.voltage.csv
#   gives the drop along the channel straps.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: check_targets.sh PART_ODB NODE_ODB NODE_SIGNOFF_OUT [WORK]" >&2
  exit 2
fi
PART_ODB=$(realpath "$1")
NODE_ODB=$(realpath "$2")
NODE_OUT=$(realpath "$3")
WORK=$(realpath -m "${4:-$ROOT/build/targets}")
mkdir -p "$WORK"
cd "$ROOT"
failures=0

# Floorplan, pins, SRAM columns, chains and layers of each level
for level in part node; do
  odb=$PART_ODB
  [ $level = node ] && odb=$NODE_ODB
  CHECK_DESIGN=$odb CHECK_CONFIG=flow/steq_$level/config.mk CHECK_LEGALIZED=1 \
    openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl > "$WORK/floorplan_$level.log" 2>&1
  if grep -q '^FLOORPLAN CHECK PASSED' "$WORK/floorplan_$level.log"; then
    echo "ok   floorplan of steq_$level"
  else
    grep -E '^FAIL|CHECK FAILED' "$WORK/floorplan_$level.log" | head -10
    echo "FAIL floorplan of steq_$level (log in $WORK/floorplan_$level.log)"
    failures=$((failures + 1))
  fi
done

# Cell figures
figure() {
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$WORK/figures_$1.log")
  if [ -z "$value" ]; then
    echo "FAIL no figure $2 for steq_$1" >&2
    echo -1
  else
    echo "$value"
  fi
}
FIGURES_ODB=$PART_ODB openroad -no_init -exit scripts/level_figures.tcl > "$WORK/figures_part.log" 2>&1
FIGURES_ODB=$NODE_ODB openroad -no_init -exit scripts/level_figures.tcl > "$WORK/figures_node.log" 2>&1
part_cells=$(figure part cells)
part_slvt=$(figure part slvt_cells)
part_srams=$(figure part srams)
node_cells=$(figure node cells)
node_slvt=$(figure node slvt_cells)
node_srams=$(figure node srams)
node_blocks=$(figure node blocks)

judge() {
  if awk "BEGIN { exit !($2) }"; then
    echo "ok   $1"
  else
    echo "FAIL $1"
    failures=$((failures + 1))
  fi
}

# SLVT at most 35% of each level's cells
for level in part node; do
  cells=$part_cells
  slvt=$part_slvt
  [ $level = node ] && cells=$node_cells && slvt=$node_slvt
  share=$(awk -v s="$slvt" -v c="$cells" 'BEGIN { printf "%.1f", (c > 0 ? 100 * s / c : 100) }')
  judge "SLVT share of steq_$level: $slvt of $cells cells, $share% (at most 35%)" "$cells > 0 && $share <= 35"
done

# 26 SRAMs, four partitions
srams=$((node_srams + node_blocks * part_srams))
judge "SRAMs: $node_srams in the top and $part_srams in each of $node_blocks partitions, $srams (26)" \
  "$srams == 26 && $node_blocks == 4"

# Cells as placed, against about 132,000 (within 10%)
total=$((node_cells + node_blocks * part_cells))
judge "cells as placed: $node_cells in the top and $part_cells in each partition, $total (132,000 within 10%)" \
  "$total >= 118800 && $total <= 145200 && $node_blocks == 4"

# Drop along the channel straps
# VDD nodes in the channels and the ring, below the strip, are fed only along
# the always-on straps there. Their worst drop is held to the top's share of
# 1.9% of 0.7 V.
csv=$NODE_OUT/ir/VDD.voltage.csv
if [ ! -s "$csv" ]; then
  echo "FAIL no drop figures: $csv is missing"
  failures=$((failures + 1))
else
  VOLTAGE_CSV=$csv NODE_ODB=$NODE_ODB openroad -no_init -exit scripts/channel_drop.tcl > "$WORK/channel_drop.log" 2>&1
  channel=$(awk '$1 == "CHANNEL_DROP" { print $2 }' "$WORK/channel_drop.log")
  if [ -z "$channel" ]; then
    tail -n 5 "$WORK/channel_drop.log"
    echo "FAIL no channel drop figure"
    failures=$((failures + 1))
  else
    judge "drop along the channel straps: $channel% of 0.7 V (at most 1.9%)" "$channel <= 1.9"
  fi
fi

if [ $failures -gt 0 ]; then
  echo "check_targets: FAIL, $failures targets missed"
  exit 1
fi
echo "check_targets: PASS"
