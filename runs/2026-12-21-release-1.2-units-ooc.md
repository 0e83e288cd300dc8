# Release 1.2 units out of context

Each unit that the release 1.2 work changed was placed and routed alone on
seeds 1 to 3 before the whole image, with the flow's out-of-context
scripts (`flow/ooc`), `--placer static`, against an aim a third above its
clock: 125 MHz for core_clk and 200 MHz for the link word clocks. The runs
were made on the unit's own branch before it was merged, each at the
commit named, on a machine shared with the benches.

| Unit | Commit | Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| pool and links (`backend_core`), before the work | c53563b | core_clk | 129.02 | 130.14 | 135.65 |
| `backend_core` with the prefetch | 2aa52e8 | core_clk | **121.52** | 132.03 | 132.80 |
| `backend_core` with the poison mark, loss rule and lane test control | 5070246 | core_clk | 131.23 | **123.67** | 131.20 |
| `backend_core` with the pool fault | 07387b6 | core_clk | 132.31 | not run | not run |
| context engine with the context and CNP faults | 37bd2b2 | core_clk | 139.94 | 131.93 | 138.75 |
| one parser | 2aa52e8 | core_clk | 156.20 | 160.13 | 161.79 |
| link receive word clock logic (checkers, steppers, scan) | 865764f | link_rx_sclk | 207.47 | 210.26 | 207.64 |
| link transmit word clock logic (PRBS generators) | 5070246 | link_tx_sclk | 359.58 | not run | not run |

Release 1.1's engine gave 125.79, 148.08 and 134.57 MHz at its release RTL.

Two misses stay open. Seed 1 of the prefetch's `backend_core` misses by
0.23 ns on link 0's `ack_moves` into `ack_beyond_sent` (2.02 ns of logic,
6.21 ns of routing), code that the prefetch does not touch. Seed 2 of the
link core's run misses by 86 ps on the transmit CRC from `frame_crc`
through `crc_pair` into `hold_word`, which the lane test did not change
either; its first routing missed at 121.65 MHz through the new lane test
and loss logic, and 5070246 moved three late signals of it to flops.

Not run out of context: management with the lane registers and the
injection registers, the builder (its owed bitmap changed in db63ee1
after the first whole image), and seeds 2 and 3 of the transmit word
clock logic. Hold was not read in these runs. The harnesses time ports
against flip-flops placed beside them, which is optimistic for paths that
cross the die in the image.
