Floorplan
=========

The image is placed by nextpnr's static placer without region constraints.
The pins fix where the ports and links enter, and the placer puts each
unit's logic near what it talks to most. This page records where the units
land, which paths cross the die, and what was tried to constrain them.

Die and pins
------------

The LFE5U-85F has 126 x 95 tiles. Ports 0 to 2 enter on the top side (banks
0 and 1), ports 4 and 5 on the left (bank 7), ports 3, 6 and 7 on the right
(banks 2 and 3). Link 0 uses bank 6 on the lower left and link 1 bank 3 on
the lower right, each with both directions and its forwarded clock. SPI and
the resets sit in bank 4 at the bottom, and the 25 MHz oscillator on the
reference input of the upper-left PLL. The pin plan gives every pin.

Where the units land
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Placement
   * - MACs
     - next to their pins, with the IDDR and ODDR cells in the I/O tiles
       and the frame FIFO's block RAM in the nearest RAM row
   * - Parsers
     - between their MAC and the middle of the die, with pieces of every
       parser mixed into the middle, where the engine's inputs gather
   * - Context engine
     - the middle of the die, in two lobes around the 32 context RAMs, the
       four owed RAMs and the table RAMs, which the placer spreads over
       several RAM rows
   * - Response builders
     - the upper third of the die across its width, although only ports 0
       to 2 have their pins on the top
   * - Pool and lists
     - the bottom between the two links, around the 36 payload RAMs
   * - Links
     - the lower corners next to banks 6 and 3, with the gearboxes in the
       I/O tiles
   * - Management
     - near the middle of the bottom edge, next to bank 4

The placement picture of each release run in ``runs/`` colours every tile by
the unit that owns most of its cells (``scripts/placement_png.py``, unit
names in ``flow/units.py``).

Paths that cross the die
------------------------

The context engine is the one unit that every port reaches. Its source
choice gathers the eight way columns, which sit on several RAM rows, so
routing is about 80 % of its paths at 0.85 ns a hop. The issue slot every
third cycle gives each gathering step a register (specification, section
"Context pipeline"). The verdict reaches the pool across the die, and the
pool registers it at its boundary before it acts on it. Every other
crossing between units passes a register on at least one side.

Region constraints
------------------

``flow/floorplan.py`` constrains each unit to a rectangle near its pins with
nextpnr's ``--pre-place`` hook, and ``make full FLOORPLAN=flow/floorplan.py``
uses it. With nextpnr 0.11.1 no trial placed the image with it: the static
placer did not finish its strict legalisation and HeAP stopped on carry
chains and LUT RAM clusters that cross a region's edge (run record
``runs/2026-12-20-floorplan.md``). The release is placed without regions,
and the floorplan above is the placer's.
