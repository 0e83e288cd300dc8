# Floorplan trials on the netlist of 0b68759

## Where the units land today

We placed the netlist of 0b68759 once without routing, with the seed 1
command of the place-and-route flow plus `--no-route`, and drew it with
`scripts/placement_png.py` (the picture below, committed with this record).
Each tile takes the colour of the unit that owns most of its cells.

![placement without a floorplan](2026-12-20-floorplan-unconstrained.png)

The top of the picture is the top side of the die. The builders take most
of the upper third across its whole width, although only ports 0 to 2 have
their pins on the top. The engine is split into two lobes, a large one on
the left between rows 35 and 70 and a smaller one on the right, so its
wide compare and select paths cross the die. Pieces of every parser sit in
the middle between the lobes, mixed tile by tile, which is where routing
was slow and congested in the earlier runs. The links sit in the lower
corners next to their banks, and the pool and lists fill the bottom
between them, with management near the middle of the bottom edge.

## The floorplan

`flow/floorplan.py` is a nextpnr `--pre-place` script. It creates one
rectangular region a unit with `ctx.createRectangularRegion` and puts the
unit's logic and block RAM cells in it with `ctx.constrainCellToRegion`,
keyed on hierarchical names through `flow/units.py`. I/O cells, clocking
and PLLs stay where the pins put them.

| Region | Tiles (x, y, both ends included) | Next to |
|---|---|---|
| ports 1, 0 and 2 (parser, MAC and builder) | 16 to 104, rows 1 to 32, one overlapping box a port | banks 0 and 1 on the top |
| ports 5 and 4 | 1 to 36, rows 4 to 56 | bank 7 on the left |
| ports 7, 6 and 3 | 90 to 125, rows 4 to 80 | banks 2 and 3 on the right |
| engine | 20 to 106, rows 16 to 76 | every port |
| pool and lists | 24 to 102, rows 56 to 94 | both links |
| link 0 | 1 to 40, rows 44 to 94 | bank 6 |
| link 1 | 86 to 125, rows 56 to 94 | bank 3 |
| management | 60 to 125, rows 66 to 94 | bank 4 |

It is off unless asked for, with `make full FLOORPLAN=flow/floorplan.py` (or
`make pnr`). No trial below has placed the image with it yet, so it stays
off.

## Trials

Each trial placed the same netlist on seed 1 without routing.

| Regions | Carry chains | Placer | Outcome |
|---|---|---|---|
| none | | static | placed, picture above |
| first boxes, overlapping by a few tiles | given their cells' regions | static | stopped after about 25 minutes, the last 15 in strict legalisation |
| same | same | HeAP | `Unable to find legal placement for cell '$nextpnr_CCU2C_494$CCU2_COMB0'` after 13 minutes |
| same | each chain in the region of most of its cells | static | 3,054 solver iterations with a rising penalty in 24 minutes (the run without regions legalised after 552), stopped |
| same | same | HeAP | the same error on the same cell |
| boxes in the table above | same | static | 490 iterations, then still in strict legalisation after 13 minutes, stopped |
| boxes in the table above | left free | HeAP | `Unable to find legal placement for cell 'receive[1].path.parser.queue.0.1$DPRAM_COMB0'`, a LUT RAM, after 14 minutes |
| boxes in the table above | left free, LUT RAMs too | HeAP | the same error on the same LUT RAM cell, although it now had no region |
| none | | HeAP | placed in 268 s |
| boxes in the table above | left free, LUT RAMs too | static | 486 iterations, then still in strict legalisation after 15 minutes, stopped |

The first failures came from the carry chains. nextpnr splits long chains
with feed-through cells of its own (`$nextpnr_CCU2C_*`), which carry no
unit name, and places a chain as one cluster, so a chain with cells in a
region and cells outside it can never be legalised. 1,272 of the 8,874
carry links in this netlist join cells of different regions or none.
Giving each chain one region did not help HeAP, which then failed on the
same cell, nor did leaving the chains free, after which it failed on a LUT
RAM cluster whose cells all had one region. The static placer's strict
legaliser is reported upstream to search only around a cell's current spot,
with no way back into its region, and it did not finish on any of our boxes. HeAP places
the image in under five minutes without regions, so the failures come from
the regions and not from the netlist. The script now leaves every clustered
cell free, which is the least constrained form we tried, and the static
placer did not legalise that either.

## Not checked

No floorplanned placement has been routed, so whether the floorplan helps
timing is not known, and no floorplanned picture exists yet. Four static
runs were stopped by hand and might have finished given more time. The hierarchical names of cells
at a unit's boundary come from the nets they drive, so a few hundred cells
(for example engine cells named after a parser's port) are put in the
wrong unit's region.
