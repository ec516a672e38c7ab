#!/usr/bin/env bash
# Hand-off views and reports of the node and its partition
# Usage: scripts/handoff_views.sh OUT NODE_FINAL_PREFIX PART_FINAL_PREFIX NODE_SIGNOFF PART_SIGNOFF PART_VIEWS
set -uo pipefail

fail() {
  echo "VIEWS FAILED: $*"
  exit 1
}

[ $# -eq 6 ] || fail "usage: $0 OUT NODE_FINAL_PREFIX PART_FINAL_PREFIX NODE_SIGNOFF PART_SIGNOFF PART_VIEWS"
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$(realpath -m "$1")
NODE=$(realpath -m "$2")
PART=$(realpath -m "$3")
NODE_SIGNOFF=$(realpath -m "$4")
PART_SIGNOFF=$(realpath -m "$5")
PART_VIEWS=$(realpath -m "$6")
THREADS=4
MODES="func shift mbist"
cd "$ROOT"

for tool in openroad sta python3 timeout cmp; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Inputs
inputs=("$NODE".{odb,v,gds} "$PART".{odb,v,gds} "$PART_VIEWS"/steq_part{.lef,_ss.lib,_ff.lib})
for signoff in "$NODE_SIGNOFF" "$PART_SIGNOFF"; do
  inputs+=("$signoff/layout/final.v" "$signoff"/parasitics/{SS,TT,FF}.spef)
  for mode in $MODES; do
    inputs+=("$signoff/timing/$mode"/{SS,TT,FF}/effective.sdc)
  done
done
inputs+=("$NODE_SIGNOFF"/ir/{VDD,VDD_SW,VSS}.{voltage.csv,log} "$PART_SIGNOFF"/ir/{VDD,VSS}.{voltage.csv,log})
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "input $file is missing or empty"
done

# Sign-off's parasitics, constraints and drop belong to the netlist it ran on,
# so that netlist must be the one handed off.
cmp -s "$NODE.v" "$NODE_SIGNOFF/layout/final.v" || fail "$NODE_SIGNOFF ran on another netlist than $NODE.v"
cmp -s "$PART.v" "$PART_SIGNOFF/layout/final.v" || fail "$PART_SIGNOFF ran on another netlist than $PART.v"
for level in steq_node steq_part; do
  netlist=$NODE.v
  [ $level = steq_part ] && netlist=$PART.v
  ports=$(awk -v top="module $level " 'index($0, top) == 1 { on = 1 } on { print } on && /\);/ { exit }' "$netlist")
  for port in scan_en scan_in scan_out; do
    grep -qw "$port" <<< "$ports" || fail "$netlist has no $port port on $level"
  done
done

rm -rf "$OUT"/{gds,lef,lib,verilog,spef,sdc,reports,logs}
mkdir -p "$OUT"/{gds,lef,lib,verilog,spef,sdc,reports/timing,logs}
: > "$OUT/reports/run_times.txt"

# Runs one tool session, logged and timed; a non-zero exit or an error line
# in the log stops the hand-off.
session() {
  local name=$1
  shift
  local log=$OUT/logs/$name.log
  local start=$SECONDS
  timeout 3600 "$@" > "$log" 2>&1
  local status=$?
  printf '%-28s %5d s\n' "$name" $((SECONDS - start)) >> "$OUT/reports/run_times.txt"
  [ $status -eq 0 ] || fail "session $name exited with $status (log $log)"
  if grep -q -E '^(\[ERROR|Error)' "$log"; then
    fail "session $name logged an error (log $log)"
  fi
}

# Copies
copy() {
  cp "$1" "$2" || fail "cannot copy $1 to $2"
}
start=$SECONDS
copy "$NODE.gds" "$OUT/gds/steq_node.gds"
copy "$PART.gds" "$OUT/gds/steq_part.gds"
copy "$NODE.v" "$OUT/verilog/steq_node.v"
copy "$PART.v" "$OUT/verilog/steq_part.v"
for corner in SS TT FF; do
  copy "$NODE_SIGNOFF/parasitics/$corner.spef" "$OUT/spef/steq_node_$corner.spef"
  copy "$PART_SIGNOFF/parasitics/$corner.spef" "$OUT/spef/steq_part_$corner.spef"
  for mode in $MODES; do
    copy "$NODE_SIGNOFF/timing/$mode/$corner/effective.sdc" "$OUT/sdc/steq_node_${mode}_$corner.sdc"
    copy "$PART_SIGNOFF/timing/$mode/$corner/effective.sdc" "$OUT/sdc/steq_part_${mode}_$corner.sdc"
  done
done
printf '%-28s %5d s\n' copies $((SECONDS - start)) >> "$OUT/reports/run_times.txt"

# Partition views
# The partition's own view script writes them, as for the node's build, but
# from sign-off's extraction of each corner.
for corner in SS FF; do
  session part_model_$corner env PART_ODB="$PART.odb" PART_SPEF="$PART_SIGNOFF/parasitics/$corner.spef" \
    VIEWS_DIR="$OUT/lib" VIEWS_CORNER=$corner \
    openroad -no_init -exit -threads $THREADS flow/steq_node/partition_views.tcl
done
mv "$OUT/lib/steq_part.lef" "$OUT/lef/steq_part.lef" || fail "the partition's abstract was not written"

# Node views
for corner in SS FF; do
  lower=$(tr 'A-Z' 'a-z' <<< $corner)
  session node_model_$corner env MODEL_ODB="$NODE.odb" MODEL_SPEF="$NODE_SIGNOFF/parasitics/$corner.spef" \
    MODEL_CORNER=$corner MODEL_PART_LIB="$PART_VIEWS/steq_part_$lower.lib" MODEL_DIR="$OUT/lib" \
    openroad -no_init -exit -threads $THREADS scripts/handoff_timing_model.tcl
done
mv "$OUT/lib/steq_node.lef" "$OUT/lef/steq_node.lef" || fail "the node's abstract was not written"

# Clock-tree arcs of the views
arcs_log=$OUT/logs/clock_tree_arcs.log
python3 scripts/check_clock_tree_arcs.py "$OUT"/lib/steq_{node,part}_{ss,ff}.lib > "$arcs_log" 2>&1 \
  || fail "clock-tree arcs: $(grep -m 1 '^FAIL' "$arcs_log" || tail -n 1 "$arcs_log")"
grep -q '^CLOCK TREE ARCS PASS' "$arcs_log" || fail "no verdict from check_clock_tree_arcs.py (log $arcs_log)"

# Timing of each level, mode and corner
for level in steq_part steq_node; do
  netlist=$PART.v
  signoff=$PART_SIGNOFF
  if [ $level = steq_node ]; then
    netlist=$NODE.v
    signoff=$NODE_SIGNOFF
  fi
  for mode in $MODES; do
    for corner in SS FF; do
      lower=$(tr 'A-Z' 'a-z' <<< $corner)
      report=$OUT/reports/timing/${level}_${mode}_$corner.rpt
      session timing_${level}_${mode}_$corner env REPORT_LEVEL=$level REPORT_MODE=$mode REPORT_CORNER=$corner \
        REPORT_NETLIST="$netlist" REPORT_SPEF="$signoff/parasitics/$corner.spef" \
        REPORT_SDC="$OUT/sdc/${level}_${mode}_$corner.sdc" REPORT_PART_LIB="$PART_VIEWS/steq_part_$lower.lib" \
        REPORT_FILE="$report" sta -no_init -exit -threads $THREADS scripts/handoff_timing_report.tcl
      grep -q "^TIMING $level $mode $corner setup " "$report" || fail "no result line in $report"
    done
  done
done

# Flat timing
# flat_timing.sh runs three single-thread sessions at a time and exits
# non-zero on a negative slack, which is a finding here. Only a session
# without a result, or with unannotated nets, stops the hand-off.
start=$SECONDS
scripts/flat_timing.sh "$NODE_SIGNOFF" "$PART_SIGNOFF" "$OUT/logs/flat" > "$OUT/reports/flat_timing.txt" 2>&1
printf '%-28s %5d s\n' flat_timing $((SECONDS - start)) >> "$OUT/reports/run_times.txt"
if grep -q '^FAIL' "$OUT/reports/flat_timing.txt"; then
  fail "flat timing: $(grep -m 1 '^FAIL' "$OUT/reports/flat_timing.txt")"
fi
[ "$(grep -c '^FLAT ' "$OUT/reports/flat_timing.txt")" -eq 6 ] || fail "flat timing gave no six results"

# Static IR drop
start=$SECONDS
python3 scripts/handoff_ir.py "$NODE_SIGNOFF" "$PART_SIGNOFF" "$OUT/reports/ir_drop.txt" > "$OUT/logs/ir.log" 2>&1 \
  || fail "IR summary: $(tail -n 1 "$OUT/logs/ir.log")"
printf '%-28s %5d s\n' ir_drop $((SECONDS - start)) >> "$OUT/reports/run_times.txt"
[ "$(grep -c '^IR ' "$OUT/reports/ir_drop.txt")" -eq 3 ] || fail "IR summary has no line for every rail"

# Partition views against the node's
compare=$OUT/reports/partition_views.txt
: > "$compare"
for file in steq_part.lef steq_part_ss.lib steq_part_ff.lib; do
  written=$OUT/lib/$file
  [ "$file" = steq_part.lef ] && written=$OUT/lef/$file
  if cmp -s "$written" "$PART_VIEWS/$file"; then
    echo "$file equals the node's view in $PART_VIEWS" >> "$compare"
  else
    echo "$file differs from the node's view in $PART_VIEWS in $(diff "$written" "$PART_VIEWS/$file" | grep -c '^<') lines" >> "$compare"
  fi
done

# Summary
summary=$OUT/reports/summary.txt
{
  echo "Hand-off of $NODE and $PART"
  echo "sign-off runs $NODE_SIGNOFF and $PART_SIGNOFF, partition views $PART_VIEWS"
  echo
  echo "Timing on the final netlists with sign-off's parasitics and effective constraints (ps)"
  printf '  %-10s %-6s %-6s %9s %9s\n' level mode corner setup hold
  for report in "$OUT"/reports/timing/*.rpt; do
    read -r _ level mode corner _ setup _ _ _ _ _ hold _ <<< "$(grep '^TIMING ' "$report")"
    printf '  %-10s %-6s %-6s %9s %9s\n' "$level" "$mode" "$corner" "$setup" "$hold"
  done
  echo
  echo "Flat timing"
  grep '^FLAT ' "$OUT/reports/flat_timing.txt" | sed 's/^/  /'
  echo
  echo "Static IR drop"
  grep '^IR ' "$OUT/reports/ir_drop.txt" | sed 's/^/  /'
  echo
  echo "Partition views"
  sed 's/^/  /' "$compare"
  echo
  echo "Run times"
  sed 's/^/  /' "$OUT/reports/run_times.txt"
} > "$summary"

# Outputs
expected=("$OUT"/gds/steq_{node,part}.gds "$OUT"/lef/steq_{node,part}.lef
  "$OUT"/lib/steq_{node,part}_{ss,ff}.lib "$OUT"/verilog/steq_{node,part}.v
  "$OUT"/spef/steq_{node,part}_{SS,TT,FF}.spef "$OUT"/reports/{summary,flat_timing,ir_drop}.txt)
for level in steq_node steq_part; do
  for mode in $MODES; do
    expected+=("$OUT"/sdc/${level}_${mode}_{SS,TT,FF}.sdc "$OUT"/reports/timing/${level}_${mode}_{SS,FF}.rpt)
  done
done
for file in "${expected[@]}"; do
  [ -s "$file" ] || fail "output $file is missing or empty"
done
cat "$summary"
echo
echo "VIEWS PASS: ${#expected[@]} files in $OUT"
for file in "${expected[@]}"; do
  echo "  ${file#$OUT/}"
done
