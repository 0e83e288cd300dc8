#!/usr/bin/env python3
"""Count the flip-flops on each asynchronous reset net of a synthesized
netlist: reset_fanout.py NETLIST.json [COUNT]"""
import json
import sys
from collections import Counter

path = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
module = json.load(open(path))["modules"]["nvmeof_top"]

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if bit not in names or (names[bit].startswith("$") and not name.startswith("$")):
            names[bit] = name

nets = Counter()
flops = 0
for cell in module["cells"].values():
    if cell["type"] != "TRELLIS_FF":
        continue
    flops += 1
    if cell["parameters"].get("SRMODE") != "ASYNC":
        continue
    lsr = cell["connections"].get("LSR", [])
    if lsr and not isinstance(lsr[0], str):
        nets[names.get(lsr[0], str(lsr[0]))] += 1

if not nets:
    sys.exit("reset_fanout: no asynchronous reset flip-flop found")
print(f"{flops} flip-flops, {sum(nets.values())} with an asynchronous reset on {len(nets)} nets")
for name, number in nets.most_common(count):
    print(f"{number:7d}  {name}")
