#!/usr/bin/env python3
"""Traffic window of a bench run: the first accepted header and the last rate taken.

Reads a VCD that holds the top-level ports of the design under test (``dut``) and prints the
time of the first rising clk edge at which hdr_valid and hdr_ready are both high, and of the
last one at which rate_valid and rate_ready are. Values are sampled as they stand just before
each edge. Exits non-zero if a signal is missing or no transfer is found.
"""
import sys

import sys
if len(sys.argv) != 2:
    sys.exit('usage: traffic_window.py RUN.vcd')
f=open(sys.argv[1]); want={'dut.clk','dut.hdr_valid','dut.hdr_ready','dut.rate_valid','dut.rate_ready'}
ids={}; scope=[]
for line in f:
    line=line.strip()
    if line.startswith('$scope'): scope.append(line.split()[2]); continue
    if line.startswith('$upscope'): scope.pop(); continue
    if line.startswith('$var'):
        p=line.split(); name='.'.join(scope[1:]+[p[4]])
        if name in want: ids[p[3]]=name
        continue
    if line.startswith('$enddefinitions'): break
# Values as they stood at the end of the previous time step, so that a change made in the same
# step as a clock edge counts after that edge, whatever order the VCD lists it in
val = {n: 'x' for n in want}
settled = dict(val)
t = 0
first_hdr = None
last_rate = None
n_hdr = 0
n_rate = 0


def edge(time):
    global first_hdr, last_rate, n_hdr, n_rate
    if settled['dut.hdr_valid'] == '1' and settled['dut.hdr_ready'] == '1':
        n_hdr += 1
        if first_hdr is None:
            first_hdr = time
    if settled['dut.rate_valid'] == '1' and settled['dut.rate_ready'] == '1':
        n_rate += 1
        last_rate = time


for line in f:
    line = line.strip()
    if not line:
        continue
    if line[0] == '#':
        if val['dut.clk'] == '1' and settled['dut.clk'] == '0':
            edge(t)
        settled = dict(val)
        t = int(line[1:])
        continue
    if line[0] == 'b':
        v, i = line[1:].split()
    else:
        v, i = line[0], line[1:]
    if i in ids:
        val[ids[i]] = v
missing = sorted(want - set(ids.values()))
if missing:
    sys.exit("traffic window: not in the VCD: " + " ".join(missing))
if first_hdr is None or last_rate is None:
    sys.exit(f"traffic window: no header or no rate transfer found ({n_hdr} headers, {n_rate} rates)")
print(f"traffic window: {n_hdr} header and {n_rate} rate transfers, first header accepted at {first_hdr/1000:.3f} ns, last rate taken at {last_rate/1000:.3f} ns")
print(f"from_ns = {first_hdr/1000:.3f}\nto_ns = {last_rate/1000:.3f}")
