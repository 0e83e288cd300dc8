# Backend out of context with the unit prefetch

## What ran

`make ooc-backend` (that is `flow/ooc/backend.sh 1 2 3`) at 4a25161, whose
RTL is that of 13ecc5e. That commit replaces the parsers' `alloc_req`/`alloc_ack` handshake by a two-unit
prefetch per parser inside `queue_list`. The same script ran on the tree of
c53563b for comparison. Both place `backend_core` in its harness of boundary
flops with `--placer static`, core_clk closed at 125 MHz, seeds 1 to 3 side
by side on a shared machine.

## Results

| core_clk, MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| c53563b (alloc handshake) | 129.02 | 130.14 | 135.65 |
| 4a25161 (prefetch) | 133.30 | 130.28 | 127.68 |

The word clock parts did not change and gave the same figures on both trees
(link_tx_word 382.26, 350.39, 320.31 MHz, link_rx_word 307.79, 311.33,
278.01 MHz against 200 MHz).

Synthesis of `backend_core` grew from 8,239 to 8,384 LUT4 and from 9,585 to
9,888 flip-flops, which is the prefetch registers and the registered grant.
The block RAM count stays at 41.

## Worst paths

With the prefetch, seed 1's worst path is the refill select itself, from a
prefetch level flop through the eight-way round robin to the level of
prefetch 0:

    clk-to-q  0.40  0.40 Source core.lists.alloc_grant_..._TRELLIS_FF_Q_1.Q
    ...
    setup     0.00  7.50 Source core.lists.prefetch[0].take_..._TRELLIS_FF_Q.DI
    2.02 ns logic, 5.49 ns routing

Seed 2 ends in the admission room (`verdict_link_total` into a queue's
`room_held`, 7.68 ns), as it did before the change (7.68 ns as well). Seed
3 ends in the pool's fetch choice into the metadata RAM read register
(7.83 ns), a path the change did not touch. Before the change seeds 1 and 3
ended in link 1's replay ring and transmit word (7.76 and 7.38 ns).

The harness puts a flop beside every input and output, so the old
parser-to-pool allocation path was timed here as one cycle inside the block
and never showed as the worst. The two crossings of the die that made it the
worst path of the full image on seeds 1 and 3 of release 1.1 can only be
seen in a full place and route. With the prefetch every path between a
parser and the pool starts or ends at a flop on one side: the parser's
`unit_take` flop into the prefetch, the prefetch's `unit_valid` and front
unit into the parser, and the registered grant into the prefetch.

## Not run

The full image was not placed and routed on four seeds for this change, so
the 0.4 ns core_clk aim of release 1.2 is not yet checked.
