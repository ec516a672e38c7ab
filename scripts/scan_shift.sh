#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist in Icarus
# Usage: scripts/scan_shift.sh NETLIST CHAINS LEVEL [WORK]
#   NETLIST  netlist written from the stitched database
#   CHAINS   chains.txt of the same database: chain position instance inverted
#   LEVEL    part or node; at the node the partitions pass scan_in to scan_out
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: scan_shift.sh NETLIST CHAINS LEVEL [WORK]" >&2
  exit 2
fi
NETLIST=$(realpath "$1")
CHAINS=$(realpath "$2")
LEVEL=$3
WORK=$(realpath -m "${4:-$ROOT/build/scan/shift_$LEVEL}")
PLATFORM=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$WORK"

case $LEVEL in
  part) PORTS=4; DEFINES=() ;;
  node) PORTS=18; DEFINES=(-DNODE -DPARTITION_STUB) ;;
  *) echo "scan_shift: level is part or node, not $LEVEL" >&2; exit 2 ;;
esac

# Cell and memory models without their specify blocks, memories writing whole words
# The gates after a cell's timing label only fed the specify block, and
# dropping them saves a quarter of the time.
python3 "$ROOT/tests/benches/sim_models.py" "$WORK/models.v" "$PLATFORM"/stdcell/asap7sc7p5t_*.v 2> /dev/null
awk '/\/\/ Timing/ { timing = 1; print; next }
     timing && (/^\tassign/ || /endmodule/) { timing = 0 }
     /^\tassign delayed_[A-Za-z0-9]*__bar/ { next }
     !timing' "$WORK/models.v" > "$WORK/cells.v"
python3 "$ROOT/tests/benches/sim_models.py" "$WORK/memories.v" \
  "$PLATFORM/fakeram_256x128.v" "$PLATFORM/fakeram_256x64.v" "$PLATFORM/fakeram7_256x32.v" 2> /dev/null

# Chains for the bench
# At the node the supply sequencer's flops are the targets of the loads, and
# all but the counter's take every combination.
awk -v ports="$PORTS" -v level="$LEVEL" -v flops_file="$WORK/scan_flops.vh" '
  BEGIN { targets = 0; enumerated = 0 }
  /^#/ || NF == 0 { next }
  {
    chain = $1; position = $2; name = $3; inverted = $4
    if (position + 1 > length_of[chain]) length_of[chain] = position + 1
    if (position == length_of[chain] - 1) inverted_of[chain] = inverted
    gsub(/\\/, "", name)
    check[++flops] = sprintf("    if (edges > %d && dut.\\%s .QN !== (stream[%d * STREAM + edges - %d] ^ %d)) begin\n      errors = errors + 1;\n      if (errors <= 5) $display(\"ERROR after %%0d edges: %s is not at place %d of chain %d\", edges);\n    end", position, name, chain, position + 1, inverted, name, position, chain)
    if (level == "node" && name ~ /^u_supply\./) {
      target_chain[targets] = chain; target_position[targets] = position
      target_inverted[targets] = inverted; target_name[targets] = name
      if (name ~ /\.count/) target_enumerated[targets] = -1
      else target_enumerated[targets] = enumerated++
      targets++
    }
  }
  END {
    own = 0; shortest = -1; longest = 0
    for (chain in length_of) {
      own++
      if (length_of[chain] > longest) longest = length_of[chain]
      if (shortest < 0 || length_of[chain] < shortest) shortest = length_of[chain]
    }
    printf "  localparam CHAINS = %d;\n  localparam OWN_CHAINS = %d;\n", ports, own
    printf "  localparam SHORTEST = %d;\n  localparam LONGEST = %d;\n", shortest, longest
    printf "  localparam TARGETS = %d;\n  localparam ENUMERATED = %d;\n\n", targets, enumerated + 0
    printf "  function integer chain_length(input integer chain);\n    case (chain)\n"
    for (chain in length_of) printf "      %d: chain_length = %d;\n", chain, length_of[chain]
    printf "      default: chain_length = 0;\n    endcase\n  endfunction\n\n"
    printf "  function chain_inverted(input integer chain);\n    case (chain)\n"
    for (chain in length_of) printf "      %d: chain_inverted = %d;\n", chain, inverted_of[chain]
    printf "      default: chain_inverted = 0;\n    endcase\n  endfunction\n\n"
    split("chain position inverted enumerated", fields, " ")
    for (field = 1; field <= 4; field++) {
      printf "  function integer target_%s(input integer target);\n    case (target)\n", fields[field]
      for (target = 0; target < targets; target++) {
        if (fields[field] == "chain") value = target_chain[target]
        if (fields[field] == "position") value = target_position[target]
        if (fields[field] == "inverted") value = target_inverted[target]
        if (fields[field] == "enumerated") value = target_enumerated[target]
        printf "      %d: target_%s = %d;\n", target, fields[field], value
      }
      printf "      default: target_%s = 0;\n    endcase\n  endfunction\n\n", fields[field]
    }
    printf "  function read_target(input integer target);\n    case (target)\n" > flops_file
    for (target = 0; target < targets; target++) printf "      %d: read_target = dut.\\%s .QN;\n", target, target_name[target] > flops_file
    printf "      default: read_target = 1%sbx;\n    endcase\n  endfunction\n\n", "\047" > flops_file
    printf "  task check_flops(input integer edges, inout integer errors);\n    begin\n" > flops_file
    for (flop = 1; flop <= flops; flop++) print check[flop] > flops_file
    printf "    end\n  endtask\n" > flops_file
  }' "$CHAINS" > "$WORK/scan_chains.vh"

iverilog -g2012 "${DEFINES[@]}" -I "$WORK" -s scan_shift_tb -o "$WORK/scan_shift.vvp" \
  "$ROOT/tests/benches/scan_shift_tb.v" "$WORK/cells.v" "$WORK/memories.v" "$NETLIST" > "$WORK/compile.log" 2>&1 \
  || { tail -20 "$WORK/compile.log"; echo "scan_shift: FAIL, $LEVEL bench does not compile"; exit 1; }
vvp -n "$WORK/scan_shift.vvp" > "$WORK/shift.log" 2>&1 || true
grep "^ERROR" "$WORK/shift.log" | head -10 || true
if grep -q "^SCAN PASS" "$WORK/shift.log"; then
  echo "scan_shift: $LEVEL PASS, $(grep '^SCAN PASS' "$WORK/shift.log" | cut -d' ' -f3-)"
else
  echo "scan_shift: $LEVEL FAIL, $(grep '^SCAN FAIL' "$WORK/shift.log" | cut -d' ' -f3- || echo "no verdict (log in $WORK)")"
  exit 1
fi
