#!/usr/bin/env python3
"""Copy a netlist with the LUT that feeds one response data flip-flop inverted."""
import re
import sys

# Cells as write_verilog prints them: type, parameters, name, connections
CELL = re.compile(r"\n  (\w+) #\(\n(.*?)\n  \) (\S+)\s*\(\n(.*?)\n  \);", re.S)
PIN = re.compile(r"\.(\w+)\((.*)\),?$")


def pins(body):
    connected = {}
    for line in body.splitlines():
        match = PIN.match(line.strip())
        if match:
            connected[match.group(1)] = " ".join(match.group(2).split())
    return connected


def main():
    source, copy = sys.argv[1], sys.argv[2]
    text = open(source).read()
    cells = [(match, pins(match.group(4))) for match in CELL.finditer(text)]
    drivers = {connected.get("Z"): match for match, connected in cells if match.group(1) == "LUT4"}

    # The first bit of port 0's outgoing response word whose flip-flop is fed
    # straight from a LUT. Every response carries these bits, so an ACK built
    # through the inverted LUT cannot match.
    lut = None
    for bit in range(32):
        net = "\\transmit[0].path.frm_data [%d]" % bit
        flop = next((connected for match, connected in cells
                     if match.group(1) == "TRELLIS_FF" and connected.get("Q") == net), None)
        if flop and flop.get("DI") in drivers:
            lut = drivers[flop["DI"]]
            break
    if lut is None:
        sys.exit("plant: no response data flip-flop of port 0 is fed by a LUT")

    init = re.search(r"\.INIT\(16'h([0-9a-fA-F]+)\)", lut.group(2))
    if init is None:
        sys.exit("plant: LUT4 without an INIT parameter")
    value = int(init.group(1), 16)
    parameters = lut.group(2).replace(init.group(0), ".INIT(16'h%04x)" % (value ^ 0xFFFF))
    open(copy, "w").write(text[:lut.start(2)] + parameters + text[lut.end(2):])
    print(f"plant: {lut.group(3)} feeds {net}, INIT {value:04x} inverted to {value ^ 0xFFFF:04x}")


if __name__ == "__main__":
    main()
