# Response builder out of context, owed bitmap

## What ran

`flow/ooc/resp.sh 1 2 3` on the RTL of 2e187e5: yosys `synth_ecp5
-nowidelut` of `resp_builder` with `resp_owed`, then nextpnr-ecp5 0.11.1
`--85k --package CABGA756 --speed 8 --out-of-context --placer static --freq
125` on seeds 1, 2 and 3 side by side. The same script ran on the RTL of
cd37e2f, before the rescan on new bits. The baseline is the FIFO builder of
fd5777c, synthesized and placed with the same options and seeds (the
committed script of that time read one file, had no `--speed 8` and ran
seed 1 only).

## Result

| | FIFO builder, fd5777c | bitmap, cd37e2f | bitmap, 2e187e5 |
|---|---|---|---|
| core_clk, seed 1 | 187.2 MHz | 141.0 MHz | 133.0 MHz |
| core_clk, seed 2 | 187.2 MHz | 136.7 MHz | 132.8 MHz |
| core_clk, seed 3 | 186.0 MHz | 147.3 MHz | 140.6 MHz |
| logic cells (TRELLIS_COMB) | 1,009 | 1,624 | 1,679 |
| of which LUT RAM (DPR16X4) | 0 | 12 | 12 |
| flip-flops | 925 | 1,093 | 1,094 |
| block RAMs | 1 | 1 | 1 |

Every seed meets 125 MHz, a third above core_clk. At 2e187e5 the worst
routed path on all three seeds is the bitmap's write-back into the summary
row:

    seed 1  owed.d2_set_bit -> set mask -> merged -> OR -> summary row WD   7.51 ns (1.65 logic, 5.86 routing)
    seed 2  owed.d2_set_bit -> ... -> summary row WD                        7.53 ns (1.65 logic, 5.88 routing)
    seed 3  owed.d2_set_bit -> ... -> summary row WD                        7.11 ns (1.65 logic, 5.46 routing)

The FIFO builder's worst path was the FIFO block RAM output (4.10 ns
clock-to-out) into the head register.

## Cause and fix

Two earlier versions in the working tree, not committed, missed. The first
kept the summary in 129 flip-flops and searched it all at once in two levels
with a rotating mask. It needed 2,115 LUT4 and 391 CCU2C for the builder
(129 magnitude compares for the mask), reached 116.5, 122.8 and 127.1 MHz,
and also had a loop variable driven from two always blocks, which yosys
reported only as conflicting drivers. The summary moved into LUT RAM rows
with nine written flags, and the wide search became a scan of one row a
cycle. That version reached 123.1, 124.5 and 137.2 MHz, limited by the scan
register through the LUT RAM read, the hit and the first-bit pick into the
state enables:

    owed.scan_group -> summary row read (4 LUTs) -> hit -> ... -> CE   8.12 ns (2.02 logic, 6.11 routing)

Registering the scanned row before its hit is judged took that path away.
The scan then runs one row ahead of the decision, which costs one cycle a
pass. The rescan on new bits in 2e187e5 added 55 logic cells and cost 4 to
8 MHz, still with 6 % or more in hand.

## Not checked

The builder has no tx_clk logic, so no tx_clk figure belongs to this run.
The transmit side is the MAC's. Out of context, the inputs are untimed.
Pushes are registered at the builder's input, but the ACK read handshake
(`ackrd_ready` into the take) and the result bus into the pending register
are first timed in the whole image. The image has not been built with this
builder, because its top level and engine still use the FIFO's ports. Hold
is not reported by nextpnr 0.11.1.

The logic is 1,679 cells a builder, 13,432 for eight against the
requirements' 7,200 LUTs for the response builders. The FIFO builder was
already at 8,072. The bitmap takes 655 LUT4, 14 CCU2C and 12 DPR16X4 when
synthesized alone.
