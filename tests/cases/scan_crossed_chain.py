#!/usr/bin/env python3
# Crossed scan connections

import re
import sys

# The scan shift check must fail on the netlist this writes: two scan flops
# trade their SI nets, which cuts a loop out of a chain or swaps two chains'
# tails.
if len(sys.argv) != 3:
    sys.exit("usage: scan_crossed_chain.py GOOD.v BAD.v")
good, bad = sys.argv[1:]

with open(good) as netlist:
    text = netlist.read()

# Find the scan flops and their SI connections in file order
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
connections = []
for flop in flops:
    si = re.search(r"\.SI\(([^()]*)\)", flop.group(2))
    if si:
        start = flop.start(2) + si.start(1)
        connections.append((flop.group(1), start, flop.start(2) + si.end(1), si.group(1).strip()))
if len(connections) < 11:
    sys.exit(f"scan_crossed_chain: {good} has {len(connections)} scan flops, too few")

# Swap the SI nets of the first and the eleventh flop
first, second = connections[0], connections[10]
if first[3] == second[3]:
    sys.exit("scan_crossed_chain: the two flops share an SI net")
text = text[:first[1]] + second[3] + text[first[2]:second[1]] + first[3] + text[second[2]:]

with open(bad, "w") as netlist:
    netlist.write(text)
print(f"scan_crossed_chain: {first[0]} now shifts from {second[3]}, {second[0]} from {first[3]}; wrote {bad}")
