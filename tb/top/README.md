# Top-level testbench

The bench runs the whole image under Verilator with `--timing`, so the PLL,
DELAYG and DLL models keep their delays. A C++ event kernel (`sim.cpp`)
shares the time line with Verilator's own delays, in picoseconds. The
reference model in `model/ref` decides every frame's fate, owes every
response and holds every queued unit, and the bench compares what leaves the
pins with it.

## What sits at the pins

| Interface | Bench side | Checked |
|---|---|---|
| RGMII receive | eight drivers, each 125 MHz with its own offset (-90 to +88 ppm) and a 10 ppm wander | data placed at the skew limits of the receive budget, alternating per frame |
| RGMII transmit | one monitor for eight ports | preamble, gap, TX_ER, every response and CNP byte against the model, CNP spacing per QP |
| Backend links | one controller model per link | lane alignment, frame CRC, sequence, order within a queue, every header and payload byte, an idle word ahead of every resend, training words only from a restart up to TRAIN_BASE |
| SPI | mode 0 master at 6.25 MHz | table edits, configuration, statistics |
| MDIO | one clause 22 PHY model with the board's pull-up, added by `mdio phy` | preamble, start, turnaround, MDC timing, setup and hold, read and write data |

The receive data moves 1.1 ns (minimum skew) or 2.9 ns (maximum) plus 2.3 ns
ahead of the RXC edge that takes it. The simulated RXC has no clock tree, so
the 2.3 ns stands for the insertion delay of the primary network, the centre
of the data sheet's capture window for an undelayed input.

The controller acknowledges a unit as soon as it is delivered, grants 64
units of credit beyond its kept number, repeats ACK and CREDIT every 64 idle
words and leaves an idle word between control words. It can drop or corrupt
unit frames and control words, send a NAK, lose its next NAK on the lanes,
grant more credit, hold ACK and CREDIT at the values last sent (still
repeated every 64 idle words, or the link would be lost for want of control
words), and reboot with its kept next-expected number.

Two rules of the link's transmitter are checked by the controller in every
case. The first is the idle word that a receiver needs after a bad CRC to
find its step again. After each NAK we send, an idle word must leave the
FPGA between the moment the NAK's last bit reached its pins and the first
word of the frame that carries the NAK's seq. An idle word that left before
then was sent without the NAK, so it does not count, and a frame with that
seq which starts before then is not the resend. A rewind to an older seq
with no NAK of ours in flight is a replay timeout, which can fire no earlier
than 4,096 `core_clk` cycles after our last ACK or TRAIN_RESUME that moved
reached the FPGA, so an idle word must leave between that moment and the
rewound frame. A skip forward past acknowledged units needs none.

The second rule covers every restart of the link's transmit side (`rst_n`,
the link PLL, a link soft reset, a core reset). The forwarded clock stops
while the gearboxes are held, so a gap of more than 10 ns marks a restart.
From the first edge after the gap, at the word phase of that edge, every
word must be a training word until the first TRAIN_BASE. After our own
reboot of 2 us or more the FPGA has declared the link lost, so the same
holds from our alignment on. A clock stop in the middle of a unit frame is
noted with the word it cut.

The model is handed each descriptor, ACK read and management edit in the
order the engine's arbiter grants them (`ctx_engine.grant`), so two requests
of one QP that meet in the pipeline are judged in the order the image took
them. Each goes to the model in its cycle 9, where the engine checks and
writes the CNP word, with that cycle counted from the release of the
engine's reset. The model is also told of every unit release
(`queue_list.free_ack`) five edges after the pool grants it, ahead of the
operations due on that edge, so that each decision sees exactly the releases
that the engine's room sample at the end of its cycle 6 saw. A release must
be of the queue the model holds next for its link. The controller's ACK word
only takes units off the model's replay list. These and a few other signals
are made readable by `top.vlt`.

## Running

| Target | Does |
|---|---|
| `make run` | every case in `tests/cases/top`, two at a time, ends with "N passed, N failed" |
| `make full` | the full-rate cases in `tests/cases/top/full` |
| `make coverage` | the cases with line coverage, then the RTL line coverage against 90 % |
| `make trace` | a VCD build, run as `Vnvmeof_top --trace file.vcd case` |

One case runs as `build/topbench/obj/Vnvmeof_top tests/cases/top/basic.case`.
`TOP_LINK_LOG=0` prints every non-idle word of link 0. `TOP_PLANT=response`
or `TOP_PLANT=unit` flips one bit of every response or unit frame before it
is compared, which must fail any case with traffic. `TOP_PLANT=sweep` takes
every ACK read as one of location 0, which must fail any case in which two
locations owe on one port. `TOP_PLANT=push` loses the first push from the
bitmap the bench keeps, which must fail `sweep_table` and `owe_table`.
`TOP_PLANT=pool` counts one prefetched unit twice in the pool's balance,
which must fail every `pool` check and every drain. `TOP_PLANT=pool_take`
hides port 0's first unit take from the model's pool, `TOP_PLANT=pool_wait`
makes port 0 wait once with a unit at hand, and
`TOP_PLANT=pool_room` shows queue 5 to the engine with room for anything,
which must stop `r1_adjacent_queue` on the pool's room assertion (see Unit
pool and prefetches). `TOP_PLANT=ecc` flips context bits in the image only, so the model expects
no error. `TOP_PLANT=cnp_double` checks the spacing of every CNP twice, as
if it had left twice, which must fail any case in which a CNP leaves while
the interval is above 0.
`TOP_PLANT=release` hides the first release of each link from the
model, which must fail any case that releases a unit, because a drain
waits until every unit the controller acknowledged is also released, and
`TOP_PLANT=early_release` frees units in the model at the controller's ACK
word, as the model did up to release 1.0, which must fail `link_cap`.
`TOP_PLANT=first_word` moves the first-word checks of `word_reset` one word
clock edge early, onto the gearbox's reset state, which must fail
`word_resets`.

## Clock, reset and RAM faults

The PLL model (`tb/models/EHXPLLL.v`) drops LOCK and stops its outputs when
its reference has not toggled for two periods, and starts again as from
power-up once the reference returns. A bench-only register, `upset`, holds
it out of lock with its outputs still running, which is how a lone PLL is
taken out of lock. The bench stops `clk25` with `oscillator_stop_at`, so an
oscillator stop reaches all three PLLs and freezes `mgmt_clk` with no reset.

Only the pin resets the management domain in the built image. For a
management reset alone, the bench sets the three stages of `mgmt_reset`,
which then lets go after three `mgmt_clk` edges as it would after the pin.

RAM errors are planted by writing the Verilator arrays directly
(`public_flat_rw` in `top.vlt`), so no RTL changes. A context entry is
flipped in `way_column[half * 4 + way].ram.mem[bucket]` and the same bit is
flipped in the model's copy, so the model decides the outcome as usual. A
pool word is flipped one `core_clk` edge after its store lands, in the
`payload_ram` of each 4-bit slice, and the bench counts what the link's read
must report. A double error is planted in two check bits, so the unit that
goes out as read still matches the model byte for byte. The pool flag's word
is `2 x word + half`, with half 0 for bits 143 to 72 of the stored word
(bytes 0 to 7), the first failing half of the read.

The pool has no register for its free count, so `pool` reads `free_count`,
`fresh` and `prefetch_units` in `queue_list`.

The MDIO PHY model (`mdio_phy.cpp`) answers at one address, checks the
preamble, the start and turnaround bits, MDC high, low and period and the
master's setup and hold, and drives read data 300 ns after each rising MDC
edge, the latest that clause 22 allows (`mdio delay` changes it). The bus
has the board's pull-up, so an absent PHY reads 0xFFFF. The build uses
`--pins-inout-enables` so that the bench sees `mdio__en` and `mdio__out`
apart from the pin.

## Lane test, eye scan and error injection

In a lane test the controller model switches its eight data lanes to PRBS-31
from the seeds on the first LANE_TEST with a good CRC, and checks the FPGA's
lanes word for word from their first PRBS word, which is known from the
seeds. Lanes started from such near seeds run much alike, so the FPGA's PRBS
holds idle, training and 0xBC words now and then (the seeds give 276
training words in the first 200,000). The model therefore ends the test only
on a training word that is not the predicted PRBS word, and takes a new word
phase in a test only after four training words in a row at that phase. It
then trains as after a loss.

Each of the controller's data lanes can be given its own skew against the
forwarded clock, and an eye closure window during which a lane reads as a
random bit around each of its transitions. With any of these set, the clock
edge moves 1 ns later and each lane changes on its own event. A lane can slip
one bit late, send its PRBS inverted or with one bit wrong, and the first
LANE_TEST can be lost. The bench follows each receive lane's DELAYF tap from
its LOADN, MOVE and DIRECTION pins, and checks at every alignment of the
receive lanes that each cell is at its LANE_DELAY target, and while the link
is up that no cell moves. From `test_active` on, nothing may be written into
the link's receive FIFO (after 50 ns for the synchronizer) and link_core may
take nothing out of it (after 200 ns, by when what came before the gate is
drained), until the controller sends its first control word after the test.

Error injection goes through the INJECT registers only, and every arm is
given to the model at the same time, so the model decides where each fault
lands and what follows: ECC_FLAG, POOL_ECC_FLAG, the poisoned unit with its
data as read, the statistics, and the NAK and replay of a CRC fault. A pool
fault planted by the bench (`poison plant`) flips two check bits of the next
pool word stored and tells the model which frame's unit it is in.

| Command | Effect |
|---|---|
| `lane <l> start [expect counting\|waiting\|abandoned] [repeat]`, `lane <l> stop [clean] [strict] [down <us>]` | TEST set or cleared; `repeat` needs the test to start on a repeated LANE_TEST, `strict` fails a TRAIN_BASE ahead of the FPGA's training words after the test |
| `lane <l> snapshot [stale]`, `lane <l> counts <e0> .. <e7> [words <least>] [locked <hex>]`, `lane <l> status <mask> <value>` | counts through LANE_SNAPSHOT, a stale one keeping the last values |
| `lane <l> skew <lane> <ps>`, `eye <ps>`, `slip <lane> on\|off`, `invert <lane> on\|off`, `bit_error <lane>`, `corrupt_first`, `stop_clock <us>` | controller impairments |
| `lane <l> delay <lane> <taps>`, `lane <l> aligned <least>` | LANE_DELAY written and read back, alignments with every cell at its target |
| `lane <l> scan [dwell <words>] [nowait\|wait]`, `lane <l> map`, `lane <l> centres [lane <k>]` | a scan and its map, each tap against the planted skew within one tap of an edge, and each lane's centre written |
| `lane <l> reset core\|clock\|mgmt [hold <us>]` | a reset during a running scan, with a lane register read as soon as it ends |
| `lane <l> gate`, `lane <l> down <us>`, `lane <l> counters mark\|<lost> <trained> <starved> <crc>` | the gate check, a link that must stay down, link statistics since the mark |
| `inject arm context\|cnp <qpn>\|0x<location> [double] [refused]`, `inject arm pool <qpn> [double]`, `inject arm crc <link>`, `inject disarm` | INJECT_TARGET and INJECT_CONTROL, read back |
| `inject state <state> [refused] [location here\|<hex>]`, `inject write <qpn>`, `inject read [status <n>]`, `inject repair` | state and location against the model, the writes and reads that meet a context fault |
| `inject ecc_flag model\|none\|<hex>`, `inject pool_flag [none]`, `inject crc_seen <l>`, `inject mark`, `inject counts ...`, `inject two_ports <qpn> <a> <b> <cycles>` | flags, the CRC fault's seq, statistics since the mark |
| `poison plant <port>`, `poison mark`, `poison check <l> <seqs> <frames> [qpn <hex>]`, `poison counts` | poisoned units at the controller, STAT 104 and 122 + l against them |

Each new check was seen failing with a planted fault: `TOP_PLANT=poison`
loses one poisoned frame from the count, `poison_model` keeps a planted pool
fault from the model, `lane_gate` counts the receive FIFO's writes and link_core's reads outside
the test,
`lane_count` adds one to lane 0's error count, `lane_map` flips one tap of
lane 3's map, `lane_restore` moves lane 0's cell one tap off at each
alignment, `lane_stale` inverts a snapshot's STALE, `lane_counters` adds a
training, `prbs` makes the controller expect one wrong bit of the FPGA's
PRBS, `inject_state` flips the injection state read, `inject_crc` the CRC
fault's seq, and `inject_two_ports` refuses every outcome of the two-port
case.

## Case files

One command a line, `#` starts a comment. QPN, PSN, MAC, IP and P_Key values
are hex, everything else decimal. Commands that send return at once, so
consecutive sends on different ports overlap on the wire.

| Command | Effect |
|---|---|
| `setup` | ports 0 to 7, P_Keys 0xffff and 0x8001, hosts 7 and 8, namespaces 1 (link 0) and 2 (link 1) open to host 7, namespace 3 not valid |
| `port`, `apply`, `pkey`, `host`, `namespace`, `access`, `limit`, `rnr` | single registers and table entries |
| `qp <qpn> psn <psn> queue <q> [remote] [host] [pkey_index] [at <location>] [full]` | placement as management software does it, `full` expects no place |
| `collisions <qpn> <count> [h0] [half1] queue <q> [traffic]` | QPNs sharing the buckets of a QPN |
| `send <port> <qpn> <psn>\|next [nsid] [len] [pkey] [pad] [vlan] [ce] [fault ...] [runt <bytes>] [in <us>]` | one SEND Only or, with `opcode`, another request |
| `write <port> <qpn> <psn> first\|middle\|last\|only <bytes> [send options]` | one RDMA WRITE packet |
| `stream <port> <qpn> <count> first\|middle\|last\|only <bytes> [send options]` | RDMA WRITE packets from the expected PSN |
| `spread <qpn> <count> first\|middle\|last\|only <bytes> ports <p>...` | RDMA WRITE packets of one QP from several ports, the PSNs dealt to the ports in turn, each port 100 ns behind the one before so that they are decided in PSN order |
| `burst <port> <qpn> <count> [len]` | capsules from the expected PSN |
| `expect <verdict> [owed <kind>]` | the model's verdict for the last frame, to keep a case honest |
| `wait <us>`, `drain [us]`, `links`, `stats`, `show <index>...` | time, settling, link training, counters |
| `mgmt read\|host\|move\|invalidate\|restore <qpn>` | edits of a live QP |
| `link <l> drop_unit\|corrupt_unit\|drop_control\|corrupt_control <n>`, `nak`, `drop_nak`, `buffer <units>`, `hold on\|off`, `ack_delay <us>`, `reboot <us>`, `reboot_after_delivery <us>`, `wait_up <us>` | controller faults, credit beyond the kept number, and ACKs that follow each delivery by a delay |
| `link <l> resends mark\|<after NAK> <without NAK>`, `link <l> restarts mark\|<count> [cut <least>]` | resends behind a NAK and timeout rewinds since the mark (at least so many), restarts since the mark (exactly so many, each clean, at least `least` of them cutting a frame) |
| `reset port <p>\|link <l>\|core [hold <us>] [first <qpn>]` | soft resets through CONTROL |
| `latency <port> <qpn> <bytes>` | no-load latency against 1.5 us |
| `sweep_ports <qpn> <port a> <port b> <cycles>` | one QP from two ports at every descriptor spacing |
| `sweep_mgmt host\|write\|move\|invalidate\|namespace\|access\|pkey\|broadcast <qpn> <port> <from> <to> [ce]` | a request at every issue offset from an edit. `write` goes onto the live entry, so it is refused. The last four write another table so that the request's fate flips: namespace 1's valid bit, host 7's right to it, the QP's P_Key, host 7's broadcast bit (the request then names NSID 0xFFFFFFFF). With `ce` the requests are CE-marked and some edit must find the CNP word pending |
| `owe_all <port> <count> [from <qpn>] [rounds <r>] [nowait] [ce]` | count QPs placed, then a minimum-size capsule each and r - 1 rounds of duplicates on one port, CE-marked with `ce` |
| `flood <port> <qpn> <count> every <k> others <qpn>...` | duplicates of one QP at line rate, every k-th frame a new capsule of another QP |
| `owed <port>` | locations owed and not yet read on a port, now and at most, by the verdicts and in the image's bitmap, and CNP words pending for the port |
| `worst_wait <port> [cnp]` | the longest wait of an owed location for its ACK read against one sweep of 4,112 reads of 86 byte times, or 184 with `cnp` |
| `fill_table [from <hex>]` | every way loaded through the RAM arrays and the stash through SPI, see below |
| `read_at <location>` | a management read of one location, compared with the model |
| `sweep_table` | a new capsule to every valid entry in location order, the ports taking turns, every push checked |
| `owe_table <port> [passes <max>] [ce]` | every location owing on one port at once, with `ce` its CNP word pending for the port too, see below |
| `owed_empty <port> [us]` | waits until the port's bitmap is empty and its responses have left, then the model must owe nothing there |
| `traffic begin`, `traffic end [lookups] [links]` | frames offered at the pins and decided per port over a window, against line rate. With `links`, also units delivered per link against the rate the ports offer, link occupancy, the fullest queue and pool units held |
| `statistics` | every counter the bench can predict, all ports, engine events, link losses, trainings and NAKs, reserved indices |
| `pll core\|link0\|link1 unlock <us> [first <qpn> <port>]` | one PLL out of lock, with STATUS, the resets and the link counters checked |
| `oscillator stop <us> [first <qpn> <port>]` | `clk25` stops and restarts, and the management domain must keep its registers |
| `core_first <qpn> <port> [hold <us>]` | core soft reset with a capsule starting in the first RXC cycle after it |
| `mgmt_reset [traffic <port> <qpn> <count>] [mid_frame]` | a management reset alone during a burst, register values checked against the register map, with a read of ID in the first cycle after it or a commit frame cut by it |
| `commit_reset mgmt\|core <qpn> [after <cycles>]` | a masked write followed by a lone reset of one side, which must run it once |
| `edit_reset_sweep <qpn> <from> <to> [table namespace\|access\|host\|pkey <index>]` | a core reset at every `core_clk` cycle around an edit's issue, against TABLE_STATUS and a read back. The edit is a masked write of the QP's host, or a write that flips bit 0 of the named entry |
| `word_reset <l> transmit\|receive <us>` | one direction's word clock domain reset alone (PLL out of lock, or the controller's clock stopped), with the word the gearbox takes at the first edge after the release checked at the lanes, then one loss and one training counted |
| `cap_rounds <rounds> <us> <link> <qpn> <len> [<qpn> <len>...] [cap]` | rounds of one capsule per port to each QP named (QP qpn + port), each from the PSN the model expects, so a PSN refused for room is sent again; with `cap`, half the rounds must meet the link's cap with units released in them |
| `pool` | once every frame is decided and the pool is still, free (free list and units not yet used), prefetched, in arrival, queued and in flight units add up to 1,024 |
| `adjacent <port a> <qpn a> <port b> <qpn b> write\|send <len> [one] [lead <n>] [send options]` | two frames aimed so that both descriptors turn valid in one cycle (b's n cycles earlier with `lead`), which must be issued in adjacent slots; with `one`, one of them must be queued and the other refused for room |
| `fill <link> <units> <qpn> [ports <p>...]` | 1,024-byte WRITEs and two-byte capsules from port p to QP qpn + p until the model holds exactly that many units on the link |
| `held link\|queue <index> <units> [within <us>]` | the model's count of a link or queue, now or once it gets there |
| `waits begin`, `waits end [none] [waited] [dry]` | parser waits for a unit over a window, event 105 of the image and of the model's pool, statistic 105, and the fewest free units, see below |
| `fresh used` | every unit handed out once since the core reset |
| `prefetch reset <port>...` | soft resets of idle ports, after which every prefetch holds the units it held |
| `lockstep <frames> <qpn> <length>,...` | WRITE Only frames on all eight ports, frame i of every port starting at one instant, one every 102 byte times of the slowest port clock |
| `ecc context <qpn> <bits> [neighbour]`, `ecc pool <bits>` | flip stored bits of a context entry (or of the next way of its bucket), or of the next pool word stored |
| `ecc read\|repair <qpn>` | read the damaged location, or write back what it held |
| `ecc counts`, `ecc flag`, `ecc pool_flag` | STAT 98, 99, 103 and 104, then ECC_FLAG or POOL_ECC_FLAG, which is cleared |
| `mdio phy <address>`, `mdio delay <ns>`, `mdio read\|write\|busy_write <phy> <reg> <hex>`, `mdio phy_reset on\|off` | clause 22 frames against the PHY model |
| `ecn on\|off [interval <ticks>] [dscp <hex>]`, `ecn check` | ECN_CONTROL, ECN_INTERVAL and ECN_DSCP written and applied, or read back against what was written (an interval above 124 reads 124) |
| `cnps mark`, `cnps <qpn> <least> [<most>]`, `cnps report` | CNPs of a QP at the pins since the mark, or every QP's count and closest spacing |
| `pins mark`, `pins <port> <kind>...` | the kinds of the frames a port sent since the mark, in order (`cnp`, `ack`, `nak`, `rnr`) |
| `cnp_parity <qpn> <bit> push <port>`, `cnp_parity check` | one bit of the QP's CNP word flipped in the engine's RAM and in the model one edge after the port's next push of the location, then which operation met it |

Every case ends with a drain: nothing undecided, no response still owed, no
unit queued or unacknowledged.

## The whole table

Loading all 4,112 locations through SPI takes about 220 ms of simulated
time, so `fill_table` writes the 4,096 ways straight into the Verilator
arrays of the way columns (`way_column[half * 4 + way].ram.mem[bucket]`)
and gives the model the same entries. The stored word is the model's
encoding, `{check1, data[127:64], check0, data[63:0]}` with the check bits
of `ref_secded`, so a layout or check bit that differs from the engine's
shows up as an ECC event or a missed lookup. Bits [23:9] of each QPN count
up from `from` (0x0800 by default), and the low nine bits are solved from
the hash of the half so that the QPN lands in the bucket it is written to.
The engine keeps nothing else about the ways: the owed RAM and the stash
bodies are swept at reset and no valid summary exists. The stash valid bits
and tags sit in flip-flops, so the 16 stash slots are placed through SPI
with `qp ... at`, as are the P_Key and host tables in `setup`.

`table_fill` in the short set proves the load. Management reads of a way in
each half and of the last stash slot must match the model, and then every
one of the 4,112 QPs gets one capsule and must be decided as the model says.
`TOP_PLANT=fill_encoding` swaps the two check bytes of location 0x0A5B in the
image only, and `TOP_PLANT=fill_placement` exchanges it with location 0x0A5F
of the next bucket. Either must fail both table cases.

`owe_table` sends requests round robin over every location in the order the
builders serve them, back to back on one port. The first pass carries new
capsules and the later ones duplicates, so every request owes an ACK. A
response takes 86 byte times and a request 84, so the owed set gains about
96 locations a pass and is full after some 43 passes. Passes are queued
while half of the previous one is still to go, and none once the port's
bitmap has held every location. The command fails unless it did. With
`ce` every request is CE-marked, and at an interval of 0 every pass claims
anew. A read then sends a CNP and an ACK, 184 byte times against 84 for a
request, so the owed set fills within a few passes. All the given passes
are then sent, and every location must have claimed a CNP on the port.
They are never all pending at once while reads go on: the location read
last is not due for two ticks, and a request whose age since its read the
7-bit wrap folds below the guard does not claim (3 in 128 at an interval
of 0), so the case reports the peak of pending words.

| Case (run at c0558c1) | Frames | Peak owed on port 3 | Simulated | Wall time |
|---|---|---|---|---|
| `table_fill` | 4,114 | not measured | 2.5 ms | 77 s |
| `full/owed_every_location` | 180,928 in 44 passes | 4,112 at 121.65 ms | 125.8 ms | 4,824 s |

The full case takes well over twice as long as any other full case, because
the 119 ms of traffic that the rates demand cannot be shortened.

## Unit pool and prefetches

The model's `UnitPool` runs beside the image's pool, one step for every
rising `core_clk` edge once the pool is out of reset. It is given the
image's own takes and waits of the eight parsers (`unit_take`, `unit_wait`),
its pop issues and the units spliced onto the free list, so the refill
order, the free list pops and the wait rule are the model's. After each
edge the prefetch valid bits, the units prefetched, the free list count, the
fresh counter and event 105 must be the model's, and a descriptor's
`desc_no_unit` must be set exactly when the model's pool ran its frame
short of units. `statistics` reads counter 105 against the model's count.

At the end of every drain, and with `pool`, the units must balance: free
(the free list and the units never yet used), prefetched, in arrival,
queued and in flight add up to 1,024. The queued and in-flight terms are the
model's, and the units in arrival are what the model's pool holds beyond
the model's queues, which must be zero with every port idle. The check is
taken only with every frame decided, because a frame in arrival holds units
that no verdict has counted yet.

A parser registers `unit_wait` from the cycle before, so a wait must follow
a cycle in which its prefetch showed no unit or its front unit was just
taken. The bench checks that too, since the model takes the waits as given.

The pool's room assertion (`ASSERTION pool_room`) is compiled into every
case, since the bench does not define `SYNTHESIS`. The bench turns
Verilator's fatal error path off, so a `$stop`, `$error` or `$finish` of the
image ends the run with a `FAIL` line that names the case and the time,
after the assertion's own message. `TOP_PLANT=pool_room`
forces queue 5's room register to 511 after every edge, so both frames of
the first pair of `r1_adjacent_queue` are admitted into a limit of 17, and
the run stops with `ASSERTION pool_room: queue 5 holds 34 units, limit 17`.

`waits` counts, for each parser, the cycles with `unit_wait` set and the
starts of a wait, and the pulses of event 105 from the image and from the
model. With `none` no parser may wait, with `waited` some parser must, and
with `dry` the free list and the fresh units must run out at some edge.

| Case (bench 87c7d32, pool RTL 2aa52e8, model 6beb269) | Result | Simulated | Wall time |
|---|---|---|---|
| `r1_adjacent_queue` | four pairs issued 3 cycles apart into room for one frame (17, 1, 17 above 17 held, 5 units), each in both orders at least once: one queued, one RNR NAK, the queue exactly at its limit | 2.96 ms | 97 s |
| `r1_adjacent_link` | three pairs on two queues of a link held at 427, 443 and 439 units: one queued, one RNR NAK, the link exactly at 444 | 3.78 ms | 122 s |
| `r8_stopped_link_cap` | link 0 at 444, link 1 at 427 and seven 17-unit frames in arrival: the eighth port's 17-unit frame queued whole with 0.1, 0.6 and 1 us of stagger, the fewest free units 1, 1 and 2; at 437 a 7-unit frame, fewest 1; no parser waited | 3.72 ms | 118 s |
| `r11_pool_dry_statistics` | both links at 444: eight frames ending together run the free units to 0 with no wait and no event 105; with port 7 500 to 700 ns behind it waits twice for 15 cycles, both frames short of units, event 105 counted 2 as the model's, every counter as the model says | 3.47 ms | 128 s |
| `prefetch_port_reset` | idle resets of port 2 and of all eight ports keep every prefetch (valid FF, 16 units, same next unit), a reset in mid-frame and one late in a frame, 1,008 free and 16 prefetched after every drain | 1.84 ms | 64 s |
| `full/write_tiny_lockstep` | 1,088 units used first, every fresh unit handed out; then 400 frames a port in lockstep, over 260.6 us 9.794 M frames/s offered against 9.804 M, 19.600 M lookups/s, 9.806 and 9.810 M units/s on the links, no wait, no RNR, no frame cut off, the fewest free units 982 | 3.28 ms | 113 s |

A frame runs short of units only in `r11_pool_dry_statistics`, where both
links are at their cap and it is refused for room anyway. In
`r8_stopped_link_cap` the headroom leaves the neighbour of a stopped link
exactly the one unit to spare that the specification derives. The short
set at that commit, all 46 cases with these five among them, passed with
two cases at a time in 44 minutes.

## Edits, the link cap and word clock resets

`edit_reset_tables` repeats the core reset sweep of `edit_reset` for a write
of each table other than the context table, over the 13 cycles around the
edge that takes `mop_done`, and reads each entry back. `edit_order` writes
each of those tables with a capsule of one QP in every slot from 6 cycles
before the write to 9 after it, and each write flips the capsule's fate, so
a capsule issued behind the write that missed the write's data is decided
against the model. `link_cap` fills link 0 while its controller holds ACK
and CREDIT, then lets the controller acknowledge each unit 10 us after it
arrives while all eight ports send 320-byte capsules to link 0 and 64-byte
ones to link 1, more than the link sends. `word_resets` resets each
direction of each link alone with traffic on it.

| Case (run at 741da3e) | Result | Simulated | Wall time |
|---|---|---|---|
| `edit_reset_tables` | 4 x 13 offsets, 3 ran and 10 aborted for each table, 0 against the rule | 8.2 ms | 183 s |
| `link_cap` | 19 of 20 rounds at the cap, 1,132 units released in them, 74 RNR NAKs for want of link room, 246 accepted | 3.5 ms | 80 s |
| `word_resets` | four resets, each with its first word as expected, one loss and one training | 2.5 ms | 62 s |

## Resends and restarts

Four cases aim the controller's link rules at the moments where they bite.
`link_nak_idle` NAKs frames in the middle of 1,024-byte writes on port 0,
and `link_replay_idle` loses a frame and its NAK while eight ports load
link 0 through one QP (`spread`), with 512 units of credit so that the
replay timeout fires while frames still go out back to back.
`link_reset_training` resets each link three times with six ports loading
it, and `core_reset_training` resets the core with both links busy. The
last two require every clock stop to have cut a unit frame.

| Case (bench c0e0b12, RTL fab1bc8) | Result | Simulated | Wall time | RTL 35307c1 |
|---|---|---|---|---|
| `link_nak_idle` | 4 resends behind a NAK | 1.06 ms | 35 s | 3 resends with no idle word since the NAK |
| `link_replay_idle` | 1 rewind with no NAK in flight | 1.06 ms | 32 s | seq 3 directly after seq 367 |
| `link_reset_training` | 6 restarts, frames cut at words 1 to 13 of 19, 529 or 530 training words before TRAIN_BASE | 1.26 ms | 40 s | an idle word after 8 training words at every restart, then stale frame words |
| `core_reset_training` | both links restart clean, frames cut at word 12 of 19 and 6 of 7 | 1.24 ms | 37 s | an idle word after 8 training words on both links |

The wall times are for the four cases run side by side. At 35307c1 the
power-up fails the restart rule as well, ahead of any case command, with 8
training words and then idle words on both links. With the rules in place
the short set at c0e0b12 gave 67 passed, 0 failed in 14 min 18 s with
`JOBS=14`.

## Owed responses

The bench follows each response from the engine's result bus to the pins.
An ACK result (`ackres_*`) carries no QPN, so it is matched to the owed
response of its port with the same kind, PSN, MSN and remote QPN, and a
result that no QP owes is an error. Frames must leave a port in the order
of its reads. The ACK reads, taken at their handshake with the location
they name, also check the builder's sweep: once a location has been owed
for 2 us, no other location of the port is served twice before it. A port
reset stops at the receive side, so nothing that a builder has read may go
missing and no frame may be cut short. Everything owed and not yet read
must still come out. The longest time from a verdict that owes to the read
of its location is kept per port for `worst_wait`.

The bench also keeps each port's bitmap as the builder's ports show it. A
push (`resp_push`, `resp_loc`) sets a bit, an accepted ACK read
(`ackrd_valid`, `ackrd_ready`, `ackrd_loc`) clears it, and a push beside a
read of the same location wins, as the block interfaces page demands. Its
peak is the figure that `owe_table` checks. From `sweep_table` or
`owe_table` to the next drain, every push must also name the location of
the next owing verdict of its port, no verdict that owes may go without its
push, and no ACK read may take a location whose bit is clear. The check
stops at the drain because a move pushes its destination with no verdict.

## Congestion notification

Each change of the engine's ECN inputs is handed to the model with the
cycle in which the inputs first hold it, and the model applies it from the
operations whose cycle 7 is that cycle or later, as the engine registers
them. An apply, a disable or a new interval therefore lands in the model at
the request where it lands in the image. After every apply the
engine's inputs must hold what was written, with the interval clamped to
124. The bench counts `core_clk` edges from the release of the engine's
reset, which gives the model its tick, and checks that count against the
engine's tick counter after every edge.

A CNP is checked four ways:

| Check | Where |
|---|---|
| `ackres_cnp` of every ACK result equals what the model's read of the CNP word owes | result bus |
| every CNP equals, byte for byte, one the model's reads owe on that port, and leaves after the frames read before it and ahead of its own read's response | pins |
| two CNPs of one QP leave at least one interval apart, on whichever ports | pins |
| no CNP is still owed at the end of a drain, neither a pending word nor a read CNP not yet seen | model |

The spacing check stands apart from the model. It takes every frame with BTH
opcode 0x81 as a CNP and names its QP by the remote QPN and the UDP source
port, so it also runs while the bench ignores responses after a core reset,
and across that reset. An interval is ECN_INTERVAL ticks of 256 `core_clk`
cycles at 93.75 MHz (2.731 us), and across a change the smaller of the two
settings counts. A write or an invalidate makes a new QP of the location,
which is due at once, so it starts the QP's history again.

| Case (`make ci` at 116d23e) | Result | Simulated | Wall time |
|---|---|---|---|
| `ecn_new_qp` | a CE-marked request on a new QP gets one CNP and then its ACK, a second one inside the interval its ACK alone | 1.27 ms | 53 s |
| `ecn_intervals` | one QP CE-marked for ten intervals of 4 ticks: 10 CNPs, the closest two 18.69 us apart | 1.43 ms | 70 s |
| `ecn_all_ports` | one QP CE-marked on all eight ports at once in five rounds: one CNP a round | 2.40 ms | 149 s |
| `ecn_verdicts` | no CNP for frames dropped before the decision, one for every other verdict kind | 2.69 ms | 111 s |
| `ecn_edits` | host, write, invalidate and move edits meet the QP's word pending 12, 10, 10 and 13 times | 7.25 ms | 301 s |
| `ecn_parity` | a time bit flipped while port 0 owes the CNP, met first by a port 2 request, repaired and counted | 2.00 ms | 83 s |
| `ecn_core_reset` | a core reset with CNPs pending, no QP left silent and none sent twice within an interval across it | 2.93 ms | 146 s |
| `ecn_port_reset` | port 6 reset with 16 CNPs pending, every one sent | 3.21 ms | 136 s |
| `ecn_disable` | handling disabled and the interval changed in mid-traffic | 2.13 ms | 102 s |
| `ecn_wrap` | a QP idle for longer than one wrap, and ECN_INTERVAL 127 read back as 124 | 1.78 ms | 78 s |
| `ecn_statistics` | every counter the bench can predict after a mixed run with CE marks | 2.75 ms | 117 s |

`TOP_PLANT=cnp_double` fails `ecn_intervals` at 116d23e's bench, as it
must.

`cnp_parity` flips a bit of a table location's word in the engine's CNP RAM
(`engine.cnp_table.mem`) and in the model one `core_clk` edge after the
push, when the claim has been written. The next operation on the location
reads the word later than that, so the model and the image meet the same
bad word. Stash words are not reached this way.
