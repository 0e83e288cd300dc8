# Context engine out of context, before and after the cycle 2 compares

## What ran

`flow/ooc/engine.sh OUT SEED` synthesizes the engine with `synth_ecp5
-nowidelut` (Yosys 0.69) and places and routes it alone with nextpnr-ecp5
0.11.1 (`--out-of-context --placer static --freq 125`) on seeds 1, 2 and 3,
three runs side by side. The aim is 125 MHz, a third above core_clk
(93.75 MHz). Each run took 20 to 30 minutes on the shared machine, most of
it in router1.

The "before" runs are the tree at fd5777c, the "after" runs the tree at f1fe2d6. From the first "after" run on,
the script wraps the engine in a ring of flip-flops on every input and
output (`flow/ooc/engine_ring.v`), because an out-of-context run leaves
block inputs and outputs untimed. The ring adds no logic level, so the
after figures also cover the paths from the inputs (descriptor fields,
`queue_room`, the management operation) and to the outputs (`vd_link`,
`vd_refused`). The ring flip-flops are placed next to their logic, so those
boundary paths are optimistic against the whole image, where the far block
may sit across the die.

## Before

| Seed | MHz | Critical path |
|---|---|---|
| 1 | 102.77 | `centre_syndrome` through the low-word correction and tag compare of one way, `lowest_way`, into `pick_source` (9 LUTs, 7.72 ns of 9.73 routing) |
| 2 | 106.92 | the same from `centre_syndrome[0]` (9 LUTs, 7.34 ns routing) |
| 3 | 101.40 | `c_where` through the history write compares (`writes` of entry 1) and `lowest_way` into `pick_source` (10 LUTs, 7.67 ns routing) |

    Info: Critical path report for clock 'clk' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source c_where[3]_TRELLIS_FF_Q_6.Q
    ...
    Info:    routing  1.66  9.56 Net lowest_way$func$...$result_LUT4_Z_D[1] (50,41) -> (81,42)
    Info:      setup  0.00  9.86 Source pick_source_TRELLIS_FF_Q_6.DI
    Info: 2.19 ns logic, 7.67 ns routing

Both causes sit in cycle 3. The operation compared the history tags with its
QPN, the history locations with its eight way locations, and the corrected
way tags with its QPN, and then chose the source, all in one cycle. Routing
is three quarters of every path, because the eight way columns are spread
over the die with their RAMs and the choice gathers all of them.

## Changes and intermediate runs

Every compare against the results in flight now runs in cycle 2 and is
registered, and cycle 3 only gates the newest one with its exists flag. The
newest result is still in its cycle 4 then, so its location is compared
source by source, its tag comes from a register that cycle 3 of that result
loads for location operations, and only location operations (whose writes
can change a tag) kill a way or a stash slot. The management operation and
the request bits are registered at the inputs, and the management decodes
once more. The tag of each way is corrected and compared in cycle 2, and the
access and broadcast bits of a capsule's host are taken in two steps, a
group of 16 in cycle 4 and the host in cycle 5, with the namespace and
access tables read a cycle earlier.

Intermediate runs, each killed or finished as the next cause showed:

| Run | Seeds | MHz | Critical path |
|---|---|---|---|
| history compares in cycle 2, no ring | 3 | 85.75 | `mgmt_index` through the newest result's location (`op_loc` mux) into the stash search that leaves out the slots it wrote, 13 LUTs |
| ring, tag flip bits in cycle 2 | 1, 2, 3 | 94.42, 83.64, 83.40 | the newest management result's tag (entry select, masked merge) compared with the next QPN, 12 to 13 LUTs |
| ring, registered decodes and location tag | 1, 2, 3 | 95.46, 97.46, 102.54 | seeds 1 and 2: way tag difference against the flip bits into `lowest_way` and `src_stash` in cycle 3, 9 and 10 LUTs; seed 3: the newest lookup's location (`op_loc`) compared with a management location, 10 LUTs |

## After (ring, f1fe2d6)

| Seed | MHz | Critical path |
|---|---|---|
| 1 | 97.68 | `way_out` through the low-word syndrome, tag correction and compare into `centre_match`, all in cycle 2 (11 LUTs, 7.86 ns routing) |
| 2 | 93.37 | `history_loc` through the stash slot kill and the first-slot priority into `stash_slot_past`, cycle 2 (10 LUTs, 8.52 ns routing) |
| 3 | 93.80 | `pick_source` through the entry select into the 16-host group of the broadcast bits, cycle 4 (8 LUTs, 8.83 ns routing) |

    Info:   clk-to-q  0.40  0.40 Source engine.way_out[2]_TRELLIS_FF_Q_12.Q
    ...
    Info:      setup  0.00 10.24 Source engine.centre_match_TRELLIS_FF_Q_5.DI

The aim is not met, and the after figures are below the before ones. The
cycle 3 choice is now short, but the work moved into cycle 2 and cycle 4,
and each of them has paths of 8 to 11 LUTs with about 0.85 ns of routing a
hop. The after runs also time the ring, which the before runs did not. At
this depth a two-cycle issue needs every stage below about 7 LUTs, which
these three causes do not reach. The next steps are to take the stash
priority into cycle 3 (registered hit bits), to compare the raw tag in
cycle 2 and leave only the single-bit case for cycle 3, and to take the host
group from the picked source. If that does not reach 125 MHz, the issue slot
every third cycle is the fallback.

## Not checked

Only setup is reported (nextpnr 0.11.1 gives no hold figure). The whole
image was not placed and routed with these changes. The boundary paths are
timed against ring flip-flops placed beside the engine, not against the far
blocks.

# Issue slot every third cycle

## What ran

The same script and ring as above, on seeds 1, 2 and 3 side by side, with
the engine issuing one operation every third core_clk cycle. Each run took
about ten minutes. The tree of each row is the working tree at the time, so
only the last row is a commit.

## Cause and fix

With three cycles between operations, a result in flight has two more
cycles before the next operation needs it, so every compare against the
results in flight is registered in cycle 3 and the source is chosen in
cycle 4 from flops alone. The tag of each way is corrected and compared in
cycle 3 from the registered syndromes.

The first three-cycle tree (one stage per old pair, a two-deep history)
reached 99.98 to 103.55 MHz. Its paths were the 128-bit select of the
entry from the eight way columns followed by the queue decode in the same
cycle, and the stash priority written as a chain of 16 into the stash read:

    Info:   clk-to-q  0.40  0.40 Source engine.pick_source_TRELLIS_FF_Q_3.Q
    Info:    routing  1.93  2.33 Net engine.entry_LUT4_Z_106_D_LUT4_Z_D_LUT4_Z_D[1] (77,53) -> (77,20)
    ...
    Info:    routing  2.23  6.31 Net engine.entry_LUT4_Z_124_D[3] (74,21) -> (53,39)
    ...
    Info:      setup  0.00  9.86 Source engine.d_queue_select_TRELLIS_FF_Q_8.DI

The select gathers from all over the die, so we register it with nothing
behind it and start the decision from that register in cycle 6. That moves
the write to cycle 9, and a read at the edge of the write gets old data, so
the history is three deep again (the pipeline model fails at two). The
location and tag that the next operation compares come from flops (the
history, the addressed way's tag, the stash slot), not from the select.
The stash slot is found with a prefix OR, and the stash, which needs no
encode, is written in cycle 8, so only the newest result kills a slot.
This reached 122.87, 125.99 and 124.50 MHz, with the owed update of cycle
9 (8 LUTs from the stash copy) and the room select and compare of cycle 7
left. The room of the capsule's group of eight queues is now registered in
cycle 6, a cycle before the verdict. The pool shows the previous verdict's
room by then, so no decision misses the one before it. The owed row and the
operation's own port are registered in cycle 8, apart for the RAM and the
stash, because the owed RAM output has no register and costs 4.26 ns from
the clock, and the admission of the newest result is its own flop.

## Results

| Tree | Seed 1 | Seed 2 | Seed 3 | Critical path |
|---|---|---|---|---|
| two-cycle issue, f1fe2d6 (above) | 97.68 | 93.37 | 93.80 | cycle 2 and cycle 4 paths, 8 to 11 LUTs |
| three-cycle issue, select and decision in one cycle | 99.98 | 103.55 | 101.39 | stash priority chain into the stash read (seeds 1, 2), select into the queue decode (seed 3) |
| select registered, three-entry history | 122.87 | 125.99 | 124.50 | owed update from the stash copy (seed 1), room select and compare (seeds 2, 3) |
| room taken in cycle 6, owed port registered in cycle 8 | 120.86 | 125.03 | 122.73 | owed RAM output (4.26 ns) through the port select, all seeds |

The last row is the tree of the commit that brings in the three-cycle issue.

    Info:   clk-to-q  4.26  4.26 Source engine.owed_table.mem.0.2.DOB3
    Info:    routing  0.81  5.07 Net engine.owed_table.mem.0.2_DOB3[1] (35,70) -> (35,71)
    ...
    Info:      setup  0.00  8.27 Source engine.owed_port_ram_TRELLIS_FF_Q_1.DI
    Info: 5.16 ns logic, 3.11 ns routing

The engine takes 12,612 LUT4, 11,743 flip-flops, 56 block RAMs and 36 LUT
RAMs in that run (ring included), against 16,855 LUT4 and 11,770 flip-flops
in the first three-cycle tree.

## Not checked

Only setup is reported. The whole image was not placed and routed. The
boundary paths are timed against ring flip-flops beside the engine, and
``queue_room`` in particular comes from the pool across the die in the
image.

## After the three-cycle issue

The next commit registers the owed RAM row alone in cycle 8 and lets each
port's update in cycle 9 look at its own two bits, so the owed RAM output
(4.26 ns from the clock) reaches only a flip-flop. It also brings the review
fixes (a refused masked write of the valid bit or tag, ``mop_done`` with
the write), which add no path of note.

| Tree | Seed 1 | Seed 2 | Seed 3 | Critical path |
|---|---|---|---|---|
| 82100da | 120.86 | 125.03 | 122.73 | owed RAM output through the port select |
| the commit after 82100da | 135.23 | 128.34 | 123.75 | ACK result kind from the owed row (seed 1), room select and compare into the admission flop (seeds 2, 3) |

    Info:   clk-to-q  0.40  0.40 Source engine.d_entry_TRELLIS_FF_Q_122.Q
    ...
    Info:      setup  0.00  8.08 Source engine.newest_accept_TRELLIS_FF_Q.DI
    Info: 2.09 ns logic, 5.99 ns routing

Seed 3 stays 1 % short of 125 MHz on the room path of cycle 7: the queue's
room out of the group of eight taken in cycle 6, the carry compare with the
unit count, and the admission flop of the newest result, three LUTs and a
carry chain with 6 ns of routing. The room of the queue itself could be
taken in cycle 6 instead of its group, which we have not tried. The engine
takes 12,467 LUT4, 11,734 flip-flops, 56 block RAMs and 36 LUT RAMs in
these runs.
