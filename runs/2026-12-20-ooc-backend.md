# Out-of-context timing of the backend

## What ran

`flow/ooc/backend.sh 1 2 3` synthesizes the core_clk part of the backend
(`backend_core`) and both word clock parts (`link_tx_word`, `link_rx_word`),
then places and routes each on seeds 1, 2 and 3 side by side, with
`--out-of-context --placer static`, core_clk closed at 125 MHz and the word
clocks at 200 MHz. A placement that has not finished after 40 minutes is
stopped and counts as a miss.

Before this change the script ran `backend_core` on its own, so nothing from
or to its ports was timed. It now wraps the block in
`flow/ooc/backend_harness.v`, which puts a core_clk flop on every input and
output. The earlier figures below are for the block alone and the later ones
include the boundary paths, so they are not quite like for like.

## Seed 1 never finished placing

The seed 1 log of the earlier run ends after 12,461 placer iterations with the
block RAM overlap unchanged since iteration 408:

    Info: iter=12460 steplen=1.900508 a=6232.989746 penalty=[11974.98, ...]
    Info: overlap: COMB=0.5%, FF=0.0%, RAM=43.2%, MUL=0.0%

43.2 % matches 16 of the 37 block RAMs, one of each pair below. The pool's
4,096 x 144 payload RAM was written as sixteen 4,096 x 9 slices, and synthesis
built each slice from two 2,048 x 9 blocks that share every net: address,
write data and the output mux that follows them. Such a pair gets the same
pull from its nets, and once the static placer has put both on one spot the
density force cannot part them. The other seeds only parted their pairs near
iteration 510, when the density penalty had grown large. Rerunning the tree at
fd5777c gave the same picture: seed 1 was still at 43.2 % after 1,121
iterations (we stopped it there), while seeds 2 and 3 reached 0 % after about
510.

The payload RAM is now 36 slices of 4,096 x 4, one block each (aa52f42). Each
block carries its own data bits, so no two blocks share all their nets, and
the bank mux behind the RAM output is gone. It costs four block RAMs (41 in
the block instead of 37). Every seed now has a RAM overlap of 0 % after about
410 iterations.

## Block inputs

The table lists what each input of `backend_core` drives at the boundary in
the final synthesized netlist. "Flop" means the input reaches flip-flop data
pins only.

| Inputs | At the boundary | Note |
|---|---|---|
| `wr_unit`, `wr_word`, `wr_data`, all `meta_*` fields, `vd_link`, `vd_refused`, `vd_unit_first`, `vd_unit_last`, `rx_activity`, `rx_training`, `rx_aligned` | flop | |
| `queue_limit`, `link_hold` | flop | flops added in 1142c91 |
| `vd_valid`, `vd_queue`, `vd_unit_count` | logic | early verdict fields, read in the arrival cycle by design; `vd_queue` has 848 loads |
| `alloc_req`, `wr_valid`, `meta_valid` | logic | parser request arbitration; `alloc_req` reaches `alloc_ack` in the same cycle |
| `tx_wr_full`, `tx_wr_ready`, `rx_rd_data`, `rx_rd_empty`, `rx_rd_ready` | logic | link FIFO status and control words |

Every input in the logic rows is now timed by the harness, from a flop beside
the block. That stands for the engine's verdict flops and the parsers' request
flops, which drive these signals directly. It is optimistic for the FIFO
signals, whose full and empty flags and read data come from compare and RAM
read logic inside the FIFO, and for `alloc_req` to `alloc_ack`, which passes
through the block and is timed here as a whole cycle of its own.

## Critical paths and fixes

Each round below is one synthesis of the tree at that point, routed on seeds 1
to 3 with the harness. The worst path of each seed was read from the routed
report.

| Round | Seed 1 | Seed 2 | Seed 3 | Worst paths |
|---|---|---|---|---|
| 1: aa52f42 and 1142c91 | 121.27 | 131.98 | 119.20 | release grant into the verdict's new count (seeds 1 and 3) |
| 2: release compare per link, own limit in each room | 122.70 | 116.20 | 119.02 | release grant into the new count (2, 3), SECDED decoder into the pool's flags (1) |
| 3: release waits for an arriving verdict, decoder in two cycles | 123.33 | 116.96 | 117.30 | verdict_link into each room's limit subtract (1, 2), release grant into the known-count decode (3) |
| 4: per-link limit lookup back, known counts set from the verdict select | 124.52 | 118.68 | 125.17 | busy lookup by vd_queue (1), release grant into the link core (2) |
| 5: busy found through the verdict select, link takes the release acknowledge through a flop | 112.47 | 123.70 | 117.36 | busy lookup into the head and next-pointer writes (all seeds) |
| 6: busy lookup back in the arrival cycle, its last pop compared a cycle later | 130.82 | 127.31 | 121.09 | a link's released queue into the 32-way known-count lookup ahead of its new count (3) |
| 0787ea4 | 128.97 | 128.98 | 119.08 | verdict's queue into the 64-way known-count lookup ahead of its new count (3) |

Round 1 showed the cause the earlier run had on seed 3. A link's release
request passed the release grant, the choice of link and a compare of the
released queue with `vd_queue`, and then selected the verdict's new count:

    routing 0.83 2.79 Net core.lists.free_go_TRELLIS_FF_CE_Q_LUT4_A_Z[2]
    ...
    routing 1.24 8.25 Net core.lists.verdict_sum_now[4]
    setup   0.00 8.25 Source core.lists.verdict_link_total[0]_TRELLIS_FF_Q_4.M

The compare was there to forward a release into the verdict's queue in the
arrival cycle. Moving it in front of the link choice (round 2) did not help,
so from round 3 on a release waits while a verdict arrives, and the count read
needs no forwarding. Verdicts and releases then share the list write port at
most one to one, which is far more than the releases need while the engine
decides at most once every four cycles.

Round 2 also showed the pool's SECDED decoder, 8.15 ns from the read register
to the flags. The pool now decodes in two cycles. The first finds the syndrome
of each half by encoding its data again, and the second passes the registered
syndrome through the shared decoder as the check bits of an all-zero word,
whose output is the bit to flip. A unit fetch takes one more cycle, and the
unit bench's verdict-to-delivery figure went from 366 ns to 380 ns.

Round 2 had replaced the 32-way limit lookup by `vd_queue` with each queue
subtracting its own limit, to take load off `vd_queue`. Round 3 showed that
this put the late verdict select in front of two carry chains in every queue,
so round 4 went back to one subtract per link from registered values. Round 3
also showed the release grant reaching the decode that marks a queue's count
as known. Only verdicts need to mark it, so it is now set from the verdict's
one-hot select.

Round 4 left two paths just over 8 ns. The busy lookup of the verdict's queue
ran seven LUT levels from `vd_queue` (no wide LUTs in this flow), and the
release grant ran on into the link core's acknowledge handling. The link core
now takes the acknowledge through a flop. The pool cannot grant the same
request twice meanwhile, because after a grant it waits a cycle before it arms
a request again. Round 5 also moved the busy lookup into the next cycle,
through the registered verdict's one-hot select, but that lengthened the head
and next-pointer writes that depend on it, which were worse than the lookup.
The final tree keeps the lookup in the arrival cycle and only takes the last
pop of that cycle out of it: the pop is registered and compared with the
verdict's queue a cycle later, beside the compare that was already there for a
pop in that later cycle.

Round 6 met the aim on seeds 1 and 2. Seed 3 read a pending release's count
through a 32-way lookup of the known-count bits, five LUT levels before the
decrement. A link releases only units that were admitted, so the count of its
queue is always known, and the final tree reads the count table alone.

At 0787ea4 seeds 1 and 2 meet the aim and seed 3 misses it by 0.4 ns, on a
path from the harness flop of `vd_queue[1]` (`inputs_q[680]`) to the verdict's
new count:

    clk-to-q  0.40  0.40 Source inputs_q_TRELLIS_FF_Q_428.Q
    routing  0.72  1.11 Net inputs_q[680] (93,49) -> (92,49)
    ...
    1.84 ns logic, 6.56 ns routing

The lookup of the verdict's known-count bit takes six LUT levels, because this
flow builds a 64-way mux from LUT4s alone, and it selects between the read
count plus the unit count and the unit count alone. The count table is LUT RAM
that a core reset does not clear, which is why the bit exists. Taking the bit
into the next cycle would put a mux in front of the room subtract, which is
tight already, so we have left this path open.

## Results

core_clk part, aim 125 MHz, routed:

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 7f129cd, block alone (earlier run) | placement stuck | 127.32 | 120.44 | 127.68 |
| 0787ea4, with harness | 128.97 | 128.98 | 119.08 | not run |

The earlier run predates this record. Its netlist is that of 7f129cd, whose
backend RTL fd5777c still has: our rerun at fd5777c gave the same
post-placement figures on seeds 2 and 3 (107.03 and 109.94 MHz), and we
stopped it before routing.

Word clock parts, aim 200 MHz, routed at 0787ea4:

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `link_tx_word` | 382.26 | 350.39 | 320.31 |
| `link_rx_word` | 307.79 | 311.33 | 278.01 |

## Resets

The pool, the lists and each link core take their reset from their own
`reset_sync` in the RTL. Synthesis merges the four synchronizers, though,
because they are identical flops with identical inputs, so the netlist has one
reset net on 1,257 flip-flops across all four units (0787ea4). A test on a
small design showed that `(* keep *)` on the synchronizer's always block keeps
each instance apart. That module is shared by every block, so we have left it
as it is. The 174 clock enables that the core reset drove before, from
datapath registers held in reset, are gone.

## Not checked

Only seeds 1 to 3. Rounds 2 to 6 ran on trees that were not committed. The
40-minute stop in the script was not seen to act, because the stuck seed 1 run
of fd5777c was stopped by hand. The new check of the pool ECC flag in the unit
bench was seen to fail once on a copy of the pool that names the wrong half
(45 passed, 1 failed: `unit 118 word 3, want unit 118 word 2`).

The extra decode cycle lengthens a link's fetch. By our reading of the link
core, a link fetches a unit at most every 10 cycles before this change and
every 11 after it, while the specification needs one every 8 cycles for the
shortest frames. No bench measures this rate.

Hold is not reported by nextpnr 0.11.1. The FIFO read paths at the block
boundary are only timed in the whole image. The whole image was not placed and
routed with these changes, and the routed transmit word clock there (177.4 and
192.8 MHz at a7ea2ed, from the FIFO's read pointer into the word register) is
outside what this run sees.

## Unit rate of the links

The backend unit bench now measures how fast a link sends short unit
frames. It holds a link by its soft reset while four parsers queue units of
1 to 4 bytes, releases it and takes the time between the first and the last
delivery at the controller model. On 01033d6 link 0 sent one unit every
11.00 core_clk cycles, while the specification needs one every 8.06 cycles
for SEND Only capsules of 1 to 4 bytes on eight ports. WRITE Only of 1 to 4
bytes on both links went out every 10.98 cycles on each, against 9.56.

The 11 cycles were all in the fetch. A link asked for a unit only when its
one buffer was empty and no fetch was pending, and the pool read all four
16-byte words of every unit. From the grant, the four reads, the RAM output
register, the syndrome cycle, the correction and the pool's output register
took 8 cycles to the last word, and the framer load, the new request and
the next grant took one cycle each. Behind that, the pop
sequencer needed 9 cycles a unit from a queue that held more units, because
it did not select again until the last pop had written its new head. The
framer (2 cycles for a 4-word frame) and the word clock side (2.5 core_clk
cycles for 4 words) were never the limit.

We changed three things in 51574bd. The pool reads a unit's metadata first
and then only the words that its length covers, so a unit of up to 16 bytes
takes one read. Each link has four unit slots instead of two and asks for
the next fetch while earlier ones are in flight, up to three ahead of the
frame being sent. A link that goes down drops every fetch still on its way.
The pop sequencer selects the next queue right after an issue, and its head
look-up, four cycles after the issue, waits only when a verdict took the
head table's write port first. The pop request became a level, so one unit
can be popped past the credit limit. It waits in the ring until credit
covers it. The rate is then set by the six steps of the pop sequencer.

The first routing of 51574bd missed on seed 1 at 114.93 MHz. The pool's
grant ran from the word stage's last-word compare through the link core's
sequence and slot updates:

    clk-to-q  0.40  0.40 Source core.pool.current_last_TRELLIS_FF_Q.Q
    routing   0.97  5.62 Net core.pool.fetch_take (52,44) -> (56,43)
    routing   1.01  6.81 Net core.fetch_ack[0] (56,43) -> (58,38)
    ...
    1.84 ns logic, 6.87 ns routing

In 09ae100 the link core takes the grant into a flop, as it does with the
release acknowledge, and the pool skips a link's request in the cycle after
granting it. The sender still reads the ring in the cycle the grant is
taken, so the rate stayed at 6 cycles. That routing put the last-word
compare itself on top (seed 1, 7.93 ns), straight from the metadata RAM:

    clk-to-q  4.26  4.26 Source core.pool.meta_ram.0.0.DOB6
    ...
    setup     0.29  7.93 Source core.pool.current_last_TRELLIS_FF_Q_1.LSR
    5.27 ns logic, 2.66 ns routing

0266d34 gave the compare a register of its own, but the synthesized RAM
output has a hold mux for its read enable, and the path from the RAM
through that mux and the compare was still 8.13 ns on seed 3. In 5199887
the next stage registers the metadata and the compare runs from that
register into the word stage. A unit of up to 16 bytes then takes two
cycles of the pool's fetch sequencer, which both links share, and the rate
stays at one unit every 6 cycles a link.

At 5199887 the worst paths are ones that were there before: the room
subtract of the verdict's queue (seeds 2 and 3) and the transmit CRC into
the FIFO write data at the harness output (seed 1):

    clk-to-q  0.40  0.40 Source core.lists.verdict_link_total[1]_TRELLIS_FF_Q_8.Q
    ...
    setup     0.00  7.98 Source core.lists.admission[63].room_held_TRELLIS_FF_Q_7.DI
    2.41 ns logic, 5.57 ns routing

The path that missed at 0787ea4 (the verdict's queue into the known-count
lookup) is still in the netlist and reached 120.57 MHz on seed 2 at
09ae100, so its closing at 5199887 is placement luck, not a fix.

## Results of the unit rate work

Sustained rate in the backend unit bench, core_clk cycles per unit frame:

| Case | 01033d6 | 5199887 | Need |
|---|---|---|---|
| SEND Only of 1 to 4 bytes, 32 queues of link 0, 240 units | 11.00 | 6.00 | 8.06 |
| SEND Only of 1 to 4 bytes, one queue, 120 units | 11.00 | 6.00 | 8.06 |
| WRITE Only of 1 to 4 bytes, both links, 100 units a link | 10.98, 10.98 | 5.98, 5.98 | 9.56 |
| Verdict to delivery of one 64-byte unit | 380 ns | 380 ns | under 400 ns in the bench |

The bench with the new checks gave `49 passed, 3 failed` on the RTL of
01033d6, the three rate checks, and `52 passed, 0 failed` at 5199887. The
pop look-up waited for a head store in 8 cycles of that run, so the wait is
exercised.

`backend_core` out of context, core_clk aim 125 MHz, routed with the
harness:

| Netlist | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 0787ea4 (above) | 128.97 | 128.98 | 119.08 |
| 51574bd | 114.93 | 129.18 | 129.43 |
| 09ae100 | 126.10 | 120.57 | 127.23 |
| 0266d34 | 129.50 | 132.14 | 122.99 |
| 5199887 | 132.82 | 125.25 | 133.37 |

The word clock parts did not change and gave the figures above on every
round. Synthesis of `backend_core` with its harness:

| Netlist | LUT4 | FF | LUT RAM | CCU2C | Block RAM |
|---|---|---|---|---|---|
| 01033d6 | 8,174 | 9,542 | 128 | 992 | 41 |
| 5199887 | 8,207 | 9,577 | 156 | 989 | 41 |

LUT RAM counts 16 x 4 cells (TRELLIS_DPR16X4). The 28 new ones hold the tag
and metadata of each link's four unit slots, which were registers for the
one buffer before. The payload pairs of the slots fill the 16-deep cells
that the two slots used only half of.

## Not checked for the unit rate

The 0787ea4 row was routed before the reset synchronizers were kept apart
(645c6ae), so it is not quite like for like. Hold is not reported by
nextpnr 0.11.1. Only the backend block was routed, not the whole image.
The rate is measured with the controller model's credit window of 64 units
and its immediate ACKs. A controller with a smaller buffer would make credit
the limit, and the unit popped past the credit limit then takes one ring
entry more than before.
