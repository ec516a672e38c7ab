#!/usr/bin/env bash
# Top drop to the partition landings, on the node's sign-off run by default
# Usage: scripts/top_drop.sh [--lumped] [--work DIR] [--timeout SECONDS]
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=$ROOT/build
WORK=$BUILD/top_drop
TIMEOUT=1800
while [ $# -gt 0 ]; do
  case $1 in
    --lumped) export TOP_DROP_LUMPED=1; shift ;;
    --work) WORK=$(realpath -m "$2"); shift 2 ;;
    --timeout) TIMEOUT=$2; shift 2 ;;
    *) echo "top_drop: unknown argument $1" >&2; exit 2 ;;
  esac
done

export TOP_SIGNOFF=${TOP_SIGNOFF:-$BUILD/signoff/steq_node}
export TOP_PART_SIGNOFF=${TOP_PART_SIGNOFF:-$BUILD/signoff/steq_part}
export TOP_ODB=${TOP_ODB:-$TOP_SIGNOFF/layout/final.odb}
export TOP_SOURCES=${TOP_SOURCES:-$ROOT/signoff/steq_node_sources.toml}
export TOP_PART_SOURCES=${TOP_PART_SOURCES:-$ROOT/signoff/steq_part_sources.toml}
export TOP_LIMITS=${TOP_LIMITS:-$ROOT/signoff/steq_node.limits.toml}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export TOP_OUT=$WORK
mkdir -p "$WORK"

# A crash or a time-out leaves no verdict line, and that is a fail too.
timeout "$TIMEOUT" openroad -no_init -exit -threads 4 "$ROOT/scripts/top_drop.tcl" 2>&1 | tee "$WORK/top_drop.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -qx 'TOP DROP PASS' "$WORK/top_drop.log"; then
  grep -qx 'TOP DROP FAIL' "$WORK/top_drop.log" || echo "TOP DROP FAIL"
  exit 1
fi
