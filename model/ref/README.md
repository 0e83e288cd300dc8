# Reference model

The reference model decides the fate of every request frame the image receives and
builds the exact bytes the image must send in return: ACK, NAK and RNR NAK frames on
the ports and unit frames on the backend links. It follows the block interfaces
document (request frame rules, iCRC procedure, response frames, verdict rules, link
frame and control word formats, context entry layout, hashes and tables). It is plain
C++17 with no outside libraries, so a Verilator testbench links it as it stands.

```
make -C model/ref            # build/refmodel/librefmodel.a and the unit-test binary
make -C model/ref test       # runs the unit tests, ends with "N passed, N failed"
```

A testbench includes `refmodel.h`, adds `-I model/ref` and links
`build/refmodel/librefmodel.a`.

## Using it from a testbench

The model is sequential. Every call is one step, and the testbench calls it in the
order in which it wants the image's decisions judged, normally when a frame has left
the RGMII pins. Where two decisions can meet in either order (one QP fed from two
ports in the same few cycles), the testbench can copy the `Responder` and try both.
A link's scheduler may interleave its queues freely, so unit frames are checked
against the order within each queue.

| Call | Use |
|---|---|
| `set_port`, `set_queue_limit`, `set_rnr_timer` | registers outside the tables |
| `set_ecn_enable`, `set_ecn_interval`, `set_ecn_dscp` | ECN registers as applied |
| `management` | any table edit exactly as on `mop_*`, with its status and read data |
| `insert_qp`, `write_namespace`, `set_access`, `write_host`, `write_pkey` | loading tables |
| `receive(port, frame)` | verdict, drop reason, what became owed, units linked, statistics events |
| `decide(port, descriptor)` | the same from a descriptor, for engine-level benches |
| `match_response(port, frame)` | checks a response seen on a port |
| `expected_response`, `mark_sent`, `ack_read` | the response at the present state |
| `owed_bit`, `owed_bits`, `next_owed_bit`, `serve` | a builder's owed bitmap and its ACK read by location |
| `ack_read_cnp` | the CNP word and the entry's ECC part of an ACK read, without the owed state |
| `cnp_word`, `set_cnp_word`, `flip_cnp_bit`, `sweep_cnp_words` | CNP words, a forced bad word, the core reset sweep |
| `cnp_frames`, `cnp_outstanding`, `CnpSpacing` | CNPs still to go, and the spacing of each QP's CNPs at the pins |
| `check_unit_frame(link, words)` | checks a unit frame seen on a link |
| `unit_frame_size(length)`, `unit_frame_size(words)` | words a unit frame takes on the link |
| `link_acknowledge(link, seq)` | ACK value from the controller |
| `link_train_resume(link, seq)` | TRAIN_RESUME value, checked against the replay list |
| `protocol_errors(link)` | TRAIN_RESUME values refused so far |
| `build_request`, `parse_frame` | stimulus frames with fault options, and field decode |

## Responses with coalescing

The image keeps one owed response per QP and port, and the builder reads it some time
after it became owed. By then more verdicts may have moved the PSN, the MSN or the
queue room, or replaced the owed kind (the latest kind wins, with one exception
below). The model therefore keeps, for each QP and port, a list of candidate
responses. The verdict that makes a response owed adds the first one, and every later
change of what that frame would contain adds another. A response seen on the wire must
equal one candidate byte for byte, and a match retires that candidate and every older
one.

For example, PSN 0x100 and 0x101 of one QP are accepted on port 0 back to back. The
candidates are ACK(0x100, MSN 1) and ACK(0x101, MSN 2). The image may send both, or
only the second if its builder read after the second verdict. Either is accepted. A
third frame, or ACK(0x100) after ACK(0x101), is reported as a mismatch. At the end of a
run `pending()` lists the QPs that still owe a response.

A duplicate never replaces an owed NAK. The NAK stays required, and the ACK the
duplicate owes is kept as a candidate that need not come, because the builder may
have read the NAK just before the duplicate arrived. A write or an invalidate of the
QP's location ends what it owed, but a response read before the edit still matches.

The owed state only says that a NAK is owed. Its syndrome is the entry's NAK code when
the frame is built, so `owed`, `ack_read` and the candidates give NAK invalid request
to a port that was owed a sequence NAK once another port has opened an invalid-request
episode. `nak_kind_per_port.scn` walks through both directions.

## Owed bitmap

Each port's response builder keeps one owed bit per location, 4,096 for the table and 16
for the stash, and the model keeps the same bitmap. Every verdict that owes a response
sets the bit of its location, so `Outcome::owed_location` names it, and a silent verdict
leaves it at -1. Setting a bit that is already set changes nothing, so a QP flooded with
duplicates takes one bit and gets one response a sweep. A move sets the destination's
bit on every port that owes, and the source's bit stays set but finds nothing there.

`serve(port, location)` is the builder's ACK read. It clears the bit and the owed state
and answers as `ackres_*` does, with the PSN and MSN at the time of the read. A location
that holds no valid entry, or an uncorrectable one, answers `kind_qp_gone` (kind 5,
location not valid), and a valid one with nothing owed answers `kind_none`.
`next_owed_bit(port, last)` gives the location a builder serves after `last`, in
location order and wrapping from 4,111 to 0, so every owed location is served within one
sweep. For example, with locations 0x010, 0x48C and 0x1003 owed and 0x48C served last,
the builder goes on with 0x1003 (stash slot 3) and then 0x010. A port reset leaves the
bitmap alone, and only a core reset, which a testbench models with a fresh `Responder`,
clears it.

`Outcome::push` still gives the push of a QPN FIFO builder (nothing owed before, or any
duplicate), which the engine bench compares with `resp_push` until the engine pushes
locations.

## Congestion notification packets

Each location has a 12-bit CNP word beside its entry: the tick of the QP's
last CNP read (bits 6:0), a pending bit (7), the port that owes the CNP (10:8)
and even parity (11). The model keeps the 4,112 words and applies every rule
of the specification to them. A CE-marked request that reaches its context
decision is due when ECN handling is enabled, its word has good parity and is
not pending, and `(now - time) mod 128 >= interval + 3`. It then sets pending
and its own port, keeps the time and sets the owed bit of its location on its
port (`Outcome::cnp`, `Outcome::owed_location`). The owed responses are left
alone, so a due request that owes no response reads back as kind 0 with a CNP.
The ACK read from the named port clears pending and stamps the time of the
read. It returns `AckResult::cnp` (ackres_cnp) only while ECN handling is
enabled and the location holds a valid entry, and then the model expects the
CNP frame on that port (`cnp_frames`).

For example, with the default interval of 18 ticks, QP A is read for a CNP on
port 0 in tick 5. A CE-marked request of QP A in tick 25 is not due (age 20),
one in tick 26 is, on whichever port it arrives.

### Time

The CNP rules need the tick of each operation, so `receive`, `decide`,
`management`, `write_context`, `insert_qp`, `ack_read`, `serve` and
`ack_read_cnp` take a last argument `cycle`. It is the core_clk cycle in which
the operation checks or writes its CNP word (the engine's cycle 9), counted
from the core reset release: after n rising core_clk edges with the reset
released, {tick, prescaler} holds n mod 32,768, and the tick is bits 14:8. A
testbench passes the issue cycle of the operation plus the engine's offset to
that cycle. The engine bench counts an operation from its handshake (cycle -2)
and its first cycle after the release as 0, so it passes the handshake cycle
plus 11. Left out, the argument keeps the last cycle given. A testbench that
does not enable ECN handling can leave it out, and then it sees exactly the
release-1.0 verdicts, responses and counters, apart from the new CE-marked
count (event 128 + p).

The engine registers ECN_CONTROL, ECN_INTERVAL and ECN_DSCP in each
operation's cycle 7, two cycles before the cycle the model is given. A
testbench therefore passes each change of the engine's inputs with the cycle
from which the inputs hold it (`set_ecn_enable(enable, from)` and the like,
or `set_ecn(settings, from)` for all three), and the model applies it to
every operation whose cycle 7 is `from` or later. Changes wait in cycle
order until an operation reaches them, and `ecn_changes_waiting()` counts
them. For example, with the interval changed from cycle 5,000 on, a request
given with cycle 5,001 still uses the old interval and one given with cycle
5,002 the new one. A change passed without a cycle applies from the next
operation given, as before.

### Frame

`build_cnp` makes the 78-byte CNP (the builder's 74 bytes and the FCS) from
`CnpParams`. The fields follow the ACK frame: IPv4 identification 0, DF, TTL
64, UDP source port 0xC000 plus the low 14 bits of the local QPN. The ToS byte
carries ECN_DSCP with ECN 0, and the BTH holds opcode 0x81, P_Key, the BECN bit
(byte 4 = 0x40), the remote QPN and PSN 0, followed by 16 bytes of zero. The
iCRC masks the ToS and the byte that holds BECN, so neither changes it.
`tests/cases/refmodel/cnp_frame.txt` is worked out by hand for one example.

`match_response` takes CNP frames too. A CNP matches the oldest read on its
port that owes the same bytes, and `ResponseMatch::cnp` and `qpn` name it.
Every matched frame counts one response sent (12p + 11), and a CNP also counts
a CNP sent (136 + p).

### Calls for the testbenches

| Testbench | At | Call |
|---|---|---|
| engine and top | each descriptor, in grant order | `decide` or `receive` with the cycle of the due check |
| engine | each ACK read | `serve(port, location, cycle)`, which includes the CNP word |
| top | each ACK read taken from a builder | `ack_read_cnp(port, location, cycle)`, while the ACK frames stay matched by candidates |
| engine and top | each management operation | `management(op, cycle)` |
| top | each change of the engine's ECN inputs | `set_ecn_enable`, `set_ecn_interval`, `set_ecn_dscp` with the cycle of the change |
| engine | CONFIG_APPLY | the same calls, without a cycle, between the last operation before the apply and the first after it |
| both | a forced bad word in the RAM | `set_cnp_word` or `flip_cnp_bit` |
| top | a CNP at the pins | `match_response`, then `CnpSpacing::departed(qpn, time, interval)` |
| top | a write or an invalidate | `CnpSpacing::forget(qpn)` for the QP that was there |
| top | core reset | after rebuilding the model, give it the engine's present ECN inputs with `set_ecn` and call `sweep_cnp_words()` last |
| both | end of a case | `cnp_outstanding()` must be empty |

`CnpSpacing` works in the testbench's own time unit. `interval_length(ticks,
period)` gives an interval of ECN_INTERVAL ticks in the unit of the core_clk
period passed (49,152,000 ps for 18 ticks at 93.75 MHz). The spacing applies
across ports and across a core reset, so a checker is kept for the whole run.
A new QP written to a location is due at once, which is why a write or an
invalidate forgets the QP.

`cnp_outstanding()` lists every pending word (a claim whose ACK read has not
happened) and every read CNP whose frame has not been seen. A word pending at
a location that no owed bit covers is listed as well, so at the end of a
drained case the list must be empty.

The engine bench reads a location as a management read followed by
`ack_read(port, qpn)`. Both take the cycle, and the pair gives the same CNP
word and counters as `serve`, but only `serve` clears a word that is pending at
a location that no longer holds a valid entry.

## Unit frames on the links

A unit frame carries only the payload words that its length needs, so a unit of
`length` bytes takes 2 + ceil(length / 4) + 1 words: 4 words for 1 to 4 bytes, 7 for a
RETH unit and 19 for a full unit. The CRC-32 follows the last payload word and covers
the two header words and the payload words sent. Bytes past the length in the last
payload word are zero.

`UnitFrame` keeps its 19-word array, so a full unit looks exactly as before. The frame
occupies the first `unit_frame_size(frame)` words, which the model fills with zeros
after that point. `decode_unit_frame`, `check_unit_frame` and `same_unit_frame` ignore
those trailing words, so a testbench may reuse one buffer. A receiver learns the size
from the length in word 1, which means it has to collect two words before it knows
where the frame ends. A length outside 1 to 64 is a format error, and the frame is then
taken as 4 or 19 words long. Note that a length corrupted on the wire also moves the
end of the frame. The CRC then fails, but the block interfaces give no rule for finding
the start of the next frame, so a receiver may lose its framing until the link idles.

For example, a 1-byte WRITE Only of QP 0x000123 on queue 3 sent as seq 6 and 7 is
`0xD50060D4 0x00012310`, four RETH words and the CRC, then `0xD50070DB 0x00012301
0xA7000000` and the CRC. The full hand-worked frames are in `tests/cases/refmodel`.

## Link acknowledgement and training

Units leave a queue's count only when the controller acknowledges them with an ACK or
a TRAIN_RESUME. A NAK only rewinds the transmitter, so it has no call here, and every
unit below the NAK value stays in the replay list and may be resent.

`link_train_resume` takes the controller's value at the end of training. With units
outstanding, a value from the oldest unacknowledged seq up to the next seq is taken and
frees the units below it. Any other value is a protocol error, which is counted in
`protocol_errors(link)` and frees nothing, and the FPGA keeps training from its own
base. With no unit outstanding, the FPGA numbers on from the value (`resume_rebased`),
because that is how a link carries traffic again after a core reset that emptied the
replay list. The statistics list has no index for the protocol error yet, so the model
keeps this count apart from `counter()`.

The controller repeats its ACK and CREDIT at least every `control_repeat_words` (256)
words while the link is up, and echoes training words when it receives them. These are
rules for the controller model in a testbench, and the reference model only gives the
constant.

## Verdict and table rules

A new packet whose units do not fit owes an RNR NAK every time it arrives, and it
pushes whenever nothing is owed on its port. A host that resends into a full queue
therefore keeps hearing RNR NAKs. The verdict also sets the NAK-sent flag, so the
out-of-sequence packets behind it stay silent until an accept clears the flag.

NSID 0 passes the namespace check, because admin and Fabrics commands carry it. NSID
0xFFFFFFFF passes only when the host's broadcast bit (bit 80 of its host entry) is set,
and any other NSID outside 1 to 1,024 fails. A failed check gives accept refused.

A context write onto a valid location is refused (status 3) and changes nothing. A
live QP is edited with a masked write, which is refused when its mask selects the
valid bit or the QPN (bits 24 to 0). A move to a location that does not exist or
to its own source is refused too. These refusals read nothing, so they count no
ECC or CNP parity event.

## Rules the model fixes

The specification and the block interfaces leave these points open. The model takes
the choice below, and the RTL must agree with it or the testbench will say so.

- A descriptor's status is the first of FCS error, malformed, iCRC error. A frame that
  ends before its BTH leaves no descriptor and is counted as malformed.
- IPv4 options and fragments make a frame not RoCEv2 for the port (ignored), as the
  request frame rules say, although the `desc_status` list names them as malformed.
- The payload limit of 1,024 bytes counts the pad bytes.
- An RNR NAK leaves the NAK code bit as it was.
- A location with an uncorrectable error can be written, because that is how
  management repairs it. The write counts event 99 and flags the location, as every
  context operation counts what it reads.
- Lookups search half 0 ways 0 to 3, half 1 ways 0 to 3, then stash slots 0 to 15, and
  take the first match. The model decodes stash slots like RAM words, although the
  engine keeps them in registers without ECC.
- Invalidate clears the valid bit, keeps the other bits as decoded and writes fresh
  check bits, also after an uncorrectable error.
- WRITE First and Middle are not checked against the path MTU.
- Every queue limit starts at 444.
- Statistics events are modelled for the parser and the engine, and 12p + 11
  and 136 + p once a frame is matched on the wire.
- A request with good status whose lookup finds its QP reads the CNP word,
  also when it is then dropped for a P_Key mismatch or an uncorrectable entry,
  so it repairs and counts a bad word (event 144). A request with bad status
  leaves the word alone. Only the requests that reach a context decision can
  be due.
- Every management operation on a valid location number reads the word. A
  write or an invalidate that finds a bad word counts it and writes its own
  value. A refused write or move leaves a good word alone.
- A move reads only its source word. A bad source word is carried as repaired
  (not pending, time of the move) and pushes nothing.
- An ACK read that clears a word writes port 0, like every other write of a
  word that is not pending. `cnp_same_meaning` compares two words without the
  port of a word that is not pending, for a testbench that reads the RAM.
- ECN_INTERVAL values above 124 are stored as 124.
- The post-reset sweep writes table word a in sweep cycle a, with the tick of
  that cycle (0 to 15), and each stash word in every sixteenth cycle, the last
  time in cycle 4,080 + slot (tick 15). `sweep_stamp_release` stamps every
  word with tick 0 instead.
- A CNP takes the DSCP and the port's addresses at the read, although the
  builder takes them when it builds the frame. A testbench changes them only
  while no CNP is on its way.

The verdict model does not see the pool's timing, so `desc_no_unit` is an
argument of `receive`. `UnitPool` predicts it (see below).

## Unit pool and prefetches

Each parser takes its units from a prefetch of two that the pool refills.
`UnitPool` follows the pool cycle by cycle, so a testbench can compare the
prefetches, the free count and event 105 with the image on every edge. The
testbench calls `step(inputs)` once per rising `core_clk` edge from the core
reset release, with what the pool saw in the cycle before the edge: each
parser's `unit_take` and `unit_wait` as the pool receives them, whether a link
pop issued, and how many units were spliced onto the free list (a freed
verdict chain counts its units, a release one).

| Call | Gives |
|---|---|
| `unit_valid(p)`, `level(p)` | the prefetch as the parser sees it, and its units plus the one granted last cycle |
| `prefetch_units()`, `free_count()`, `fresh()` | the bench-visible `prefetch_units`, `free_count` and fresh counter of `queue_list` |
| `free_units()`, `held()` | units free (fresh or listed), and units in frames in arrival or in queues |
| `granted()` | the port granted in the last cycle, one bit per port |
| `empty_event()`, `empty_events()` | event 105 at this edge, and its count |
| `take_short(p)` | the port's frame ran short of units, read once at its descriptor as `desc_no_unit` |
| `errors()` | a take from an empty prefetch, a pop of an empty free list |

The model makes these assumptions, read from the pool's RTL at 13ecc5e:

- The first edge after the reset only wakes the pool, and refills start in
  the next cycle.
- The refill select looks only at the pool's own state. A prefetch whose
  level is below two wants a unit, the pool grants one port a cycle round
  robin from the port after its last grant, fresh units go first, and the
  free list pops only when neither of the two previous cycles popped it and
  no link pop issues in the cycle.
- A grant lands in the prefetch one cycle later, and `unit_valid` shows it a
  cycle after that, so a unit granted in cycle c can be taken in cycle c + 2.
- Event 105 pulses when any parser's `unit_wait` rises, once a cycle however
  many rise together.
- A parser counts its wait cycles from its last take and gives up after 15,
  which makes its frame short of units. The rest of that frame is dropped
  and the verdict is an RNR NAK, as for a full queue.

These were compared edge by edge with `queue_list` at 13ecc5e, which we ran
alone under Verilator with random takes, waits and single-unit frees for
three seeds of 200,000 cycles each. The prefetch levels, the free and fresh
counts, `unit_valid` and event 105 agreed on every edge, and a model with
the free list popping every other cycle differed from cycle 1,027 on. That
harness is not kept, because the pool of this checkout still has the
request and grant handshake.

A unit in a prefetch counts as taken from the free list, so at any edge
`free_units() + prefetch_units() + held()` is 1,024. Once every frame is
decided and every release has reached the pool, `held()` must equal
`Responder::units_linked()`, the units in queues that the pool has not yet
released. With the links held at their cap of 444 units each and 16 units
prefetched, 120 units are left for frames in arrival, which is why a
pool-dry case needs every port busy with long frames.

## Poisoned units

A unit read from the pool with an uncorrectable 72-bit word goes out with
word 1 bit 7 set, on its first send and on every resend, and the CRC covers
the mark. A testbench tells the model which stored words are damaged:
`plant_pool_fault(port, unit_index, fault)` puts a fault into a unit of the
next frame from that port that writes pool words, and
`plant_queued_pool_fault(queue, position, fault)` into a unit already
queued. A frame that is then dropped takes its faults away with its units. A `PoolFault` names the 72-bit
word of the unit (word w holds bytes 8w to 8w + 7) and the data and check
bits inverted. Data bit 63 is the MSB of byte 8w and bit 0 the LSB of byte
8w + 7.

The link reads the 16-byte words that the unit's length covers. Each read
counts event 103 when one of its two 72-bit words has one bit wrong and 104
when one has two, once a read each, and an uncorrectable word goes out as
read, with its inverted data bits in the frame where they fall inside the
length. `pool_flag()` holds the first failing word since `clear_pool_flag()`,
with the link and seq of the frame that set it. Event 122 + l counts every
poisoned frame on link l. `check_unit_frame` compares a first send with the
head unit as read and returns `poisoned`. A 36-byte unit with an
uncorrectable word 5 (bytes 40 to 47) is therefore poisoned although no byte
it sends differs, and one with the error in word 6 is not read there at all.

## Error injection

`inject_arm(target, target_value, double_bit)` is a write of INJECT_CONTROL
with ARM, `target_value` being INJECT_TARGET. It returns false and sets
REFUSED for a stash slot or a location above 4,111 on the context and CNP
targets, and for DOUBLE on the CNP and link targets. `inject_status()` gives
STATE, the latched INJECT_LOCATION and the register as read (`control()`),
`inject_disarm()` is a write of ARM 0 and `inject_core_reset()` disarms a
fault that is not yet applied. A testbench that rebuilds the model at a core
reset calls `keep_through_core_reset(old)` on the new one, which keeps the
injection state and the pool flag and disarms a waiting fault. A fault
already in a RAM word is not carried over, because the rebuild copies
decoded entries. An arm applies to the operations given to the model
after it, so the testbench gives it when the core side takes it.

| Target | Applied at | What the model then does |
|---|---|---|
| context entry | the next write of the location's RAM word by any operation | data bit 0 (and 1) of the low word inverted in the model's RAM; the next read corrects one bit (event 98, entry intact) or finds two uncorrectable (event 99, ECC_FLAG, the QP unknown, a management read with status 2) |
| CNP word | the next write of the location's word | bit 0 inverted; the next read repairs it and counts event 144 |
| pool word | the first frame of the armed QPN that writes pool words, on any port and whatever its verdict | data bit 0 (and 1) of word 0 of its first unit, as for a planted fault; INJECT_LOCATION latches word 0 and the testbench adds the unit |
| link CRC | the next unit frame checked on the link, first send or resend | `check_unit_frame` expects CRC bit 0 inverted, returns `crc_fault`, latches the seq and keeps the unit for the resend after the NAK |

A context fault is watched until the word is read. Every operation reads
the four ways of each bucket it names in its cycle 0 (a request both hashed
buckets, an edit or an ACK read the bucket of its location, a move also that
of its target), and the RAM takes a write at the end of the writer's cycle
9. The engine also reads the other half for an edit or an ACK read, at the
bucket of the management port's second index, and the model does not count
that as a read. An operation given at most 9 cycles after the one that
applied the fault therefore reads the clean word, and if it writes the
location the state becomes overwritten. A later read ends the watch and the
state stays applied. For example, two capsules of one QP given with cycles
1,000 and 1,003 leave STATE overwritten and count nothing. After the first
capsule alone, a management read given with cycle 1,009 still reads the
clean word and one with cycle 1,010 finds the fault. A CNP word is read in cycle 7 and written in
cycle 9, so the next operation always sees it, and only a move's target,
which is written without a read, can overwrite a CNP fault. Operations given
with the same cycle are taken one after the other, as a testbench without
cycles would mean them.

## Link loss and lane test

`link_up(l, cycle)` starts the loss rule when the link has trained, and
`link_control_word(l, cycle)` restarts it at each control word with a good
CRC that link_core takes. `link_loss_due(l)` is the cycle by which the link
must be declared lost, 640 `core_clk` cycles (1,024 word times) after the
last good control word, or -1 while the link is down or in a lane test.
`link_lost(l, cause)` counts event 112 + 8l, and 124 + l for
`loss_control_words`.

`lane_test_start(l)` and `lane_test_end(l)` bracket a lane test, from the
first LANE_TEST to the training words after it, an abandoned test included.
The test counts no loss. Every unit stays in its queue or the replay list,
and a unit frame or an ACK given to the model during the test is refused and
counted in `lane_test_violations(l)`. After the test, `link_train_resume`
frees the units below the controller's value, and the resends and new sends
that follow are checked as after a loss, so no unit is lost or sent twice.

## Changes after the second review round

The calls below changed. Code written against the earlier model still compiles, but a
testbench must take the new rules into account where the table says so.

| Call | Change |
|---|---|
| `unit_frame`, `unit_frame_crc`, `decode_unit_frame` | short frames, CRC after the last payload word (word 18 only for a full unit) |
| `unit_frame_size`, `same_unit_frame`, `DecodedUnit::words` | new |
| `unit_frame_words` | still 19, now the size of a full unit and of the array, not of every frame |
| `check_unit_frame` | compares a resend on the words sent only |
| `write_host(host, mac, ip, broadcast = false)` | new optional argument, and `management` reads and writes bit 80 of the host table |
| `management` with `code_write` | returns status 3 (refused) for a valid location |
| `link_train_resume`, `oldest_unacknowledged`, `protocol_errors`, `resume_name` | new |
| `link_acknowledge` | unchanged, but it is now meant for ACK values only |
| `control_repeat_words` | new constant |

A controller model that collects 19 words per unit frame, calls `link_acknowledge`
with a TRAIN_RESUME value, or writes a context entry over a valid one must be
updated.

## Changes after the engine bench

These follow the owed-response and ECC rules of the specification. The calls are
unchanged, and the new fields have defaults.

| Call | Change |
|---|---|
| `Outcome::ecc_flag`, `AckResult::ecc_flag`, `MgmtResult::ecc_flag` | new, the location raised on the ECC flag or -1 |
| `decide`, `receive` | a bad descriptor looks its QP up, repairs a single-bit error (event 98) and counts damage (event 99), with no other change |
| `decide`, `receive`, `ack_read` | a candidate with an uncorrectable low word never matches, so the QP is unknown (event 96) or gone, and one event 99 counts every damaged candidate of the lookup |
| `ack_read` | repairs a single-bit error and counts event 98 like a request |
| `ack_read`, `owed`, `match_response` | a NAK carries the entry's NAK code at the time of the read |
| `management` with `code_invalidate` | status 1 or 2 after an ECC error, and the location is written invalid with fresh check bits in both cases |
| `management` with `code_write` | counts event 98 or 99 for what it overwrote |

A bench that expects an ECC flag only for `reason_ecc` misses the flags of the
unknown-QP case and of damaged neighbours, so it should take `ecc_flag` instead.

## Changes for the ECN release

Every new argument has a default, and the old calls behave as before with ECN
handling disabled.

| Call | Change |
|---|---|
| `receive`, `decide`, `management`, `write_context`, `insert_qp`, `ack_read`, `serve` | optional last argument `cycle` |
| `Outcome::cnp`, `Outcome::cnp_parity_error`, `AckResult::cnp`, `ResponseMatch::cnp` | new |
| `Outcome::owed_location` | also set by a due request that owes no response |
| `counter` | 160 events, 128 to 144 new, 145 to 159 reserved |
| `match_response` | takes CNP frames, counts 12p + 11 and 136 + p |

A bench that expects a push only where `Outcome::owed` is not kind 0 misses
the pushes of due requests, so it should take `owed_location` instead. An ACK
result of kind 0 can now carry a CNP.

## Changes for release 1.2

Every call from before keeps its meaning, apart from the two rows marked.

| Call | Change |
|---|---|
| `set_ecn_enable`, `set_ecn_interval`, `set_ecn_dscp` | optional `from` cycle, applied at each operation's cycle 7 |
| `set_ecn`, `ecn_settings`, `ecn_changes_waiting`, `EcnSettings` | new |
| `Unit::poisoned`, `Unit::pool_faults`, `read_unit`, `UnitRead` | new; word 1 bit 7 is the poison mark and no longer a format error (marked) |
| `check_unit_frame` | compares a first send with the unit as read, and returns `poisoned` and `crc_fault` (marked) |
| `ack_read_cnp` | also repairs a single-bit error of the entry's word (event 98) or counts an uncorrectable one (event 99, `CnpRead::ecc_flag`), as `serve` does (marked) |
| `plant_pool_fault`, `plant_queued_pool_fault`, `pool_flag`, `clear_pool_flag` | new |
| `inject_arm`, `inject_disarm`, `inject_core_reset`, `inject_status`, `keep_through_core_reset` | new |
| `link_up`, `link_control_word`, `link_loss_due`, `link_lost`, `lane_test_start`, `lane_test_end`, `lane_test_violations` | new |
| `UnitPool`, `units_linked` | new |
| `counter` | events 103, 104, 112 + 8l, 122 + l and 124 + l now counted by the model |

## Tests

The unit tests live in `tests/`. Hand-worked cases are in `tests/cases/refmodel`:
the bytes of one ACK and one CNP (with the masked iCRC input of the CNP), a full
unit frame and three short ones, bucket hashes, control words and scenario files
(`*.scn`) that a top-level testbench can replay. The format of a
scenario file is given at the top of `tests/test_scenarios.cpp`. Published frames with their FCS and
iCRC are in `tests/fixtures`, each citing its source.

`tests/test_cnp.cpp` has one case for each CNP rule. Two wrong rules were
planted once at 8795f6b to see it fail: a guard of 2 ticks failed 16 checks,
and a claim that also owes an ACK (against the rule that a claim leaves the
owed responses alone) failed 5. At the next commit a sweep that leaves every
word due at once failed the spacing case across a core reset, with two CNPs
47.8 us apart against an interval of 49.2 us.

With the model at c7d613b and ECN handling left off, `make refmodel-test`
passes 11,727 checks, the engine bench 46 of 46 cases and the top-level bench
26 of 26 short cases. Neither bench passes cycles or enables ECN handling yet,
so they show only that the release-1.0 behaviour is unchanged.

The release 1.2 rules have their cases in `tests/test_cnp.cpp` (ECN settings
at cycle 7), `tests/test_inject.cpp`, `tests/test_link_faults.cpp` (poison
mark, pool reads, loss rule, lane test) and `tests/test_pool.cpp`. Each was
seen to fail once on a copy of the model at 98f6200 with one wrong rule
planted, one plant a run:

| Wrong rule planted | Checks failed | Cases that failed |
|---|---|---|
| ECN inputs taken in cycle 9 instead of 7 | 6 | `ecn_settings_taken_in_cycle_7`, `ecn_settings_in_cycle_order` |
| stash slots armable | 7 | `inject_register_refusals` |
| no history window for the context fault | 6 | `inject_context_overwritten` |
| a resend not read again | 4 | `inject_pool_by_qpn`, `poison_planted_units` |
| all four 16-byte words read whatever the length | 2 | `poison_read_rules` |
| an uncorrectable word sent corrected | 12 | `inject_pool_by_qpn`, `poison_read_rules` |
| event 124 + l for every loss | 1 | `link_loss_for_want_of_control_words` |
| an ACK taken during a lane test | 8 | `link_lane_test_holds_units` |
| the CRC fault left armed after its frame | 2 | `inject_link_crc` |
| free list popped every other cycle | 14 | `pool_free_list_spacing` |
| event 105 counted per waiting port | 3 | `pool_empty_event_and_short_frame` |
| a wait limit of 16 cycles | 1 | `pool_empty_event_and_short_frame` |
| the CNP fault left out of the word | 4 | `inject_cnp_word` |
| an armed fault kept through a core reset (at the next commit) | 1 | `inject_register_refusals` |
| a planted fault kept for the next accepted frame when its own frame is dropped (the model at 4e8ef84, before the fix) | 7 | `poison_planted_units` |
| an ACK read by location that ignores the entry's ECC (at 48b4a01) | 5 | `inject_context_met_by_ack_read` |

At 98f6200 `make refmodel-test` passed 12,026 checks, at 06274a1, with the
core reset case and the faults of dropped frames, 12,040, and at 48b4a01,
with the ECC part of `ack_read_cnp`, 12,049. The top-level bench, which now
hands the engine's ECN inputs over with their cycles, passed 41 of 41 short
cases at 98f6200 and again at 48b4a01, the 11 `ecn_*` cases among them. At
8de13f0 the engine bench passed 57 of 57 cases. Neither bench plants a pool
fault, arms an injection or runs a lane test yet, so those rules are checked
by the unit tests alone.
