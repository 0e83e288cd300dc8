# Images with the link transmit rules: fab1bc8, 8e10851 and dc27af7

The link core now owes an idle word after every rewind and drops a frame
cut by a transmit FIFO reset, the transmit word side sends training words
until it reads its first FIFO entry, and the reset synchronizers hold the
reset high so that no inverter LUT sits on any reset net (fab1bc8). Each
image below was made by `make full` from a clean clone: synthesis, then
seeds 1 to 4 placed and routed side by side with `--placer static`, no
allow-fail option, with the full-length bench beside them on the same
machine. ABC did not abort on any of these netlists.

## fab1bc8

Seeds 2 and 3 met every clock. Seed 4 met core_clk with its best figure
so far but missed two other clocks, and seed 1 was stopped after 4,008 s
of routing with 55,475 wires still overused, against 2,109 on seed 3 at
3,240 s. A run of 5171214, which only adds the management crossing fix
below, was stopped in routing once the causes were known.

| Clock | Target MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 93.75 | 101.21 | 94.80 | 103.25 |
| rgmii_rxc[7] | 125 | 166.89 | 144.70 | **123.15** |
| link 1 receive word clock | 150 | 165.86 | 173.01 | **145.16** |
| router1 time | | 3,946 s | 3,295 s | 2,889 s |

Seed 4's receive clock of port 7 missed on a reset path that the
inverted synchronizer brought out:

    clk-to-q  0.40  receive[7].rx_reset.stages[2] at X60/Y76
    routing   5.28  -> the frame FIFO's combined reset LUT at X119/Y18
    logic     0.18
    routing   1.97  -> write side reset synchronizer LSR at X108/Y40
    setup     0.29                                              8.12 ns

With the stage now driving every LSR of its domain directly, the placer
put it between the MAC by the pins and the FIFO's core side, and the
FIFO's combined reset ran from it into a synchronizer of the same clock.
Link 1's receive word clock missed from the word aligner's lane register
at X123/Y69 into a PRBS checker at X71/Y88: synthesis had merged the
checkers' copy of the lanes with the aligner's.

The crossing check of 5171214's tree also found the management status
synchronizer sampling the inverter of the core reset, which 5171214
fixes with a flop of its own.

## 8e10851

Each side of `fifo_reset` now synchronizes only the far side's reset and
combines it with its own, and the checkers' lane register is kept. Every
port's receive clock now keeps 1.1 ns or more.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 97.38 | 99.28 | 102.30 | 101.19 |
| tx_clk | 125 | 150.33 | 171.67 | 179.18 | 156.15 |
| rgmii_rxc[0..7], lowest | 125 | 145.56 | 145.20 | 154.11 | 150.38 |
| link receive word clocks | 150 | 177.05 / 168.07 | 157.36 / 155.79 | **144.91** / 169.20 | 170.62 / 150.06 |
| link transmit word clocks | 150 | 170.71 / 165.15 | 169.66 / 188.36 | 168.35 / 203.38 | 178.64 / 193.87 |
| router1 time | | 6,489 s | 3,239 s | 2,776 s | 2,503 s |

Seeds 1, 2 and 4 meet every clock, setup and hold, pack and pass the
routed crossing check (40 cross-domain paths, none over one destination
period), with 0.397, 0.593 and 0.784 ns of core_clk slack. The hold
planted case shows its violation line. Seed 1, the committed seed, took
6,489 s of router1. Its worst core_clk path is builder 0's owed bitmap
summary (10.269 ns), then two parsers' unit handshake with the pool's
prefetch and the engine, each read with `scripts/worst_paths.py`, none
through a flop merged between units. The image uses 67,706 logic cells,
49,436 flip-flops and 126 block RAMs. Beside the seeds, the 18 full-length
cases passed (18 passed, 0 failed, 4,665 s) and the netlist smoke test
passed, and `.ci/run` from a clean clone ended 13 passed, 0 failed in
18 min 15 s. `make full` itself ends with exit 1, because it asks every
seed to meet every clock. Seed 3 misses link 0's receive word clock:

    clk-to-q  0.40  link[0].receive.test.lanes_q[18] at X3/Y64
    routing   2.94  -> check[4] lock logic at X43/Y88
    logic and routing through six LUTs                          6.90 ns

The kept register was placed by the pins, so a lane bit still crossed the
die into six levels of the checker's lock logic. Seed 4 met link 1's
receive clock by 0.002 ns on the same path. dc27af7 adds a second
register so that the lanes cross register to register.

## dc27af7

A second register carried the lanes to the checkers. Seed 1 met both link
receive clocks (155.38 and 178.76 MHz) but missed core_clk at 93.68 MHz,
0.009 ns short, on builder 2's owed bitmap clear (10.675 ns, six cells),
a path the change did not touch. Seed 4 met every clock (core_clk 103.00
MHz, link receive clocks 158.23 and 176.83 MHz). Seeds 2 and 3 were still
routing after about 5,940 s (23,539 and 1,819 wires overused) when this
record was written, and seed 3's placement estimate already missed a
clock. Because the committed seed missed, the change was reverted
(9a1eeb0) and the image of 8e10851 stays, with seed 3's link 0 receive
clock miss listed in the README's known issues.

## Not checked

Hold is nextpnr's single-corner figure. Only the ten worst core_clk paths
of seed 1 of 8e10851 and the worst path of each missing clock were read.
The full-length bench and the netlist smoke test ran only at 8e10851.
`placement.png` is seed 1 of 8e10851.
