# Out-of-context timing of the MACs, the parser and management

## What ran

`flow/ooc/mac.sh`, `flow/ooc/parser.sh` and `flow/ooc/mgmt.sh` now take the
seed as their argument and write under `build/<unit>/ooc/seed<S>`, so the
three seeds run side by side. Each ran on seeds 1, 2 and 3, with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static`, aiming a third above each clock: 167 MHz for `rx_clk` and `tx_clk`,
125 MHz for `core_clk`, 33.3 MHz for `mgmt_clk`. The "before" runs used the
tree at fd5777c with the new scripts, the "after" runs the tree at 48e12a9
for the MAC and parser (unchanged since) and 501f550 for management.

`port_rx` holds the receive MAC, the frame FIFO and the parser, so its
`core_clk` figure times the FIFO read into the parser. `port_tx` holds the
transmit FIFOs and MAC. The parser run is the parser alone. Every run met
its aim on every seed, before and after.

## Results

| Run, clock | Aim MHz | fd5777c, seeds 1 / 2 / 3 | after, seeds 1 / 2 / 3 |
|---|---|---|---|
| port_rx, rx_clk | 167 | 191.6 / 186.9 / 187.4 | 211.5 / 205.4 / 215.6 |
| port_rx, core_clk | 125 | 146.3 / 156.6 / 160.0 | 164.7 / 166.4 / 168.3 |
| port_tx, tx_clk | 167 | 197.4 / 196.8 / 196.5 | 195.8 / 191.6 / 197.0 |
| port_tx, core_clk | 125 | 236.2 / 221.6 / 226.2 | 223.1 / 236.0 / 230.4 |
| rx_parser, core_clk | 125 | 169.0 / 162.8 / 166.4 | 161.9 / 163.5 / 155.6 |
| mgmt, core_clk | 125 | 129.6 / 134.2 / 136.5 | 132.8 / 135.9 / 133.5 |
| mgmt, mgmt_clk | 33.3 | 122.1 / 121.0 / 120.6 | 115.5 / 118.1 / 124.3 |

Flip-flop bits with an asynchronous reset, counted after `proc` in Yosys:

| Unit | fd5777c | after |
|---|---|---|
| rx_parser | 1,138 | 275 |
| mac_rx | 161 | 25 |
| mac_tx | 75 | 40 |
| mgmt (both clocks) | 1,017 | 699 |

## Reset nets of the whole image

The whole image was synthesized (`flow/synth.sh`, no place and route) from
fd5777c and from 645c6ae with the top level of 501f550, because the top
level of b6bff35 needs the new engine, builder and backend ports. Counted
are the flip-flops on each asynchronous reset net of the netlist.

| Netlist | Async-reset flip-flops | Nets | Largest net |
|---|---|---|---|
| fd5777c | 16,815 | 108 | 11,637, `core_rst_n` |
| 501f550 | 8,518 | 110 | 4,582, unit resets merged |
| 645c6ae, top of 501f550 | 8,700 | 144 | 1,951, `backend_rst_n` |

At 501f550 Yosys had merged every unit synchronizer fed by `core_rst_n`
into one, since they are identical cells with identical inputs, and the
eight transmit MAC resets likewise. The keep attribute in 645c6ae stops
that. The next nets are the management clock's 399, the statistics' 276,
about 274 for each parser, 179 for each link receive side, 148 for the
engine and 147 for each builder.

## Cause and fix

Management had the thinnest margin. At fd5777c its worst `core_clk` path
was the statistics LFSR decode on seed 1, an 8-input lookup from `picked_2`
to `count_3` with 6 ns of its 7.7 ns in routing, and the statistics block
RAM's clock-to-out into `total_2` on seeds 2 and 3:

    statistics.picked_2 -> 4 LUT levels -> statistics.count_3    7.72 ns (seed 1)
    statistics.totals DOB (5.83 ns) -> statistics.total_2        7.45 ns (seed 2)

After the reset came off the statistics pipeline data (3867a38) the decode
set the figure on all three seeds, 128.1 / 125.1 / 126.4 MHz. The decode
now looks up both 128-entry halves in parallel and the 32-bit add picks one
(501f550).
The worst paths after the fix are spread over three different causes:
the sweep ring into the RAM read address (seed 1), the remaining 7-input
decode (seed 2) and the statistics block RAM's 5.83 ns clock-to-out into
`total_2` (seed 3).

The receive side gained from the reset changes alone. With the datapath
flip-flops off the reset net, the worst `rx_clk` path is now the control
pins into the MAC state (4.73 ns, seed 1), and the `core_clk` part of
`port_rx` ends in the parser's iCRC control (`b_in_crc`, 6.08 ns). The
transmit MAC's worst path is still the transmit FIFO's block RAM output
(4.10 to 4.26 ns clock-to-out) into the word register, with no logic level.

The parser lost up to 10 MHz on seeds 1 and 3 without a change in cause.
Its worst path on seed 1 starts at `desc_ready` and ends in the clock enable
of stage B (6.18 ns, 1.48 ns of logic), which is placement, not depth.

## Not checked

Out of context the block inputs are untimed. `desc_ready` and `wr_ready`
come from flip-flops in the engine and the pool, but the route across the
die to each parser is only seen in the whole image, which was not placed
for this record. Setup only, as nextpnr 0.11.1 reports no hold. The tree
with the new top-level wiring (b6bff35) does not build until the engine,
builder and backend have their new ports, so no whole-image run was made
from it.
