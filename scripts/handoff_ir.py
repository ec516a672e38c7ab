#!/usr/bin/env python3
"""Static IR drop of every rail for hand-off, from sign-off's drop analysis of both levels."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

PARTITION = re.compile(r"u_part\d+$")
SCALE = 1.25
LIMIT = 3.0


def fail(message):
    print(f"IR FAILED: {message}")
    sys.exit(1)


def read_log(path):
    text = path.read_text() if path.is_file() else ""
    values = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"),
                       ("worst", "Worstcase IR drop"), ("percent", "Percentage drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            fail(f"no '{label}' in {path}")
        values[key] = float(match.group(1))
    return values


def read_rail(folder, net):
    log = read_log(folder / "ir" / f"{net}.log")
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    ground = log["supply"] == 0.0
    rows = []
    with path.open(newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"unreadable line in {path}: {row}")
            drop = volts if ground else log["supply"] - volts
            rows.append((drop, row["Instance"], row["Terminal"]))
    if not rows:
        fail(f"no instance in {path}")

    # The log gives three digits, so its worst drop must agree with the file's
    # to within rounding, or the two come from different runs.
    worst = max(rows)
    if not math.isclose(worst[0], log["worst"], rel_tol=0.01, abs_tol=5e-5):
        fail(f"{path} gives {worst[0] * 1e3:.2f} mV, its log {log['worst'] * 1e3:.2f} mV")
    return {"net": net, "log": log, "rows": rows, "worst": worst}


def rails(folder):
    names = sorted(path.name[:-len(".voltage.csv")] for path in (folder / "ir").glob("*.voltage.csv"))
    if not names:
        fail(f"no drop analysis in {folder / 'ir'}")
    return {name: read_rail(folder, name) for name in names}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("node", type=Path, help="sign-off output folder of steq_node")
    parser.add_argument("part", type=Path, help="sign-off output folder of steq_part")
    parser.add_argument("report", type=Path)
    arguments = parser.parse_args()

    node = rails(arguments.node)
    part = rails(arguments.part)
    for expected in ("VDD", "VDD_SW", "VSS"):
        if expected not in node:
            fail(f"no {expected} analysis at the node")
    supply = max(rail["log"]["supply"] for rail in node.values())
    if supply <= 0:
        fail("no supply voltage in the node's logs")

    lines = ["Static IR drop at the workload's power, from sign-off's drop analysis",
             f"node {arguments.node}", f"partition {arguments.part}",
             f"supply {supply:.3f} V, limit {LIMIT:.1f}% at {SCALE} times the workload's power "
             f"({LIMIT / SCALE:.1f}% at the workload's power)",
             "The SRAMs' power rests on the fakerams' typical-only views, so every figure is an estimate.", ""]

    # Each level alone
    lines.append("Each level alone")
    lines.append(f"  {'level':<10} {'rail':<7} {'power mW':>9} {'worst mV':>9} {'%':>6}  worst instance")
    for level, found in (("steq_node", node), ("steq_part", part)):
        for name, rail in found.items():
            drop, instance, _ = rail["worst"]
            lines.append(f"  {level:<10} {name:<7} {rail['log']['power'] * 1e3:9.1f} {drop * 1e3:9.2f} "
                         f"{100 * drop / supply:6.2f}  {instance}")
    lines.append("")

    # Top and partition added
    # A partition's pins see the top's drop at its terminal, and its own
    # analysis starts from there, so the two add at every partition.
    lines.append("Top and partitions added")
    lines.append(f"  {'rail':<7} {'top mV':>7} {'part mV':>8} {'total mV':>9} {'%':>6} "
                 f"{'% x1.25':>8}  {'verdict':<7}  worst instance")
    verdicts = []
    for name in ("VDD", "VDD_SW", "VSS"):
        worst = None
        for drop, instance, terminal in node[name]["rows"]:
            inner = (0.0, "")
            if PARTITION.match(instance):
                if terminal not in part:
                    fail(f"{instance} is on {name} through its {terminal}, which the partition's analysis lacks")
                inner_drop, inner_instance, _ = part[terminal]["worst"]
                inner = (inner_drop, f"/{inner_instance}")
            total = drop + inner[0]
            if worst is None or total > worst[0]:
                worst = (total, drop, inner[0], instance + inner[1])
        total, top, inner, instance = worst
        percent = 100 * total / supply
        verdict = "within" if percent * SCALE <= LIMIT else "over"
        lines.append(f"  {name:<7} {top * 1e3:7.2f} {inner * 1e3:8.2f} {total * 1e3:9.2f} {percent:6.2f} "
                     f"{percent * SCALE:8.2f}  {verdict:<7}  {instance}")
        verdicts.append(f"IR {name} top {100 * top / supply:.2f}% partition {100 * inner / supply:.2f}% "
                        f"total {percent:.2f}% at workload {percent * SCALE:.2f}% at x{SCALE} "
                        f"limit {LIMIT:.1f}% {verdict}")
    lines.append("")
    lines.extend(verdicts)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(verdicts))


if __name__ == "__main__":
    main()
