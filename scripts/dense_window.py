#!/usr/bin/env python3
"""Steady window of the dense run"""

import argparse
import sys

PORTS = ("clk", "rate_valid", "rate_ready")


def read_ports(handle):
    """VCD codes of the design's clk and rate handshake, from the header."""
    codes, scope = {}, []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope[-1:] == ["dut"] and words[4] in PORTS:
            codes[words[3]] = words[4]
        elif words[0] == "$enddefinitions":
            break
    return codes


def rate_edges(handle, codes):
    """(edge number, time in ps) of each rising clk edge that takes a rate."""
    now = {port: "x" for port in PORTS}
    before = dict(now)
    edges, taken, time = 0, [], 0
    for line in handle:
        line = line.strip()
        if not line:
            continue
        if line[0] == "#":
            # Sample as things stood before the edge, whatever order the step lists them in.
            if now["clk"] == "1" and before["clk"] == "0":
                edges += 1
                if before["rate_valid"] == "1" and before["rate_ready"] == "1":
                    taken.append((edges, time))
            before = dict(now)
            time = int(line[1:])
            continue
        value, code = line[1:].split() if line[0] == "b" else (line[0], line[1:])
        if code in codes:
            now[codes[code]] = value
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="VCD of the dense run with the ports of dut")
    parser.add_argument("--skip-first", type=int, default=1, help="rates left out at the start")
    parser.add_argument("--skip-last", type=int, default=2, help="rates left out at the end")
    args = parser.parse_args()

    with open(args.vcd) as handle:
        codes = read_ports(handle)
        missing = set(PORTS) - set(codes.values())
        if missing:
            sys.exit("dense window: not in the VCD: " + " ".join(sorted(missing)))
        taken = rate_edges(handle, codes)

    # keep whole candidate periods away from both ends
    first, last = args.skip_first, len(taken) - 1 - args.skip_last
    if last - first < 2:
        sys.exit("dense window: %d rates taken, too few for a window" % len(taken))
    steps = [taken[index + 1][0] - taken[index][0] for index in range(first, last)]
    print("dense window: %d rates taken, the window runs from rate %d to rate %d" % (len(taken), first, last))
    print("dense window: %d periods of %d to %d cycles" % (len(steps), min(steps), max(steps)))
    if min(steps) != max(steps):
        sys.exit("dense window: the rates are not evenly spaced, so the stream is not steady")

    print("from_ns = %.3f" % (taken[first][1] / 1000))
    print("to_ns = %.3f" % (taken[last][1] / 1000))


if __name__ == "__main__":
    main()
