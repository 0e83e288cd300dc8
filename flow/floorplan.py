# Unit regions for nextpnr-ecp5 --pre-place, keyed on hierarchical cell names
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import unit_of  # noqa: E402

# Tiles of the LFE5U-85F, x from the left and y from the top, both ends
# included. Each port sits against its own pins (top: ports 0 to 2, left:
# 4 and 5, right: 6, 7 and 3 below them), the links in the lower corners of
# their banks, management next to bank 4, and the engine and the pool in
# the middle where every port reaches them. Neighbouring regions overlap
# widely to leave the placer room at the seams.
REGIONS = {
    "port 1": (16, 1, 56, 32),
    "port 0": (40, 1, 80, 32),
    "port 2": (64, 1, 104, 32),
    "port 5": (1, 4, 36, 40),
    "port 4": (1, 20, 36, 56),
    "port 7": (90, 4, 125, 40),
    "port 6": (90, 20, 125, 56),
    "port 3": (90, 40, 125, 80),
    "engine": (20, 16, 106, 76),
    "pool and lists": (24, 56, 102, 94),
    "link 0": (1, 44, 40, 94),
    "link 1": (86, 56, 125, 94),
    "management": (60, 66, 125, 94),
}

# Parser, MAC and builder of one port share its region
PORT = re.compile(r"^(?:receive|transmit)\[(\d+)\]\.")


def region_of(name):
    port = PORT.match(name)
    if port:
        return f"port {port.group(1)}"
    unit = unit_of(name)
    return unit if unit in REGIONS else None


# Logic and block RAM only, because I/O cells, clocking and PLLs stay where the pins put them
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "DP16KD"}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)  # noqa: F821

# Clustered cells are left free: carry chains, with the feed-through cells
# nextpnr adds to split long ones, and LUT RAMs with their write port. A
# cluster with cells in two regions, or in one region and none, can never be
# legalised, and HeAP failed on clusters even when all their cells had one.
clustered = set()
for name, cell in ctx.cells:  # noqa: F821
    if cell.type == "TRELLIS_RAMW" or "$DPRAM_" in name:
        clustered.add(name)
    for port in ("FCI", "FCO"):
        if port in cell.ports and cell.ports[port].net is not None:
            clustered.add(name)

counts = {name: 0 for name in REGIONS}
for name, cell in ctx.cells:  # noqa: F821
    region = region_of(name)
    if cell.type not in PLACED_TYPES or region is None or name in clustered:
        continue
    ctx.constrainCellToRegion(name, region)  # noqa: F821
    counts[region] += 1

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name} {REGIONS[name]}")
