#!/usr/bin/env python3
"""Clock nets' non-default rule after the repair stage"""

import argparse
import random
import re
import sys


# Read the NETS section of a DEF
# Each net maps to its rule and its routing, one entry per path statement with the spacing
# folded, sorted, so that the same wires written in another order compare equal.
def read_nets(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"clock_ndr: cannot read {path}: {error}")
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"clock_ndr: no NETS section in {path}")
    declared = int(match.group(1))
    nets = {}
    for statement in match.group(2).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"clock_ndr: unparsed line in {path}: {statement[:80]}")
        name = statement[2:].split(None, 1)[0]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]
        paths = sorted(" ".join(part.split()) for part in routing)
        nets[name] = (rule.group(1) if rule else None, paths)
    if len(nets) != declared:
        sys.exit(f"clock_ndr: {path} declares {declared} nets and holds {len(nets)}")
    return nets


def read_list(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"clock_ndr: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="DEF of the routed database, before the repair stage")
    parser.add_argument("repaired", help="DEF of the repaired database")
    parser.add_argument("rerouted", help="nets that the repair stage routed again with their rule")
    parser.add_argument("--fault", action="store_true",
                        help="drop one wire of one clock net from the repaired DEF first")
    args = parser.parse_args()

    # Read both layouts and the repair stage's list
    print(f"clock_ndr: reading {args.routed}")
    before = read_nets(args.routed)
    print(f"clock_ndr: reading {args.repaired}")
    after = read_nets(args.repaired)
    rerouted = read_list(args.rerouted)
    ruled = sorted(name for name, (rule, _) in before.items() if rule)
    if not ruled:
        sys.exit("clock_ndr: no net of the routed DEF has a non-default rule")
    print(f"clock_ndr: {len(ruled)} nets with a non-default rule after routing, "
          f"{len(rerouted)} routed again with it by the repair stage")

    # Plant a fault: one wire of a held clock net lost, as a route without the rule would leave
    if args.fault:
        held = [name for name in ruled if name not in rerouted and len(after[name][1]) > 2]
        name = random.Random(1).choice(held)
        rule, paths = after[name]
        after[name] = (rule, paths[1:])
        print(f"clock_ndr: fault: one wire of {name} dropped")

    # Hold every ruled net to its rule and its wires
    failures = []
    for name in ruled:
        rule, paths = before[name]
        if name not in after:
            failures.append(f"{name} is gone")
            continue
        new_rule, new_paths = after[name]
        if new_rule != rule:
            failures.append(f"{name} has rule {new_rule}, not {rule}")
        elif new_paths != paths and name not in rerouted:
            failures.append(f"{name} has other wires and was not routed again with its rule")
    for name in sorted(rerouted):
        if name not in after or after[name][0] is None:
            failures.append(f"{name} is listed as routed with its rule but has none")
    changed = sum(1 for name in ruled if name in after and after[name][1] != before[name][1])
    print(f"clock_ndr: {changed} ruled nets have other wires than after routing, "
          f"{len(rerouted)} listed as routed again with the rule")
    for failure in failures[:20]:
        print(f"clock_ndr: {failure}")
    if failures:
        print(f"clock_ndr: FAIL: {len(failures)} clock nets do not keep the tree's rule")
        return 1
    print("clock_ndr: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
