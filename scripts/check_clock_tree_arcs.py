#!/usr/bin/env python3
"""Clock-tree arcs of Liberty views: every max_clock_tree_path value must be at
least the min_clock_tree_path value of the same pin, timing_sense and edge.

Usage: scripts/check_clock_tree_arcs.py LIB...

A file that cannot be read, holds no clock-tree arc, or has a max arc without
its min (or the reverse) fails as well.
"""

import re
import sys

TOKEN = re.compile(
    r"(?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<name>\w+)\s*:\s*(?P<value>[^;]*);"
    r"|(?P<complex>\w+)\s*\((?P<values>[^)]*)\)\s*;"
)
EDGES = ("cell_rise", "cell_fall")


def read_arcs(path):
    """Clock-tree values as {(pin, sense, edge): {"min": [...], "max": [...]}}."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")

    arcs = {}
    stack = []
    timing = None
    for match in TOKEN.finditer(text):
        if match.group("open"):
            group = match.group("open")
            stack.append((group, match.group("args").strip().strip('"')))
            if group == "timing":
                timing = {"tables": {}}
        elif match.group("close"):
            if not stack:
                raise ValueError("unbalanced braces")
            group, _ = stack.pop()
            if group != "timing":
                continue
            kind = re.fullmatch(r"(min|max)_clock_tree_path", timing.get("timing_type", ""))
            if kind:
                pins = [args for name, args in stack if name == "pin"]
                if not pins:
                    raise ValueError("clock-tree arc outside a pin")
                sense = timing.get("timing_sense", "")
                for edge in EDGES:
                    if edge in timing["tables"]:
                        arcs.setdefault((pins[-1], sense, edge), {})[kind.group(1)] = timing["tables"][edge]
            timing = None
        elif match.group("name") and timing is not None and stack[-1][0] == "timing":
            timing[match.group("name")] = match.group("value").strip().strip('"')
        elif match.group("complex") == "values" and timing is not None and stack[-1][0] in EDGES:
            numbers = re.sub(r'["\s]', "", match.group("values"))
            timing["tables"][stack[-1][0]] = [float(number) for number in numbers.split(",")]
    if stack:
        raise ValueError("unbalanced braces")
    return arcs


def main(paths):
    if not paths:
        print("CLOCK TREE ARCS FAILED: no Liberty files given")
        return 1
    faults = 0
    pairs = 0
    for path in paths:
        try:
            arcs = read_arcs(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: cannot be read ({error})")
            faults += 1
            continue
        if not arcs:
            print(f"FAIL {path}: no clock-tree arc")
            faults += 1
            continue
        for (pin, sense, edge), bounds in sorted(arcs.items()):
            if set(bounds) != {"min", "max"}:
                print(f"FAIL {path} pin {pin} {sense} {edge}: only a {' '.join(bounds)}_clock_tree_path")
                faults += 1
                continue
            low, high = bounds["min"], bounds["max"]
            if len(low) != len(high):
                print(f"FAIL {path} pin {pin} {sense} {edge}: min and max tables differ in size")
                faults += 1
                continue
            pairs += 1
            for early, late in zip(low, high):
                if late < early:
                    print(f"FAIL {path} pin {pin} {sense} {edge}: max_clock_tree_path {late} "
                          f"below min_clock_tree_path {early}")
                    faults += 1
                    break
    if faults:
        print(f"CLOCK TREE ARCS FAILED: {faults} faults in {len(paths)} files")
        return 1
    print(f"CLOCK TREE ARCS PASS: {pairs} min and max pairs in {len(paths)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
