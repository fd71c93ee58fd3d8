#!/usr/bin/env python3
# Clock gate Liberty for scan shift timing

# The kit's ICG cells give their falling CLK to GCLK arc the condition (ENA) + (!ENA * SE), and
# OpenSTA disables the arc without a condition, the gate's only rising one, whenever case
# analysis makes that condition true. With scan_en held at 1 no rising edge then passes a gate.
# The copy drops that one condition and changes nothing else.

import argparse
import gzip
import pathlib
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
RELATED_CLOCK = re.compile(r'^\s*related_pin\s*:\s*"CLK"\s*;')


def read_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines(keepends=True)


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file with the ICG cells' CLK to GCLK condition dropped.")
    parser.add_argument("source", type=pathlib.Path, help="the kit's Liberty file, .lib or .lib.gz")
    parser.add_argument("output", type=pathlib.Path, help="the copy to write")
    args = parser.parse_args()

    # Follow the group nesting and drop the condition in each ICG cell's GCLK timing on CLK
    groups = []
    gates = []
    dropped = {}
    related_clock = False
    kept = []
    for line in read_lines(args.source):
        names = [group[0] for group in groups]
        inside_arc = (len(groups) >= 3 and groups[-1][0] == "timing" and groups[-2] == ("pin", "GCLK")
                      and "cell" in names and groups[names.index("cell")][1].startswith("ICG"))
        if inside_arc and RELATED_CLOCK.match(line):
            related_clock = True
        if inside_arc and related_clock and CONDITION.match(line):
            cell = groups[names.index("cell")][1]
            dropped[cell] = dropped.get(cell, 0) + 1
            continue
        kept.append(line)

        match = GROUP.match(line)
        for _ in range(line.count("{")):
            groups.append((match.group(1), match.group(2)) if match else ("", ""))
            match = None
            if groups[-1][0] == "cell" and groups[-1][1].startswith("ICG"):
                gates.append(groups[-1][1])
            if groups[-1][0] == "timing":
                related_clock = False
        for _ in range(line.count("}")):
            if not groups:
                sys.exit(f"clock_gate_liberty: {args.source} closes more groups than it opens")
            groups.pop()

    # Refuse a file whose clock gates do not read as expected
    if groups:
        sys.exit(f"clock_gate_liberty: {args.source} ends inside {len(groups)} open groups")
    if not gates:
        sys.exit(f"clock_gate_liberty: {args.source} has no ICG cell")
    wrong = [gate for gate in gates if dropped.get(gate) != 1]
    if wrong:
        sys.exit(f"clock_gate_liberty: the CLK to GCLK condition was not found exactly once in {', '.join(wrong)}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(kept))
    print(f"clock_gate_liberty: dropped the CLK to GCLK condition of {len(gates)} ICG cells "
          f"({gates[0]} to {gates[-1]}) -> {args.output}")


if __name__ == "__main__":
    main()
