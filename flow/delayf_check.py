#!/usr/bin/env python3
"""Check the routed DELAYF trial: every delay cell sits in an input IOLOGIC
with LOADN, MOVE and DIRECTION routed from fabric and CFLAG read back, and
the bank configuration holds the ECLK_CENTERED preset."""
import json
import re
import sys

routed_path, config_path = sys.argv[1], sys.argv[2]
module = next(iter(json.load(open(routed_path))["modules"].values()))

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        names.setdefault(bit, name)

failures = []
cells = [(n, c) for n, c in module["cells"].items() if c["type"] == "IOLOGIC"
         and c["attributes"].get("NEXTPNR_BEL", "").split("/")[-1].startswith("IOLOGIC")]
delay_cells = [(n, c) for n, c in cells if "rx_data" in n]
if len(delay_cells) != 2:
    failures.append(f"expected 2 receive IOLOGIC cells, found {len(delay_cells)}")

routing = {name: net["attributes"].get("ROUTING", "") for name, net in module["netnames"].items()}
for name, cell in delay_cells:
    for pin in ("LOADN", "MOVE", "DIRECTION", "CFLAG"):
        bits = cell["connections"].get(pin, [])
        if not bits or isinstance(bits[0], str):
            failures.append(f"{name}: {pin} not connected")
            continue
        net = names[bits[0]]
        if pin != "CFLAG" and ("VCC" in net or "GND" in net or not re.search(r"/Q\d_SLICE", routing.get(net, ""))):
            failures.append(f"{name}: {pin} on {net}, not driven by a fabric flip-flop")
            continue
        bel = cell["attributes"]["NEXTPNR_BEL"]
        site = bel.split("/")[-1][-1]
        wire = f"J{pin}{site}_IOLOGIC"
        if wire not in routing.get(net, ""):
            failures.append(f"{name}: {pin} net {net} not routed to {wire}")

config = open(config_path).read()
presets = re.findall(r"IOLOGIC[A-D]\.DELAY\.DEL_VALUE (\d+)", config)
if len(presets) != 2 or any(int(v, 2) != 11 for v in presets):
    failures.append(f"DEL_VALUE presets {presets}, expected two of 0001011")

for line in failures:
    print("delayf trial: " + line)
if failures:
    sys.exit(1)
print("delayf trial: 2 DELAYF placed, LOADN, MOVE, DIRECTION and CFLAG routed, preset 11 taps, packed")
