# Run records

One folder a run that decided something, failed runs too. Each holds a short
record with report excerpts and, for place and route, a small placement
picture drawn by `scripts/placement_png.py`.

| Run | Result |
|---|---|
| `2026-12-20-first-place-route` | first place and route of the whole image: routed and packed on the committed pins; core_clk 61.3 MHz and tx_clk 124.5 MHz missed, every other clock met |
| `2026-12-20-committed-tree-b22cf1a` | the committed tree at b22cf1a, exported and routed in 38 minutes on seed 1: core_clk 69.6 MHz and tx_clk 109.1 MHz missed, every other clock met, 58,435 logic cells, 119 block RAMs |
| `2026-12-20-committed-tree-a7ea2ed` | routed in 37 minutes on seed 1: tx_clk met at 163.5 MHz after the MAC fix; core_clk 72.6 MHz, still the verdict path into the pool |
| `2026-12-20-four-seeds-7f129cd` | four seeds side by side: seed 4 meets every clock (core_clk 95.5 MHz), seeds 1 to 3 miss core_clk at 91.0 to 92.0 MHz; the routed crossing check fails on seeds 3 and 4 on a reset path |
| `2026-12-20-ooc-engine.md` | engine out of context with a flip-flop ring on its ports: 92.7 to 98.7 MHz on three seeds with one operation every two cycles; with one every third cycle and the select registered, 135.2, 128.3 and 123.8 MHz (e78663f) against the 125 MHz aim |
| `2026-12-20-ooc-backend.md` | backend core_clk part with a flop on every port: 129.0, 129.0 and 119.1 MHz; seed 1's stuck placement traced to paired payload RAMs and fixed; the link's unit rate brought from one unit every 11 cycles to one every 6, at 132.8, 125.3 and 133.4 MHz (5199887); link word logic 278 to 382 MHz |
| `2026-12-20-ooc-resp.md` | response builder with the owed bitmap: 133 to 147 MHz on three seeds, 1,679 logic cells a builder against 1,009 for the FIFO builder |
| `2026-12-20-ooc-mac-parser-mgmt.md` | MAC receive and transmit, parser and management on three seeds: every aim met; the statistics decode split for management's core_clk |
| `2026-12-20-four-seeds-1b275b2` | the integrated tree on four seeds: core_clk 86.2 to 91.5 MHz, every worst path in the engine; tx_clk missed on seed 4 (121.8 MHz) through a MAC's FIFO read enable; routed crossing check passes on all four, no hold violation |
| `2026-12-20-hold-check.md` | the hold check: nextpnr's hold-violation line shown on a planted gated-clock case, and no hold violation on the four seeds of 7f129cd |
| `2026-12-20-floorplan.md` | region constraints per unit: neither placer of nextpnr 0.11.1 placed the image with them; the unconstrained placement picture |
| `2026-12-21-full-eb7d666` | `make full` at eb7d666: every clock but core_clk met on every seed, hold too; core_clk 82.9 to 87.7 MHz on the engine-to-pool room loop; four full-length cases fail on a link frame with a bad CRC |
| `2026-12-21-full-c629479` | `make full` at c629479: every clock met on all four seeds, setup and hold (core_clk 98.2 to 101.6 MHz), routed crossing check passes, all packed; 13 of 13 full-length cases and the netlist smoke test pass |
| `2026-12-21-release-1.0-906e3d1` | Release 1.0: `make full` from a clean clone at 906e3d1, every clock met on all four seeds with no hold violation, crossing check passes, all packed; 14 of 14 full-length cases (all 4,112 locations owing at once included) and the netlist smoke test pass; `make ci` 11 passed, 0 failed |
| `2026-12-21-engine-ecn-ooc` | engine out of context with the CNP word: 126.8, 132.6 and 137.0 MHz on three seeds (89d1da2) against 135.8, 129.4 and 123.0 MHz at c629479; 268 more logic cells (2.0 %) and 3 more block RAMs |
| `2026-12-21-builder-ecn-ooc` | builder with the CNP frame and the read throttle on three seeds: 140.9, 134.0 and 133.3 MHz against 138.8, 134.1 and 138.8 at 784991a, 1,753 logic cells against 1,680 (4.3 %), one block RAM; port_tx's tx_clk back to 189.9 to 195.1 MHz after the frame count's take was registered; CNP delay from the read to the pins at most 2,512 ns, 506.7 ns at best |
| `2026-12-21-ecn-image-9c13e79` | first whole image with congestion notification: seeds 1, 2 and 4 meet every clock, setup and hold (core_clk 98.9 to 102.7 MHz), seed 3 stopped while still routing; 62,342 logic cells and 126 block RAMs; `owed_every_location_cnp` fails on a demand that the guard and the wrap rule out, and the case is corrected |
| `2026-12-21-release-1.1-116d23e` | Release 1.1: `make full` from a clean clone at 116d23e in 139 minutes, every clock met on all four seeds with no hold violation (core_clk 94.2 to 102.7 MHz, 0.05 ns to spare on seed 3), crossing check passes, all packed; 17 of 17 full-length cases (every location owing both a CNP and an ACK on one port included) and the netlist smoke test with its CE-marked capsule pass; `make ci` 12 passed, 0 failed |
| `2026-12-21-delayf-trial.md` | DELAYF in `ECLK_CENTERED` mode on two link receive pins with LOADN, MOVE and DIRECTION from fabric: placed, routed and packed by nextpnr-ecp5 0.11.1 and ecppack, preset 11 taps as DELAYG's; the tied-off copy is rejected |
| `2026-12-21-backend-prefetch-ooc.md` | pool and links out of context with the unit prefetch: 133.3, 130.3 and 127.7 MHz at 4a25161 against 129.0, 130.1 and 135.7 before it; the refill select, the admission room and the pool fetch choice are the worst paths |
| `2026-12-21-release-1.2-units-ooc.md` | every unit that release 1.2 changed out of context on three seeds: engine, parser and receive word clock logic meet their aims; `backend_core` misses on one seed each at 2aa52e8 and 5070246 on paths the work did not touch |
| `2026-12-21-prefetch-image-f3abec1` | first whole image with the release 1.2 work, seeds 1 to 4: seed 1 meets every clock with 0.486 ns of core_clk slack, seed 2 misses core_clk (84.5 MHz, builder 0's owed bitmap), seed 3 misses link 1's receive word clock (149.2 MHz, PRBS checker), seed 4 stopped while routing; ten worst paths of each seed read, none through a flop merged between units |
| `2026-12-21-image-db63ee1` | second attempt at the core_clk aim with the owed bitmap's masks decoded early and the checker's zero test registered: seed 2 meets every clock with 0.620 ns of core_clk slack, seed 3 misses core_clk by 0.70 ns on builder 7's reset inverter placed mid-die, both word clock misses gone; seeds 1 and 4 still routing when recorded |
| `2026-12-22-link-transmit-images` | images with the link transmit rules: fab1bc8 missed rgmii_rxc[7] and a link receive clock on seed 4 through a reset path and a merged lane register; 8e10851 meets every clock, setup and hold, on seeds 1, 2 and 4 (core_clk 97.38 to 101.19 MHz), seed 3 misses link 0's receive word clock at 144.91 MHz, all packed, crossing check passes, 18 of 18 full-length cases and the netlist smoke test pass; dc27af7 missed core_clk on seed 1 by 0.009 ns and was reverted |
