# piestewan-nvmeof

Production image of an eight-port gigabit NVMe-over-RoCEv2 storage target
front end on a Lattice LFE5U-85F-8 in CABGA756. Eight RGMII ports receive
reliable-connected RoCEv2 traffic, every frame is checked (FCS, iCRC,
headers), looked up in a hashed QP context table of 4,096 entries and judged
against its PSN, MSN, partition key and namespace rights. Accepted commands
and data are queued in 64 command queues that drain over two LVDS link pairs
to the storage controllers, and each port returns the ACK, NAK and RNR NAK
packets its hosts are owed. A management controller edits every table
through an SPI slave while traffic runs.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | sizes, margins, rates, latency, protocol rules, ECC and reset behaviour |
| `doc/interface.rst` | top-level ports, frames, table formats and hashes, link words, where requests meet |
| `doc/registers.rst` | SPI frame and register map |
| `doc/pinout.rst` | frozen pin and bank plan, I/O timing budgets |
| `doc/microarchitecture.rst` | signals and formats between blocks |
| `doc/design_review.rst` | review table: failing cases, fixes and the tests that cover them |
| `doc/clocking.rst` | clock and reset plan, every clock crossing |
| `doc/floorplan.rst` | where each unit is placed and the paths that cross the die |
| `doc/models.rst` | Murphi models of the link protocol and the context pipeline |
| `runs/` | records of the place-and-route and other runs that decided something |

## Building and testing

The test command is

    make ci

It lints the RTL with Verilator, checks the pin plan against the Trellis
database, checks every clock crossing, runs the block unit tests, the
reference model's unit tests, the context engine bench and a short run of
the top-level testbench against the reference model, runs a four-state
reset check in Icarus, synthesizes the whole design with `synth_ecp5`, packs
it for LFE5U-85F-8 CABGA756 with nextpnr-ecp5, runs the planted-fault
checks, and ends with a line `N passed, N failed`. Independent steps run
side by side, each step's output is printed whole when it ends, and a
crash or a step over one hour fails. `.ci/run` installs the Debian packages
it needs and calls it. Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus
Verilog come with the machine under `/usr/local`, and a missing one fails
the run. `make ci` took 14 min 50 s at 906e3d1, beside a `make full` on
the same machine (the planted faults, about 15 min, are the longest chain),
and ended 11 passed, 0 failed.

Full-size runs are outside CI:

    make full            # synthesis, then seeds 1 (committed) to 4 placed and routed side by side,
                         # each packed and given the routed crossing check, hold read against a
                         # planted case, the full-length bench runs and the netlist smoke test
    make netlist-smoke   # the synthesized netlist under Verilator with the ECP5 cell models
    make -C tb/top coverage   # line coverage of the RTL under the short top-level cases
    make model           # Murphi models (needs the Debian package rumur)

`make full` took 116 minutes at 906e3d1, 89 of them for the full-length
case `owed_every_location`. `make full FLOORPLAN=flow/floorplan.py` adds
region constraints, which do
not place yet (`doc/floorplan.rst`). `build/` is scratch space and is never
committed.

Failing bench cases that stay in are listed with their reasons in
`tests/known_misses.tsv`. CI passes a bench step only when every failing
case is listed there, and fails it when a listed case starts to pass. The
planted-fault table is `tests/mutants.tsv`, drawn by `scripts/mutants.py`.

## Status

Release 1.0 is the image of commit 906e3d1. `make full` from a clean clone
at that commit meets every clock on the committed seed and three others,
setup and hold, passes the routed crossing check on every seed, packs every
seed, and passes all 14 full-length cases and the netlist smoke test, and
`make ci` at that commit ends 11 passed, 0 failed (run record
`runs/2026-12-21-release-1.0-906e3d1`). The commits after it change only
documents. The tables below give what is met and what is open, each with
its figure and run, and the known issues list every miss and weakness.

Every unit of the plan is built at full size: eight RGMII receive and
transmit paths with FCS, eight parsers with the iCRC check, the context
engine with 4,096 entries in 32 block RAMs, a 16-entry stash and the owed
responses of every location and port, the namespace, access, host and P_Key
tables, the pool of 1,024 units with ECC and 64 queues, two backend links
with framing, replay and training, eight response builders with a bitmap of
owed locations, and the SPI management block with MDIO. Figures below name
the commit or run they come from.

### Met

| Target | Figure | Where |
|---|---|---|
| Context lookups, 23.81 M/s needed | 31.25 M/s (one operation every third cycle, all 17 inputs busy), 76 % busy at line rate | engine bench `throughput`, e78663f |
| Line rate, 64-byte frames on eight ports | 11.910 M frames/s decided against 11.905 M needed at the ports' clocks, no frame cut off, no RNR, every packet as the model says, over 300 us after 60 us of ramp-up | `full/line_rate_64`, runs/2026-12-21-release-1.0-906e3d1 |
| Smallest unit frames at line rate | 1- and 4-byte SEND Only on eight ports into one link: 11.896 M units/s delivered against 11.905 M offered over 250 us, no RNR | `full/send_1_one_link`, `send_4_one_link`, runs/2026-12-21-release-1.0-906e3d1 |
| 1,024-byte WRITEs at line rate on eight ports | both links 92.4 % occupied as line rate needs, 7.574 M units/s each against 7.576 M offered, pool peak 136 units and steady, no RNR; the small WRITE cases on both links pass too | `full/line_rate_1024`, `write_*_both_links`, runs/2026-12-21-release-1.0-906e3d1 |
| No-load latency, 1.5 us | 729.8 ns (64-byte capsule), 1,244.4 ns (320-byte capsule) | top-level `latency` case, 577993b |
| Link declared lost within 10 us | 721 ns after the last clock edge | backend unit bench, 71e6dd8 |
| No command lost or duplicated across a controller reboot | Murphi link model passes, and the variant without TRAIN_RESUME delivers a unit twice; top-level `links`, `murphi_link` and `reset_clocks` cases pass | `make model`, 2f0fc68; top-level bench, 577993b |
| Pipeline hazards | Murphi pipeline model of the issue every third cycle passes with a three-entry history (4.96 M states, 63 s) and fails with two; engine bench 46 of 46, including a move followed by an ACK read; top-level `murphi_context` reaches every slot from -9 to +9 cycles of each edit | e78663f; 577993b |
| No owed response lost | owed bitmap of 4,112 locations a port; builder unit bench (all 4,112 set at once, round robin, collisions); top-level `owed_one_port`, `duplicate_flood`, `owed_port_reset`; every location of the table owing on port 3 at once from minimum frames at line rate (180,928 frames in 121.6 ms, peak 4,112, every response as the model says, drained to zero) | 577993b; `full/owed_every_location`, runs/2026-12-21-release-1.0-906e3d1 |
| Every domain reset alone, with an access in the first cycle after | eight port resets, PLL A, L and R losing lock, the oscillator stopping, core and management resets, link resets; review rows 8 and 17 | top-level `reset_*`, `row8_commit_reset`, `row17_port_resets`, 577993b |
| Edit status across a core reset | a core reset at each of 47 core_clk offsets around a masked write's issue: no edit that ran reads as aborted, none that did not run reads as done; context edits only (known issue 20) | top-level `edit_reset`, `make ci`, 906e3d1 |
| ECC at the top level | single-bit errors corrected and counted, double-bit errors dropped or sent as read, ECC_FLAG and POOL_ECC_FLAG with their locations | `ecc_context`, `ecc_pool`, 577993b |
| MDIO | clause 22 reads and writes, preamble, turnaround, an absent PHY, the PHY reset | `mdio`, 577993b |
| Statistics | every counter the bench can predict, after a mixed run | `statistics`, 577993b |
| Top-level bench | 26 of 26 short cases pass, no listed miss | `make ci`, 906e3d1 |
| CI | `make ci` ends with 11 passed, 0 failed, in 14 min 50 s, with no listed miss | 906e3d1 |
| Pin and bank plan, I/O budgets | every port placed; pin check passes and catches 11 of 11 planted bad copies; RGMII, LVDS, SPI, MDIO and reset budgets in the pin plan with assumed figures marked | `make pinout-check`; `doc/pinout.rst` |
| Clock crossings | 248 crossings, none unsafe; routed check within one destination period on every seed | `make cdc-check`, 906e3d1; runs/2026-12-21-release-1.0-906e3d1 |
| Netlist smoke test | one capsule in and its ACK out, byte for byte, on the synthesized netlist with the ECP5 cell models | `make netlist-smoke`, fd5777c; `make full`, runs/2026-12-21-release-1.0-906e3d1 |
| Line coverage, 90 % | 96.7 % of statement lines (2,828 of 2,926), every module but `secded72.vh` at 88 % or more (table below) | `make -C tb/top coverage`, 906e3d1 |
| Planted faults | 8 of 8 caught, one in the pin constraints, later draws in the parser, the link core and the engine | `make mutants` in `make ci`, 906e3d1 |
| Every clock, setup and hold, on the committed seed and three others | core_clk 99.05, 99.43, 101.62 and 98.18 MHz on seeds 1 to 4 against 93.75; tx_clk 128.2 MHz or more, receive clocks 132.1 MHz or more, link word clocks 156.9 MHz or more, mgmt_clk 133.3 MHz or more; no hold violation; all four packed | `make full` from a clean clone at 906e3d1, runs/2026-12-21-release-1.0-906e3d1 |
| Full-length bench | 14 of 14 full-rate cases pass | `make full`, runs/2026-12-21-release-1.0-906e3d1 |

Line coverage of the RTL's statement lines under the 26 short top-level
cases (`make -C tb/top coverage`, 906e3d1):

| Module | Lines | Covered | % |
|---|---|---|---|
| ctx_engine | 652 | 647 | 99.2 |
| rx_parser | 431 | 397 | 92.1 |
| queue_list | 250 | 248 | 99.2 |
| link_core | 251 | 245 | 97.6 |
| mgmt_core | 157 | 155 | 98.7 |
| resp_owed | 151 | 151 | 100.0 |
| queue_pool | 142 | 142 | 100.0 |
| mgmt_regs | 132 | 120 | 90.9 |
| resp_builder | 119 | 119 | 100.0 |
| mac_tx | 103 | 94 | 91.3 |
| mgmt_stats | 101 | 101 | 100.0 |
| mac_rx | 96 | 85 | 88.5 |
| mgmt_spi | 49 | 49 | 100.0 |
| link_rx_word | 43 | 43 | 100.0 |
| mgmt_mdio | 37 | 37 | 100.0 |
| frame_fifo | 32 | 32 | 100.0 |
| link_tx_word | 30 | 30 | 100.0 |
| secded72.vh (functions) | 17 | 0 | 0.0 |
| 15 smaller modules | 133 | 133 | 100.0 |
| total | 2,926 | 2,828 | 96.7 |

The one module under 80 % is `secded72.vh`, whose lines 4, 6 to 15, 21 and
23 to 27 are constant functions that run only at elaboration.

### Open

| Target | Best figure | Cause and next step |
|---|---|---|
| ECN handling (congestion notification packets) | not started | the requirements place it after the first release; it grows the parser, the engine and the builders by under a tenth and the image must then be closed again |

## Known issues

Misses, failing tests, unbuilt parts and weaknesses found by the benches,
the models, the reviews or by reasoning. Each stays listed until a run shows
it gone.

Timing and size
1. core_clk closed at the fourth attempt, with 0.48 to 0.83 ns to spare
   (98.2 to 101.6 MHz at c629479, runs/2026-12-21-full-c629479). The three
   earlier attempts were the registered verdict at the pool (91.0 to 95.5
   MHz at 7f129cd), the history compares a cycle earlier (86.2 to 91.5 MHz
   at 1b275b2) and the issue slot every third cycle (82.9 to 87.7 MHz at
   eb7d666). tx_clk keeps 0.20 to 0.53 ns. The worst core_clk paths now
   run inside the parsers and between a parser and the pool's allocation,
   and on seed 3 through a flip-flop that synthesis merged between two
   builders, so one flop drives logic in both. Such merges are not
   prevented anywhere but in the reset synchronizers.
2. Hold comes from nextpnr alone: one speed grade, one corner, no
   common-path pessimism removal, and the log lists the 10 worst paths only.
   The planted hold case shows that the violation line appears, not that
   every hold risk of the image is caught (runs/2026-12-20-hold-check.md).
3. Out-of-context figures (aim a third above each clock, three seeds): the
   engine reaches 135.2, 128.3 and 123.8 MHz (e78663f), the backend's
   core_clk part 132.8, 125.3 and 133.4 MHz (5199887) with 0.02 ns to spare
   on seed 2, the builder 133 to 147 MHz, the MACs, parser and management
   all above their aims. The engine's ring and the backend's harness time
   their ports against flip-flops placed beside them, which is optimistic
   for `queue_room` and the verdict, which cross the die in the image.
4. The image uses 60,601 logic cells (c629479) against the estimate of about
   52,300 LUTs. The builders' owed bitmaps (about 1,680 cells a builder
   against 1,010 for the FIFO builder, 7,200 estimated for all eight), the
   parsers (about 15,300 against 11,200) and the engine's extra pipeline
   registers are over; the MACs are under.
5. The region floorplan (`flow/floorplan.py`) does not place with nextpnr
   0.11.1: the static placer never finishes its strict legalisation and
   HeAP stops on carry chains and LUT RAM clusters. The release is placed
   without regions.
6. The RGMII and LVDS pin timing rests on the hand budgets in the pin plan.
   The DELAYG tap size, the PHY skew, the controller's centre-aligned
   forwarded clock and the technical note's GDDRX2 figures at 300 MHz are
   assumed; nextpnr does not time pins. The top-level bench drives the
   inbound link clock edge-aligned with no skew, so it does not exercise
   the centre-aligned link budget.

Tests
7. The framer fault that failed `line_rate_1024` and the three
   `write_*_both_links` cases at eb7d666 (a lone CRC word held back while
   the word side emptied the transmit FIFO) is fixed in 7b3d145, and all
   four pass in `make full` at c629479. The backend bench's check for it
   reaches the fault only through traffic timing.
8. The netlist smoke test drives one port and one link, at zero delay, with
   the project's own DP16KD model (yosys installs that RAM as a black box).
   It runs in `make full`, not in CI, because its build takes about 18
   minutes.
9. Line coverage counts statement lines in `always` blocks. Verilator gives
   continuous assignments no coverage point, so files made only of
   assignments and instances are not counted, and the constant functions of
   `secded72.vh` run only at elaboration and count as uncovered.
10. `owed_every_location` shows one instant with all 4,112 locations owed
    on port 3, not a full set held for long: the set behaves like the lag
    between the request order and the serving order, and 1,422 were still
    set when the traffic stopped. It uses one port and ACKs only, since
    every later pass carries duplicates. Its 4,096 ways are written into
    the RAM arrays with the model's encoding (the stash goes through SPI),
    and the bench's copy of the image's bitmap is rebuilt from the push and
    ACK read ports, not read from the builder's RAM. It takes about 80
    minutes of one core in `make full`. The short `table_fill` case checks
    no statistics counter.
11. Lone tx_clk and management resets cannot happen in the field: PLL A
    resets the core with tx_clk, and only the pin resets management. The
    bench forces a lone management reset; tx_clk is tested with the core.
    Link word-clock resets have no dedicated first-cycle access; traffic
    after retraining stands in for it.
12. The reference model frees link units when the controller's ACK word
    arrives, and the RTL frees them one at a time a little later. At the
    444-unit link cap with a live link the RTL can give an RNR NAK where the
    model accepts, which shows as a flood of follow-on mismatches in any run
    that reaches the cap.
13. The full-rate runs check line rate on port totals and offered against
    decided within two frames a port, and sample queue and pool occupancy
    from the model every microsecond.
14. The bench's older owed count, taken from verdicts and ACK results, can
    undercount when a verdict lands between an ACK read and its result.
    The bitmap copy of item 10 does not have this fault, and the response
    checks do not use either count.

Design
15. The links now send one unit every 6 core_clk cycles against the 8.06
    needed on one link (backend unit bench, 5199887). The pop sequencer
    sets that limit, and the shared pool fetch takes a new unit every
    second cycle at most, so both links at full rate use 4 cycles in 6.
16. NSID 0 passes the namespace check so that admin and Fabrics commands
    reach the controller, which must check those itself (review row 21).
17. Configuration registers keep their values through every reset; only
    configuration of the FPGA restores the reset values.
18. An out-of-range TRAIN_RESUME is counted with the control-word CRC
    errors (event 109 + 8l); there is no event of its own.
19. An owed location waits at most one sweep of its port, 4,112 responses
    or 2.83 ms. A host whose transport timeout is 262 us or less (IBA
    timeout exponent 6 or below) can exhaust its retries within that.
20. Namespace, access, host and P_Key edits are written before `mop_done`,
    so a core reset between the two leaves the edit written and reported
    aborted. Repeating such an edit is harmless.
21. The Murphi models are cut down (link: seq modulo 8, one queue;
    pipeline: six issue slots, five locations) and leave out what
    `doc/models.rst` lists.
22. The iCRC is checked against one published hardware capture and one
    computed example; the FCS vectors are computed ones.
23. Two pin-plan changes were made before the freeze, each with its reason
    in the pin plan: port 3 moved to PCLKT3_1 on the right side, and each
    link keeps both directions in one bank.
24. The ECN release (congestion notification packets) is not started.
