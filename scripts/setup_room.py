#!/usr/bin/env python3
# Bewick-CRE setup room by unit

import argparse
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="Endpoints with room for a spare gate, by capturing unit")
    parser.add_argument("table", help="tab-separated endpoint table of scripts/endpoint_classes.tcl")
    parser.add_argument("--room", type=float, default=60.0, help="setup slack in ps that one spliced gate needs")
    arguments = parser.parse_args()

    # Read every endpoint
    units = defaultdict(lambda: [0, 0, None])
    try:
        handle = open(arguments.table)
    except OSError as error:
        sys.exit(f"setup room: cannot read {arguments.table}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "start_unit", "end_unit"]:
            sys.exit(f"setup room: {arguments.table} is not an endpoint table (header {header[:3]})")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"setup room: {arguments.table}:{number}: unparsed line")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"setup room: {arguments.table}:{number}: slack '{fields[0]}' is not a number")
            unit = units[fields[2]]
            unit[0] += 1
            unit[1] += slack >= arguments.room
            unit[2] = slack if unit[2] is None else min(unit[2], slack)
    if not units:
        sys.exit(f"setup room: {arguments.table} lists no endpoint")

    # Print the table
    total = sum(unit[0] for unit in units.values())
    roomy = sum(unit[1] for unit in units.values())
    print(f"setup room: {total} setup endpoints at SS, {roomy} with at least {arguments.room:.0f} ps")
    print(f"{'capturing unit':34} {'endpoints':>9} {'>= ' + format(arguments.room, '.0f') + ' ps':>9} {'share':>6} {'worst ps':>9}")
    for name, (count, room, worst) in sorted(units.items()):
        print(f"{name:34} {count:9d} {room:9d} {100.0 * room / count:5.0f}% {worst:9.1f}")


if __name__ == "__main__":
    main()
