#!/usr/bin/env bash
# Name check of the node's UPF against the final netlists
# Usage: scripts/check_upf.sh UPF NODE_NETLIST PART_NETLIST
#
# Shows that every instance, port, pin and signal that the UPF names exists
# in the final netlists of the node (steq_node) and the partition
# (steq_part), and that every line of the UPF is one it can read. Prints
# 'UPF CHECK PASS' with counts, or a FAIL line for each fault and
# 'UPF CHECK FAILED' (exit status 1). How each UPF name maps to the
# netlists is written at the top of scripts/check_upf.py.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/check_upf.sh UPF NODE_NETLIST PART_NETLIST"
  echo "UPF CHECK FAILED: wrong arguments"
  exit 2
fi
missing=0
for file in "$@"; do
  if [ ! -r "$file" ] || [ ! -f "$file" ]; then
    echo "FAIL $file: no such readable file"
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  echo "UPF CHECK FAILED: $missing files missing"
  exit 1
fi

output=$(python3 "$(dirname "$0")/check_upf.py" "$1" "$2" "$3" 2>&1)
status=$?
printf '%s\n' "$output"
if [ $status -ne 0 ]; then
  # A crash of the name checker is a failure too, and must say so.
  grep -q '^UPF CHECK FAILED' <<< "$output" || echo "UPF CHECK FAILED: check_upf.py exited with status $status"
  exit 1
fi
grep -q '^UPF CHECK PASS' <<< "$output" || { echo "UPF CHECK FAILED: no verdict from check_upf.py"; exit 1; }
