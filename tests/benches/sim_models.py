#!/usr/bin/env python3
"""Simulation copies of the platform's cell and memory models for Icarus."""

import argparse
import re
import sys

DEFINITION = re.compile(r"^\s*(module|primitive)\s+(\w+)", re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")
OR_WRITE = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);")
VARIANTS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


def definitions(text):
    """Split a model file into its module and primitive definitions."""
    starts = [match.start() for match in DEFINITION.finditer(text)]
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        closing = max(body.rfind("endmodule"), body.rfind("endprimitive"))
        if closing >= 0:
            body = body[:body.index("\n", closing) + 1] if "\n" in body[closing:] else body + "\n"
        yield DEFINITION.match(body).group(2), body


def simplify(body):
    # The specify block drives the delayed_ copies of the pins through
    # $setuphold, so without it we drive them straight from the pins.
    body = SPECIFY.sub("", body)
    pins = sorted(set(DELAYED.findall(body)))
    if pins:
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
        closing = body.rindex("endmodule")
        body = body[:closing] + assigns + body[closing:]
    # The platform's memory models OR new data into the word.
    return OR_WRITE.sub("mem[addr_in] <= wd_in;", body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    seen = set()
    lines = ["`timescale 1ns/1ps\n"]
    for path in arguments.models:
        with open(path) as handle:
            text = handle.read()
        for name, body in definitions(text):
            names = [name]
            # Only the RVT models are installed, and the other thresholds
            # have the same function.
            if name.endswith(VARIANTS[0]):
                names = [name[: -len(VARIANTS[0])] + suffix for suffix in VARIANTS]
            body = simplify(body)
            for variant in names:
                if variant in seen:
                    continue
                seen.add(variant)
                kind = "primitive" if body.lstrip().startswith("primitive") else "celldefine"
                text_out = re.sub(r"\b%s\b" % re.escape(name), variant, body, count=1)
                if kind == "celldefine":
                    text_out = "`celldefine\n" + text_out + "`endcelldefine\n"
                lines.append(text_out)
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.output}: {len(seen)} definitions", file=sys.stderr)


if __name__ == "__main__":
    main()
