# piestewan-nvmeof

Production image of an eight-port gigabit NVMe-over-RoCEv2 storage target
front end on a Lattice LFE5U-85F-8 in CABGA756. Eight RGMII ports receive
reliable-connected RoCEv2 traffic, every frame is checked (FCS, iCRC,
headers), looked up in a hashed QP context table of 4,096 entries and judged
against its PSN, MSN, partition key and namespace rights. Accepted commands
and data are queued in 64 command queues that drain over two LVDS link pairs
to the storage controllers, and each port returns the ACK, NAK and RNR NAK
packets its hosts are owed. Requests that arrive marked congestion
experienced bring a congestion notification packet (CNP) back to the sending
host, at most one per QP per interval. A management controller edits every
table through an SPI slave while traffic runs. For bring-up and the field,
each link can run a PRBS-31 lane test with a receive eye scan through
per-lane delay cells, a unit read with an uncorrectable pool error reaches
the controller marked as poisoned, and management can arm one-shot faults
in the context table, the pool, the CNP words and the link CRC.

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
database, checks every clock crossing, places, routes and packs the DELAYF
trial (`make delayf-trial`), runs the block unit tests, the
reference model's unit tests, the context engine bench, the transmit delay
bench and a short run of the top-level testbench against the reference
model, runs a four-state reset check in Icarus, synthesizes the whole design
with `synth_ecp5`, packs it for LFE5U-85F-8 CABGA756 with nextpnr-ecp5, runs
the planted-fault checks, and ends with a line `N passed, N failed`.
Independent steps run side by side, each step's output is printed whole
when it ends, and a crash or a step over one hour fails. `.ci/run` installs
the Debian packages it needs and calls it. Yosys, nextpnr-ecp5, ecppack,
Verilator and Icarus Verilog come with the machine under `/usr/local`, and
a missing one fails the run. `.ci/run` from a clean clone at 8e10851, with
an empty `HOME` and beside four place-and-route seeds, took 18 min 15 s and
ended 13 passed, 0 failed. The top-level bench (67 cases, 18 min 12 s) and
synthesis (11 min 14 s) are the longest steps, and the planted faults run
four at a time. At 32fa042 `make ci` took 27 min 29 s because ABC aborted
in the first synthesis and it ran twice (known issue 37).

Full-size runs are outside CI:

    make full            # synthesis, then seeds 1 (committed) to 4 placed and routed side by side,
                         # each packed and given the routed crossing check, hold read against a
                         # planted case, the full-length bench runs and the netlist smoke test
    make netlist-smoke   # the synthesized netlist under Verilator with the ECP5 cell models
    make -C tb/top coverage   # line coverage of the RTL under the short top-level cases
    make model           # Murphi models (needs the Debian package rumur)
    make growth          # parser, engine and builder synthesized alone against release 1.0
    make results         # all of the above, then the engine and builder out of context
    make ooc-backend     # the pool and links (core_clk part) out of context on three seeds
    make ooc-parser      # one parser out of context on three seeds
    make -C tb/unit/link_rx planted   # the receive side's bench against 14 planted faults

`make full` took 139 minutes at 116d23e, most of it for the full-length cases
`owed_every_location` and `owed_every_location_cnp`, which run side by side.
`make results` rebuilds every figure of a release from the committed files.
It was added after 116d23e and has not yet run as one target; its parts
ran one by one at 116d23e for release 1.1. `scripts/worst_paths.py SEED_DIR`
lists the ten worst core_clk paths of a routed seed with each cell's source
line, from the net delays that `flow/pnr.sh` now dumps after routing; its
worst path must agree with nextpnr's within 0.05 ns.
`make full FLOORPLAN=flow/floorplan.py` adds region constraints, which do
not place yet (`doc/floorplan.rst`). `build/` is scratch space and is never
committed.

Failing bench cases that stay in are listed with their reasons in
`tests/known_misses.tsv`. CI passes a bench step only when every failing
case is listed there, and fails it when a listed case starts to pass. The
planted-fault table is `tests/mutants.tsv`, drawn by `scripts/mutants.py`.

## Status

Release 1.1 is the image of commit 116d23e. It adds congestion
notification to release 1.0 (906e3d1), closes the image again and fixes
three weaknesses that release 1.0 listed: edit status across a core reset
on every table, the reference model at the 444-unit link cap, and the link
word-clock resets. `make full` from a clean clone at that commit meets
every clock on the committed seed and the three others, setup and hold,
passes the routed crossing check on every seed, packs every seed, and
passes all 17 full-length cases and the netlist smoke test. `make ci` at
that commit ends 12 passed, 0 failed (run record
`runs/2026-12-21-release-1.1-116d23e`). The tables "Met" and "Open" below
give what is met and what is open for that image, each with its figure and
run, and the known issues list every miss and weakness.

The work of release 1.2 has landed on top of it: the unit prefetch at the
parsers, the poison mark, the loss rule for a link that is up but deaf,
the lane test with PRBS-31 on every lane, the DELAYF receive delays with
their steppers and the eye scan, the lane registers with their snapshot,
and error injection at four targets. The links also keep two transmit
rules of the interface: at least one idle word after a NAK or a replay
timeout before the resent frame, and nothing but training words after a
reset of a link's transmit side until TRAIN_BASE. `make full` from a clean clone at
8e10851, the RTL landed here, meets every clock, setup and hold, on the
committed seed 1 and on seeds 2 and 4, and seed 3 misses link 0's receive
word clock. All four pack and pass the routed crossing check, and the 18
full-length cases and the netlist smoke test pass (run record
`runs/2026-12-22-link-transmit-images`). Release 1.2
itself is not made: its run of `make results` from a clean checkout has not
been done, and line coverage has not run on this RTL. The table "Release
1.2 work" gives what that work was checked with so far, and "Open in
release 1.2" what is missing.

Every unit of the plan is built at full size: eight RGMII receive and
transmit paths with FCS, eight parsers with the iCRC check, the context
engine with 4,096 entries in 32 block RAMs, a 16-entry stash, the owed
responses of every location and port and a CNP word for every location,
the namespace, access, host and P_Key tables, the pool of 1,024 units with
ECC, 64 queues and a two-unit prefetch for each parser, two backend links
with framing, replay, training, the poison mark and the lane test (8
PRBS-31 generators and 8 checkers a link, a DELAYF with its stepper on
each of the 16 receive lanes, the eye scan), eight response builders with
a bitmap of owed locations and the CNP frame, and the SPI management block
with MDIO, the lane registers and the injection registers. Figures below
name the commit or run they come from.

### Met

| Target | Figure | Where |
|---|---|---|
| Context lookups, 23.81 M/s needed | 31.25 M/s (one operation every third cycle, all 17 inputs busy), 76 % busy at line rate | engine bench `throughput`, e78663f |
| Line rate, 64-byte frames on eight ports | 11.910 M frames/s decided against 11.905 M needed at the ports' clocks, no frame cut off, no RNR, every packet as the model says, over 300 us after 60 us of ramp-up | `full/line_rate_64`, runs/2026-12-21-release-1.1-116d23e |
| Line rate with every 64-byte frame CE-marked | 11.907 M frames/s decided against 11.905 M needed over 300 us, every frame, response and CNP as the model says; each port sends 1.35 to 1.41 M responses/s and 0.017 to 0.020 M CNPs/s; 63 CNPs on 8 QPs, the closest two of one QP 56.4 us apart at the pins against the interval of 49.2 us; 0.39 to 1.35 us from a CNP's read to its first bit | `full/ecn_line_rate_64`, runs/2026-12-21-release-1.1-116d23e |
| Smallest unit frames at line rate | 1- and 4-byte SEND Only on eight ports into one link: 11.896 and 11.628 M units/s delivered against 11.905 and 11.628 M offered over 250 us, no RNR | `full/send_1_one_link`, `send_4_one_link`, runs/2026-12-21-release-1.1-116d23e |
| 1,024-byte WRITEs at line rate on eight ports | both links 92.4 % occupied as line rate needs, 7.574 M units/s each against 7.576 M offered, pool peak 136 units and steady, no RNR; the small WRITE cases on both links pass too | `full/line_rate_1024`, `write_*_both_links`, runs/2026-12-21-release-1.1-116d23e |
| 1,024-byte WRITEs at line rate, every packet CE-marked | both links still 92.4 % occupied, 7.574 M units/s each against 7.576 M offered, no RNR; 80 CNPs on 8 QPs, the closest two of one QP 62.7 us apart against 49.2 us | `full/ecn_line_rate_1024`, runs/2026-12-21-release-1.1-116d23e |
| No-load latency, 1.5 us | 729.8 ns (64-byte capsule), 1,244.4 ns (320-byte capsule) | top-level `latency` case, `make ci`, 116d23e |
| Link declared lost within 10 us | 721 ns after the last clock edge | backend unit bench, 71e6dd8 |
| No command lost or duplicated across a controller reboot | Murphi link model passes, and the variant without TRAIN_RESUME delivers a unit twice; top-level `links`, `murphi_link` and `reset_clocks` cases pass | `make model`, 116d23e; `make ci`, 116d23e |
| Pipeline hazards | Murphi pipeline model of the issue every third cycle passes with a three-entry history and fails with two; engine bench 57 of 57, including a move followed by an ACK read; top-level `murphi_context` reaches every slot from -9 to +9 cycles of each edit | `make model`, `make ci`, 116d23e |
| At most one CNP per QP per interval | the context model with CNP words passes and its variant without the pending check fails with two ports owing one QP's CNP; engine bench `ecn_two_ports` at every spacing from 0 to 9 cycles and `ecn_nak_survives`; 11 top-level `ecn_*` cases check every CNP byte for byte against the model, the spacing of every QP's CNPs at the pins on any port, and that no due CNP is left unsent | `make model`, `make ci`, 116d23e |
| No owed response lost | owed bitmap of 4,112 locations a port; builder unit bench; top-level `owed_one_port`, `duplicate_flood`, `owed_port_reset`; every location of the table owing on port 3 at once from minimum frames at line rate (180,928 frames in 121.6 ms, peak 4,112, worst wait 2.829 ms within one sweep, every response as the model says, drained to zero) | `make ci`, 116d23e; `full/owed_every_location`, runs/2026-12-21-release-1.1-116d23e |
| Worst wait of an owed location with both frames per read | 6.053 ms, within one sweep that sends a CNP and an ACK for every location (4,112 x 184 byte times plus 100 ppm, 6.053 ms), with every location owed on port 3 at once and every location claiming a CNP, at most 4,037 CNP words pending at once (known issue 12), from 82,240 CE-marked minimum frames at line rate | `full/owed_every_location_cnp`, runs/2026-12-21-release-1.1-116d23e |
| Every domain reset alone, with an access in the first cycle after | eight port resets, PLL A, L and R losing lock, the oscillator stopping, core and management resets, link resets, each link direction's word clock alone with the first word through its gearbox checked (`word_resets`); review rows 8 and 17 | top-level `reset_*`, `row8_commit_reset`, `row17_port_resets`, `word_resets`, `make ci`, 116d23e |
| Edit status across a core reset | a core reset at each of 47 offsets around a context edit and at each of 13 cycles around the done edge of a namespace, access, host and P_Key edit: no edit that ran reads as aborted, none that did not run reads as done; a capsule in every slot around an edit of each table is decided as the model says | top-level `edit_reset`, `edit_reset_tables`, `edit_order`, `make ci`, 116d23e |
| Every verdict at the 444-unit link cap | link 0 held at its cap in 19 of 20 rounds with ACKs 10 us late while all eight ports send to both links: 74 RNR NAKs for want of link room and 246 accepts, every verdict as the model says | top-level `link_cap`, `make ci`, 116d23e |
| ECC at the top level | single-bit errors corrected and counted, double-bit errors dropped or sent as read, ECC_FLAG and POOL_ECC_FLAG with their locations, a CNP word parity error repaired and counted (event 144) | `ecc_context`, `ecc_pool`, `ecn_parity`, `make ci`, 116d23e |
| MDIO | clause 22 reads and writes, preamble, turnaround, an absent PHY, the PHY reset | `mdio`, `make ci`, 116d23e |
| Statistics | every counter the bench can predict, after a mixed run and after a mixed run with CE marks | `statistics`, `ecn_statistics`, `make ci`, 116d23e |
| Growth of the parser, the engine and the builder under a tenth | see the table below | `make growth` against 906e3d1, 9c13e79 |
| Engine and builder out of context, 125 MHz | engine 125.79, 148.08 and 134.57 MHz, builder 140.86, 133.99 and 133.26 MHz on seeds 1 to 3 | runs/2026-12-21-release-1.1-116d23e |
| Top-level bench | 41 of 41 short cases pass, no listed miss | `make ci`, 116d23e |
| CI | `make ci` ends with 12 passed, 0 failed, in 19 min 5 s, with no listed miss | 116d23e |
| Pin and bank plan, I/O budgets | every port placed; pin check passes and catches 11 of 11 planted bad copies; RGMII, LVDS, SPI, MDIO and reset budgets in the pin plan with assumed figures marked | `make pinout-check`; `doc/pinout.rst` |
| Clock crossings | 256 crossings, none unsafe; routed check within one destination period on every seed | `make cdc-check`, 116d23e; runs/2026-12-21-release-1.1-116d23e |
| Netlist smoke test | one capsule in and its ACK out, then a CE-marked capsule that brings one CNP and then one ACK, byte for byte, on the synthesized netlist with the ECP5 cell models | `make full`, runs/2026-12-21-release-1.1-116d23e |
| Line coverage, 90 % | 96.8 % of statement lines (2,997 of 3,095), every module but `secded72.vh` at 88 % or more (table below) | `make -C tb/top coverage`, 116d23e |
| Planted faults | 10 of 10 caught, one in the pin constraints, later draws in the parser, the link core, the engine's ECC and CNP update and the builder's CNP fields | `make mutants` in `make ci`, 116d23e |
| Every clock, setup and hold, on the committed seed and three others | core_clk 102.74, 98.85, 94.22 and 100.07 MHz on seeds 1 to 4 against 93.75; tx_clk 140.7 MHz or more, receive clocks 144.7 MHz or more, link word clocks 169.8 MHz or more, mgmt_clk 127.6 MHz or more; no hold violation; all four packed | `make full` from a clean clone at 116d23e, runs/2026-12-21-release-1.1-116d23e |
| Full-length bench | 17 of 17 full-rate cases pass | `make full`, runs/2026-12-21-release-1.1-116d23e |

Growth of the three units that congestion notification changes, each
synthesized alone with the image's options and packed out of context
(`make growth` at 9c13e79, whose RTL is that of 116d23e, against 906e3d1).
Logic cells are nextpnr's TRELLIS_COMB after packing.

| Unit | Logic cells 906e3d1 | 116d23e | Growth | Block RAMs 906e3d1 | 116d23e | Growth |
|---|---|---|---|---|---|---|
| parser | 1,831 | 1,837 | +0.3 % | 0 | 0 | none |
| context engine | 13,114 | 13,794 | +5.2 % | 56 | 59 | +5.4 % |
| response builder | 1,668 | 1,747 | +4.7 % | 1 | 1 | none |

The whole image grows from 60,601 to 62,342 logic cells and from 123 to
126 block RAMs (runs/2026-12-21-release-1.1-116d23e). Most of the rest is
the transmit FIFOs' frame counts (46 cells a port out of context, run
record runs/2026-12-21-builder-ecn-ooc), with the 160-event statistics and
the ECN registers. Synthesis of the whole image does not add up exactly to
the units synthesized alone.

Line coverage of the RTL's statement lines under the 41 short top-level
cases (`make -C tb/top coverage`, 116d23e):

| Module | Lines | Covered | % |
|---|---|---|---|
| ctx_engine | 740 | 735 | 99.3 |
| rx_parser | 431 | 397 | 92.1 |
| link_core | 251 | 245 | 97.6 |
| queue_list | 250 | 248 | 99.2 |
| mgmt_core | 172 | 170 | 98.8 |
| resp_owed | 151 | 151 | 100.0 |
| resp_builder | 142 | 142 | 100.0 |
| queue_pool | 142 | 142 | 100.0 |
| mgmt_regs | 140 | 128 | 91.4 |
| mgmt_stats | 105 | 105 | 100.0 |
| mac_tx | 103 | 94 | 91.3 |
| mac_rx | 96 | 85 | 88.5 |
| frame_fifo | 59 | 59 | 100.0 |
| mgmt_spi | 49 | 49 | 100.0 |
| link_rx_word | 43 | 43 | 100.0 |
| mgmt_mdio | 37 | 37 | 100.0 |
| link_tx_word | 30 | 30 | 100.0 |
| secded72.vh (functions) | 17 | 0 | 0.0 |
| 15 smaller modules | 137 | 137 | 100.0 |
| total | 3,095 | 2,997 | 96.8 |

The one module under 80 % is `secded72.vh`, whose lines 4, 6 to 15, 21 and
23 to 27 are constant functions that run only at elaboration.

### Open

| Target | Best figure | Cause and next step |
|---|---|---|
| none | | Every target of the specification is met at 116d23e. The thinnest margin, core_clk on seed 3 (0.05 ns), and the other weaknesses are in the known issues. |

### Release 1.2 work

| Item | Figure | Where |
|---|---|---|
| Unit prefetch, no path from a parser through the pool's select and back | two units a port through a registered grant; the allocation path of release 1.1 is in none of the 30 worst core_clk paths of seeds 1 to 3; backend bench 96 passed, with 800 lockstep WRITE Only frames on eight ports after the fresh units, no empty prefetch | runs/2026-12-21-prefetch-image-f3abec1; `tb/unit/backend`, 32fa042 |
| Admission exact in adjacent slots, no queue over its limit, no link over 444 | `pool_room` check in the pool, on in every bench case; `r1_adjacent_queue`, `r1_adjacent_link`, `r8_stopped_link_cap` (the eighth port's frame keeps its payload with one unit to spare) pass; `TOP_PLANT=pool_room` stops `r1_adjacent_queue` | `make ci`, 32fa042 |
| Pool balance and event 105 | free, prefetched, in arrival, queued and in flight add up to 1,024 at every drain and after port resets with full prefetches (`prefetch_port_reset`); the image's pool stepped against the model's every cycle; `r11_pool_dry_statistics` reads event 105 as 2 as the model says | `make ci`, 32fa042 |
| Eight ports of 1 to 4-byte WRITE Only in lockstep, no payload dropped | 19.60 M lookups/s, about 9.81 M units/s a link, no wait for a unit, no RNR | `full/write_tiny_lockstep`, run on the prefetch RTL of 2aa52e8 with the case's own merge, not yet in a `make full` |
| Poison mark | two-bit pool errors on a capsule and on WRITE data go out marked, resends too, as the model says (`poison_capsule`, `poison_write`); `TOP_PLANT=poison` fails them; planted fault M12 caught | `make ci`, 32fa042 |
| Link lost when up and deaf | declared lost 641 cycles after the last good control word, receive domain reset for 16 cycles (backend bench); a lane slipped by one bit under traffic retrains with nothing lost or delivered twice (`lane_slip`) | `make ci`, 32fa042 |
| Lane test, no unit lost or duplicated | link model with lane tests passes (713,978 states), and its variant without the receive gate fails when a PRBS word passes as TRAIN_RESUME; `lane_test_traffic`, `lane_test_lost_first`, `lane_bit_error`, `lane_saturate` pass, nothing written to the receive FIFO or taken by the link core during a test | `make model` at 8c6f5a1; `make ci`, 32fa042 |
| Receive delays and eye scan | DELAYF in `ECLK_CENTERED` mode placed, routed and packed with fabric-driven control (preset 11 taps, as DELAYG); per-lane skews planted at the controller show in each lane's map within one tap and the link trains once the centres are written (`lane_skew_scan`); no move while up (`lane_delay_under_traffic`); settings restored after core reset, link loss and management reset during a scan (`lane_scan_resets`); counts read stale with the controller's clock stopped while other reads go on (`lane_counts_stopped_clock`) | runs/2026-12-21-delayf-trial.md; `make ci`, 32fa042 |
| Error injection through SPI | context one and two bits on a quiet location (status 2 and ECC_FLAG), pool fault armed for QP B with QP A live, two ports on the armed QP, CNP word repaired (event 144), link CRC fault NAKed and replayed, stash slot refused (`inject_*`, six cases); planted faults M16 caught and M14 shown equivalent | `make ci`, 32fa042 |
| The model stands alone for ECN settings | the reference model takes ECN settings at each operation's own cycle 7, and the bench's compensation is gone; all 11 `ecn_*` cases pass | `make ci`, 32fa042 |
| Idle word ahead of every resend | after a NAK or a replay timeout at least one idle word leaves before the resent frame: `link_nak_idle` (four resends after NAKs in back-to-back frames), `link_replay_idle` (one rewind by the timeout), and the controller model checks every resend of every case; both cases fail on the RTL of 35307c1 ("seq 4 resent with no idle word since the NAK(4)") | `make ci`, 8e10851 |
| Training words only until TRAIN_BASE after a restart | `link_reset_training` (three link soft resets a link under traffic, frames cut at words 1 to 13 of 19, 529 training words before TRAIN_BASE, every unit as the model says), `core_reset_training`, and the controller model checks every restart of the forwarded clock in every case; both cases fail on 35307c1 with idle words and the rest of the cut frame | `make ci`, 8e10851 |
| Clock crossings | 292 crossings, none unsafe (256 at 116d23e); routed check 40 cross-domain paths on seed 1 of f3abec1, none over one destination period | `make cdc-check`, 8e10851; runs/2026-12-21-prefetch-image-f3abec1 |
| Top-level bench | 67 of 67 short cases pass, with no listed miss; 26 of them are new for release 1.2 | `make ci`, 8e10851 |
| CI | `.ci/run` from a clean clone ends with 13 passed, 0 failed, in 18 min 15 s | 8e10851 |

### Open in release 1.2

| Target | Best figure | Cause and next step |
|---|---|---|
| core_clk with 0.4 ns of setup slack (97.4 MHz) on four seeds | 8e10851: 97.38 MHz on the committed seed 1 (0.397 ns, 0.003 ns short of the aim, builder 0's owed bitmap summary), 99.28, 102.30 and 101.19 MHz on seeds 2 to 4 | third attempt, the reset synchronizers holding the reset high so that no inverter LUT sits on a reset net, and each FIFO side synchronizing only the far side's reset (runs/2026-12-22-link-transmit-images). The earlier attempts, f3abec1 and db63ee1, missed the 93.75 MHz clock on one seed each. The aim stays open with the best figure of seed 1 |
| Link receive word clocks, 150 MHz, on every seed | 8e10851: met on seeds 1, 2 and 4 (150.06 MHz or more), seed 3 misses link 0 at 144.91 MHz | a lane bit crosses the die from the checkers' lane register, placed by the pins, into six LUT levels of a PRBS checker's lock logic. A second lane register (dc27af7) met both link receive clocks on seeds 1 and 4, but seed 1 then missed core_clk by 0.009 ns on builder 2's owed bitmap and seeds 2 and 3 had not finished routing after 5,900 s, so it was reverted |
| Line coverage on this RTL | 97.3 % of statement lines (3,649 of 3,749) under the 67 short cases, every module but `secded72.vh` at 85 % or more (`mgmt_inject` 85.5 %) | `make -C tb/top coverage` at dc27af7, whose RTL differs from 8e10851 only in the checkers' second lane register. The line coverage script now skips the empty else that Verilator reports in the pool's room check |
| Release 1.2 from a clean checkout (`make results`) | not run as one target | `make full` ran at 8e10851 (above). The growth table of the link, pool, parser and management units against 116d23e and the units out of context are still to run |
| Netlist smoke test with a lane test | not built | the smoke test still sends one capsule and one CE-marked capsule only |

## Known issues

Misses, failing tests, unbuilt parts and weaknesses found by the benches,
the models, the reviews or by reasoning. Each stays listed until a run shows
it gone.

Timing and size
1. core_clk is met on all four seeds, but with only 0.05 ns to spare on
   seed 3 (94.22 MHz at 116d23e), where the router ran three times as long
   as on the others; seeds 1, 2 and 4 keep 0.55 to 0.93 ns. The worst
   core_clk paths are those of release 1.0: a parser's request through the
   pool's allocation select into another parser or the free list count,
   inside a parser, and the engine's queue field into the pool's admission.
   None runs through the congestion notification logic. tx_clk keeps 0.89
   ns or more. Release 1.0 closed core_clk at the fourth attempt (c629479),
   after the registered verdict at the pool, the history compares a cycle
   earlier and the issue slot every third cycle. With the release 1.2 work
   the parsers' allocation path is gone, but the image grew and core_clk
   misses on seed 2 of f3abec1 (84.48 MHz on builder 0's owed bitmap) and
   keeps 0.22 ns on seed 3. At 8e10851 core_clk is met on all four seeds
   (97.38 to 102.30 MHz), with 0.397 ns on the committed seed, whose router
   took 6,489 s; see "Open in release 1.2".
2. Hold comes from nextpnr alone: one speed grade, one corner, no
   common-path pessimism removal, and the log lists the 10 worst paths only.
   The planted hold case shows that the violation line appears, not that
   every hold risk of the image is caught (runs/2026-12-20-hold-check.md).
3. Out-of-context figures (aim a third above each clock, three seeds): the
   engine keeps 0.6 % over its aim on seed 1 (125.79 MHz at 116d23e's RTL),
   on the bypass that gives operations behind a table edit the edit's data.
   The backend's core_clk part has 0.02 ns to spare on seed 2 (5199887).
   The engine's ring and the backend's harness time their ports against
   flip-flops placed beside them, which is optimistic for `queue_room` and
   the verdict, which cross the die in the image. The builder's inputs are
   untimed out of context.
4. The image uses 62,342 logic cells (116d23e) against the estimate of
   about 52,300 LUTs. The builders with their owed bitmaps (1,747 cells
   each alone), the parsers (1,837 each alone, 14,696 for eight, against
   11,200) and the engine's extra pipeline registers are over; the MACs
   are under.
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
7. Synthesis merges equal flip-flops of different units, so one flop can
   drive logic in two units at opposite corners. Only the reset
   synchronizers and the builders' push location register are kept apart.
   The worst core_clk path of every routed seed of release 1.1 was read
   cell by cell with each cell's source line, and none runs through a flop
   that synthesis merged between units: on seed 1 a parser 4 flop through
   the pool's allocation select into parser 5's unit handshake, on seed 2
   a path inside parser 4, and on seed 4 the engine's queue field into the
   pool's admission sum. On seed 3 it is a parser 1 flop through the same allocation select into the free list count. Paths below the worst of each seed
   were not read.

Tests
8. The framer fault that failed four full-length cases at eb7d666 is
   fixed since 7b3d145. The backend bench's check for it reaches the fault
   only through traffic timing.
9. The netlist smoke test drives one port and one link, at zero delay, with
   the project's own DP16KD model (yosys installs that RAM as a black box).
   It runs in `make full`, not in CI, because its build takes about 18
   minutes.
10. Line coverage counts statement lines in `always` blocks. Verilator gives
    continuous assignments no coverage point, so files made only of
    assignments and instances are not counted, and the constant functions of
    `secded72.vh` run only at elaboration and count as uncovered.
11. `owed_every_location` shows one instant with all 4,112 locations owed
    on port 3, not a full set held for long, on one port and with ACKs
    only. Its 4,096 ways are written into the RAM arrays with the model's
    encoding (the stash goes through SPI), and the bench's copy of the
    image's bitmap is rebuilt from the push and ACK read ports. The short
    `table_fill` case checks no statistics counter.
12. `owed_every_location_cnp` cannot hold every CNP word pending at once:
    while reads go on, the location read last is not due for two ticks,
    and a request whose age since its read the 7-bit wrap folds below the
    guard does not claim (about 3 in 128 at an interval of 0). The case
    therefore needs every location to have claimed a CNP once and reports
    the peak (4,037 of 4,112 at 116d23e). Its first form, which demanded all 4,112 at once,
    failed at 9c13e79 with 4,037.
13. Lone tx_clk and management resets cannot happen in the field: PLL A
    resets the core with tx_clk, and only the pin resets management. The
    bench forces a lone management reset; tx_clk is tested with the core.
14. The full-rate runs check line rate on port totals and offered against
    decided within two frames a port, and sample queue and pool occupancy
    from the model every microsecond.
15. The bench's older owed count, taken from verdicts and ACK results, can
    undercount when a verdict lands between an ACK read and its result.
    The bitmap copy of item 11 does not have this fault, and the response
    checks do not use either count.
16. Management can now inject faults (INJECT_CONTROL), but not into a
    stash slot, which is refused for both the context and the CNP targets.
    A stash CNP word's parity error is still reached by the engine bench
    only. A pool fault whose frame is dropped after the fault was applied
    vanishes while STATE still reads applied, and a new arm in the very
    cycle that the old fault is applied leaves the old fault in the RAM with
    no report.
17. Closed for the ECN settings: the reference model takes them at each
    operation's own cycle 7. The model's pool still steps on the image's
    own takes, waits and pops, so a parser that waits or takes at the wrong
    moment is caught through the descriptors, the unit frames and the
    bench's wait check, not by the model alone, and `r11_pool_dry_statistics`
    needs one frame to trail the others to make a parser wait. A core reset
    rebuilds the model without a fault already in a RAM word.
18. Planted fault M4 left the table because its line in the builder went
    with the CNP frame (8b83bf9); M11 was drawn in the builder instead. M13
    left because its line in the PRBS checker changed with the registered
    all-zero test (5aa5cd5), and M17 was drawn there instead. M14, a changed
    initial value of the injection controller's `grace`, is listed as
    equivalent, since the synchronous reset clears it before it is read,
    and M16 was drawn in its place.

Design
19. The links send one unit every 6 core_clk cycles against the 8.06
    needed on one link (backend unit bench, 5199887). The pop sequencer
    sets that limit, and the shared pool fetch takes a new unit every
    second cycle at most, so both links at full rate use 4 cycles in 6.
20. NSID 0 passes the namespace check so that admin and Fabrics commands
    reach the controller, which must check those itself (review row 21).
21. Configuration registers keep their values through every reset; only
    configuration of the FPGA restores the reset values.
22. An out-of-range TRAIN_RESUME is counted with the control-word CRC
    errors (event 109 + 8l); there is no event of its own.
23. An owed location waits at most one sweep of its port: 4,112 responses
    or 2.83 ms, and 6.05 ms when every read also sends a CNP (review row
    E6). A host whose ACK timeout exponent is 7 or below can exhaust its
    retries within that.
24. The CNP word's parity catches an odd number of flipped bits only. Two
    flips can leave a wrong port, pending bit or stamp, which can send a
    CNP early, late or from the wrong port, or leave a claim that no read
    serves until an edit of the location.
25. An ACK read that answers kind 5 (the QP gone) clears the claim, so the
    CNP owed for it is lost. A later QP in the location starts anew.
26. A shorter interval written in mid-traffic, or a QP written anew in its
    location, can give two CNPs of one QP closer than the earlier interval.
    The bench's spacing check takes the smaller setting across a change and
    a new QP's history from its write.
27. A stamp older than one wrap (349.5 us) delays the QP's next CNP by up
    to the interval and guard (review row E8).
28. The guard of 3 ticks covers a measured spread of 1.88 us from the
    transmit delay bench, whose engine model takes the result latency from
    the specification's stage table rather than from the engine.
29. The Murphi models are cut down (link: seq modulo 8, one queue;
    pipeline: six issue slots, five locations; CNP run: five slots, time as
    due or not, no masked write or management read) and leave out what
    `doc/models.rst` lists.
30. The iCRC is checked against one published hardware capture and one
    computed example; the FCS and CNP vectors are computed ones.
31. Two pin-plan changes were made before the freeze, each with its reason
    in the pin plan: port 3 moved to PCLKT3_1 on the right side, and each
    link keeps both directions in one bank.

Release 1.2 work
32. The PRBS seeds 0x7FFFFFFF ^ (k << 8) make the eight lanes nearly alike
    for their first 20 bits, and the streams hold idle, training and 0xBC
    words. A controller must therefore end a test only on a run of training
    words at any bit offset (the bench's model waits for four), not on the
    first one.
33. A one-bit slip on a lane that carries value bits lets some control
    words pass their CRC, so the link stays up with CRC errors (130 on lane
    3 in one bench run) and the loss rule does not fire. Only a slip that
    breaks every control word, such as one on lane 6 with the sync byte,
    is lost and retrained. A slip across a word boundary is not taken up by
    the nibble alignment and was not planted.
34. The lane aligner cannot tell a lane delayed by a whole word from an
    aligned one, so a centre written in a different eye of the scan trains
    and then fails its control words, and the loss rule retrains it again
    and again. The specification tells firmware to use the eye nearest the
    preset; nothing enforces it.
35. Each link's receive side is about 2,250 LUTs and its lane registers
    about 970 out of context, about 5.5k LUTs in all, above the "few
    thousand" of the plan.
36. The pool's room check compares a rising count with the highest limit
    of the last 4 cycles, so a rise above a limit that management raised
    and lowered within 4 cycles escapes it, and a count left above a
    lowered limit is not flagged, which is intended.
37. ABC's `&mfs` step aborts on an internal assertion on some netlists of
    this design (13ecc5e, cba9241 and 32fa042), which Yosys only warns
    about, keeping the mapping written before the step. `flow/synth.sh`
    then synthesizes once more with the default ABC9 script less `&mfs`,
    leaves `abc_without_mfs` in its folder and keeps the aborted log, and
    fails if ABC aborts again. The netlists of f3abec1, db63ee1, fab1bc8,
    5171214 and 8e10851 did not hit it. When it aborts, the second
    synthesis adds about 14 minutes to CI.
38. After a lane test ends, the link core resets the receive domain and
    sends TRAIN_BASE only once it has seen the aligned flag low, which
    `lane_test_traffic` showed was needed (the first version sent it 190 ns
    after the test, before realignment).
39. The top-level bench checks each link's loss, training and CRC error
    statistics as changes since a mark in the case, and does not call the
    reference model's loss rule, so the model's 640-cycle deadline is
    checked by the model's unit tests and the backend bench only.

Link transmit rules
40. The idle word owed after a NAK or a replay timeout goes out after the
    frame on the wire, ahead of the frames already fetched past the rewind,
    so the resent frame follows those frames with no idle word of its own
    (`link_nak_idle` sees, for example, 9, idle, 10 and then the resend of
    4). This meets the interface rule, but a second damaged frame among
    them makes a controller drop words until the next idle word, and its
    NAK of the resend then waits for the replay timeout.
41. The bench's controller does not drop words after a frame it marks
    damaged, because the model compares every frame the FPGA sends in
    order; the idle word rule is checked explicitly instead. The replay
    timeout check takes its window from the earliest moment the timeout
    could fire, so on a link with natural idle gaps a transmitter that
    owed no idle word after a timeout could still pass it.
42. After a link soft reset the FPGA's receive side is released about two
    core_clk cycles after its transmit side and needs the controller's
    training words at once, so the link waits for the controller's drop
    run of 300 training words (interface, section Training) before it
    aligns. After PLL L or R loses lock the receive lanes stay aligned, and
    TRAIN_BASE follows the first 15 to 18 training words, so the link comes
    back only because the controller answers every TRAIN_BASE, also while
    it is up. Both figures come from the backend bench with its
    instrumentation, not from a committed case.
43. The management register document asks the SPI master for 80 ns from
    CS_N falling to the first SCK edge and for SCK high and low of 80 ns,
    while the pin and bank plan's SPI table asks for 43 ns and allows a
    40 % duty cycle. The two are not reconciled.
44. The top bench matches each decision to the first waiting frame of the
    same port, QPN and PSN, so a frame cut by a reset could take the
    decision of a later frame that reuses its PSN. `core_reset_training`
    sends its later traffic from other ports to avoid it.
45. Seed 3 of 8e10851 misses link 0's receive word clock (144.91 MHz
    against 150) on the lane bits into a PRBS checker's lock logic, and
    seed 4 meets link 1's by 0.002 ns on the same path. `make full`
    therefore ends with exit 1, since it asks all four seeds to meet every
    clock, while the sign-off needs the committed seed and one other.
