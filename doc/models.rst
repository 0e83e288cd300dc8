Protocol models
===============

Two parts of the image keep state that other requests can overtake: the
backend link, whose replay and retraining rules decide whether a command is
lost or run twice, and the context pipeline, which reads a QP entry and writes
it back seven cycles later. Each has a small Murphi model in ``model/murphi``
that rumur checks exhaustively. The models are as small as they can be while
requests still collide, and every counterexample they gave is kept as a test
case in ``tests/cases/murphi``.

Backend link model
------------------

``link.m`` has one FPGA transmitter and one storage controller joined by two
ordered channels of four words each. The FPGA takes units from its queue,
keeps every sent unit in a replay list until it is acknowledged, and tracks
its oldest unacknowledged seq, the next replay position to send, the credit
limit and the link state (up, lost, training). The controller keeps its next
expected seq across a reboot, and everything else (receive pointer, buffer,
NAK flag) is volatile. Each unit carries its position in the queue, so the
controller can check what it delivers.

========================  ======  ===========================================
Constant                  Value   Note
========================  ======  ===========================================
``SEQ_MOD``               8       seq comparisons use a window of 4
``UNITS``                 10      enough to wrap the seq once
``BUFFER``                2       controller buffer, so a fresh credit is
                                  resume + 2
``WINDOW``                3       units the FPGA may have unacknowledged
``CHANNEL``               4       words in flight each way
``USE_RESUME``            true    false gives the first plan
========================  ======  ===========================================

Normal operation works as follows. The FPGA sends a unit when its seq is
below the credit limit and the replay list has room. The controller takes
the unit with the next expected seq into its buffer. When it moves a unit out
of the buffer, past the logic that a firmware update resets, it advances its
persistent next expected seq and sends ACK and CREDIT with the new values.
The FPGA frees every replay unit below an ACK value. A unit whose seq is
ahead of the expected one gets one NAK per episode, and a seq behind it is a
replayed unit that the controller already holds, so it is dropped.

Faults can strike at any time: a unit frame fails its CRC, a control word is
lost in either direction, or the controller reboots. A reboot stops its
clock, so every word in flight both ways is lost and the volatile state is
cleared. The FPGA then declares the link lost. When the clock returns it
sends TRAIN_BASE with its oldest unacknowledged seq, and the controller
answers TRAIN_RESUME with its persistent next expected seq, followed by
CREDIT at resume + buffer. The FPGA frees the replay units below the resume
value and sends the rest again from there. The replay timer may fire whenever
units are out and rewinds the send position to the oldest unacknowledged
unit.

Properties
~~~~~~~~~~

=========================================  ====================================
Property                                   How it is checked
=========================================  ====================================
no unit lost or duplicated, and in order   the controller checks that each
                                           delivered unit is the next one of
                                           the queue (errors ``unit delivered
                                           twice`` and ``unit lost``)
credit never exceeded                      error when a unit at or ahead of the
                                           expected seq lies beyond resume +
                                           buffer, or the buffer is full
no deadlock or livelock                    liveness: once faults stop, every
                                           reachable state can still reach all
                                           units delivered and acknowledged,
                                           and deadlock detection is on
no unexpected word                         every word that a state does not
                                           expect is an ``error``, never a
                                           silent drop
=========================================  ====================================

The liveness check only counts paths without further faults. A ``calm`` flag
is set by a rule of its own and turns off every fault rule after it, and the
liveness predicate holds trivially while it is clear. Without this a reboot
could be the thing that rescues a stuck transfer, and the check would pass a
link that hangs on a single lost ACK.

One queue is enough. The seq, the replay list, the credits and training all
belong to the link and never look at the queue number, so if the units of the
link arrive once and in seq order, the units of each of its 32 queues do too.

Decisions
~~~~~~~~~

These are the rules the link RTL and the controller must follow. Each was
either needed to pass or shown by a failing run.

- The controller acknowledges a unit only when it leaves the buffer, because
  a buffered unit dies in a reboot.
- A NAK gives a resend position and frees nothing, for the same reason.
- The controller repeats its current ACK and CREDIT while its outbound lanes
  are idle. Without the repeat, two lost CREDIT words at the end of a burst
  leave the FPGA with nothing to time out and no credit, and the link stops
  for good (``link_credit_lost_when_idle.txt``).
- The controller answers TRAIN_RESUME from its persistent next expected seq.
  The first plan, in which it took its base from TRAIN_BASE, delivers a unit
  twice when the reboot swallows that unit's ACK
  (``link_ack_lost_in_reboot.txt``).
- A TRAIN_BASE that reaches a running controller is answered again only while
  no unit has arrived since its last answer, which holds because the FPGA
  sends no unit before training completes.
- A CREDIT that arrives while the FPGA still waits for TRAIN_RESUME is
  dropped, and the training timer repeats TRAIN_BASE.
- The training timer is longer than a training round trip, so it fires only
  once both directions are quiet. With a timer that could fire at any time,
  the repeated TRAIN_BASE words and their answers overflowed the model's
  channels.
- The credit limit applies to resent units too. After a reboot the replay
  list can hold more units than the fresh credit allows.
- A controller reboot keeps its clock stopped long enough for the FPGA's
  monitor to see it, so the model lets the controller restart only after the
  FPGA has declared the link lost.

With a window of 3 and a buffer of 2 the credit limit can lead the next seq
by 5, more than half of the model's seq space. The FPGA then reads the limit
as behind and waits for a later ACK, which is safe, and the liveness check
shows the transfer still completes. In the image the replay list is capped at
444 units, so the replay list plus the controller's buffer must stay below
2,048 for every comparison to be exact.

Left out
~~~~~~~~

The model has one direction of one link and one queue. Corruption that turns
a word into another valid word is not modelled (the unit CRC-32 and the
control CRC-8 are taken to catch every error), and neither are lane
reordering, word alignment, the training pattern, the 1 µs clock monitor and
the 10 µs limit, the unit pool, and a link declared lost while the
controller clock still runs.

Lane test
~~~~~~~~~

``link.m`` also runs up to two lane tests from the FPGA's side, started
while the link is up and usually with units in flight. On a start the FPGA
stops sending units, keeps its replay list and base, gates its receive
paths and sends LANE_TEST, which it repeats whenever its lanes are quiet
(the 256-word repeat). The first PRBS word it receives stands for its
checkers locking, after which it sends PRBS words of its own. Management's
clear and the lock timeout are one rule, which may fire in either test
state: the FPGA then sends training words and keeps its receive paths gated
until training words come back, and only then trains with TRAIN_BASE and
TRAIN_RESUME as after a loss. LANE_TEST, PRBS and training words can each
be lost like any control word, and the controller can reboot in the middle
of a test.

The controller enters the test on LANE_TEST, drops the units it holds but
has not delivered (the FPGA resends them from the kept number) and sends
PRBS words. It delivers nothing in a test and looks only for training words,
which end the test and send it back to waiting for TRAIN_BASE, with training
words of its own until it answers. The run checks that no unit is lost or
delivered twice, that no PRBS word reaches the FPGA's control path, that no
training word reaches a link that is up, and that every unit is still
delivered once faults stop.

The variant ``link_no_gate`` lets the held link's training logic see the
controller's PRBS words, and any of them may pass as a good TRAIN_RESUME
with an in-window value. It fails in 12 steps
(``link_prbs_taken_as_resume.txt``): a unit goes out, the test starts, the
controller drops the unit with its buffer, a PRBS word passes as
TRAIN_RESUME 1 and frees it, and after a reboot the FPGA's TRAIN_BASE is
ahead of the controller's kept number.

The model leaves the lane test's timing out. The PRBS words stand for a
whole run of them, so the lock rule, the error counts, the eye scan and the
delay cells are not in it, and neither is the rule that a test starts only
from a link that is up after TEST was last cleared.

Context pipeline model
----------------------

``context.m`` follows the context engine one ``core_clk`` cycle at a time
with its ten stages, one issue every third cycle, the result history and
the management edits, and the CNP word of every location with the owed
bitmaps of two response builders. The table is two halves of one bucket with
two ways each, plus a one-entry stash, five locations in all. Two QPs hash to
the same bucket in both halves, and the PSN space is modulo 4. An entry holds
the valid bit, the QPN, the expected PSN, the NAK-sent flag and one control
field that only management writes.

======  ===================================================================
Cycle   What the model does at the edge ending the cycle
======  ===================================================================
0       copies the whole table into the operation (RAM read)
1 to 4  nothing (RAM output, ECC, compares and choice of source)
5       select against the history, decision, check against the reference
6       nothing (first half of the decision)
7       pushes the result into the history, reads the CNP word
8       clears the CNP word of a move's source
9       writes the RAM and the CNP word, pushes a claim to its builder
======  ===================================================================

The engine compares the three results in flight in cycle 3 and chooses its
source in cycle 4, against the same three results that the model selects
from at cycle 5, so the model does not split the select. It decides at the
select too, because nothing the engine's decision of cycles 6 and 7 reads
can change after it.

The three edges of a slot each carry their own events. The copy of cycle 0
and the write of cycle 9 share an edge, and the copy is taken first, because
the RAM gives old data to a read at the edge of a write. An operation issued
3, 6 or 9 cycles after a write therefore reads the old entry, and one issued
12 or more cycles after reads the new one.

Each issue slot takes a request, a management edit or nothing. A request
names a QP and carries its expected PSN, the PSN before it (a duplicate) or
the one after it (out of sequence). The edits are write, masked write of the
control field, invalidate, move and read. A move writes its destination and
clears its source at the same edge, in different RAMs.

Select works as follows. The history holds the results of the last three
slots, newest first, each with the QPN, the location, the valid bit and the
entry. A slot that wrote nothing pushes an empty entry, so the history
advances once per slot. A request takes the newest history entry with its
QPN and uses that location and entry, so it follows a move and finds an
invalidated QP gone. Only when no history entry matches does it compare tags
in the RAM copy. A management edit takes the newest history entry at its
location, else the RAM copy. A request writes back only when it changes the
entry (accept, and the first NAK of an episode).

The reference is a second table that every operation updates at issue, one
at a time in issue order. Each operation carries the outcome and the entry
the reference saw, and the pipeline must produce the same at cycle 5.

CNP words
~~~~~~~~~

Each location has a CNP word beside its entry, as in the engine: a parity
flag, the pending bit and the port that owes the CNP. The port is undefined
while the word is not pending. Time is not modelled. Instead, the issue rule
of each request chooses whether its due check will find the interval passed,
so any due check may see it passed. Every request is CE-marked, and one that
finds the interval not passed also stands for an unmarked request. Two ports
are modelled as a scalarset, so rumur folds the two orders of a pair, and
each has the owed bitmap of its builder over the five locations.

The word is read at the edge ending cycle 7, at the location that select
chose, and written at the edge ending cycle 9. Every operation reads and
writes it in that window, so the next operation reads it only after the
write.

===================================  ============================  ==============
Operation and word read              Word written in cycle 9       Push
===================================  ============================  ==============
request, good, not pending,          pending, own port             location to
interval passed                                                    own port
request of an unknown QP             no word read                  none
ACK read of port p, pending for p    cleared                       none
ACK read, not pending or other port  left alone                    none
write, invalidate                    cleared                       none
move                                 destination takes the word,   destination to
                                     source cleared in cycle 8     named port if
                                                                   pending
any operation, bad parity            cleared (repair)              none
===================================  ============================  ==============

A request that finds the word pending or bad is not due and writes nothing
else. A builder issues an ACK read for any location whose bit is set, one
read at a time, clears the bit at issue, and the read takes a slot like any
other operation. One parity upset may strike a pending word between the
cycle 9 writes and the cycle 7 reads of a run.

Properties
~~~~~~~~~~

==========================================  ===================================
Property                                    How it is checked
==========================================  ===================================
accepted PSN sequence equals the            every outcome (accept, NAK,
one-at-a-time model                         silent, duplicate, unknown QP,
                                            edit done or refused) is compared
                                            at cycle 5
no lookup sees half an edit                 the entry that select picks must
                                            equal the reference entry in every
                                            field
at most one valid copy of a QPN             invariant on the RAM
table ends equal to the reference           invariant whenever the pipeline
                                            is empty
request finds its QP where the reference    the location that select chose,
has it                                      where the CNP word is read and
                                            written, must equal the
                                            reference's location of the QP
at most one port owes a QP's CNP            invariant ``claim pushes only on
                                            the port that the CNP word
                                            names`` (below)
no claim is left with nothing to serve it   invariant ``a pending CNP word is
                                            owed by its port's builder or
                                            read``: a good pending word that
                                            names port p has its bit set in
                                            p's bitmap, or an ACK read of p
                                            for that location is in the
                                            pipeline
no claim on an empty location               invariant ``a pending CNP word
                                            belongs to a valid entry``
==========================================  ===================================

The ownership check needs the pushes that a claim made, which the bitmap
does not tell apart from others. The model therefore marks a push of
location l to port p as a claim push when a due request or a move of a
pending word makes it. The mark stays while the push is live, until p's own
ACK read of l writes the word back, or until a write, an invalidate, a move
away or a parity repair clears the word under it. The invariant is that
every live claim push of l belongs to the port that l's word names, with
the word pending, or that the word has bad parity. Two ports can therefore
never hold a live claim push of one location at once, and the word always
names the one that does.

Decisions
~~~~~~~~~

- The history is three deep. The write of the operation issued 9 cycles
  earlier lands at the edge where the new one reads the RAM, and the one
  issued 12 cycles earlier has already landed. The model fails at depth 2
  and passes at depth 3.
- The history shifts once per slot, and an empty slot or an operation that
  writes nothing pushes an empty entry.
- Management edits match the history by location. A masked write issued 3
  cycles after an accept read the old PSN from the RAM and would have written
  it back (``context_edit_after_accept.txt``).
- One management edit is in the pipeline at a time, because ``mop_valid`` is
  held until ``mop_done`` and the next commit needs a handshake through
  ``mgmt_clk``. Edits therefore never meet each other in the history, and
  the location match is enough for them.
- A write onto a valid location is refused, like a move onto one. An edit of
  a live entry goes through the masked write.
- The history entry of a move carries the destination, and that of an
  invalidate carries the valid bit clear. The move's entry also carries its
  source, and a location read that matches the source finds it empty. The
  first CNP model left the source out and failed with ``entry seen
  differs``, an ACK read issued 3 cycles after a move of its location
  seeing the moved entry there. The engine has compared the move source in
  its history since release 1.0, so the fault was the model's. The engine
  bench case ``move_then_ack_read`` covers the read at every offset.
- The due check must look at the pending bit. Without it,
  ``context_cnp_no_pending`` fails the ownership invariant with two
  CE-marked requests of one QP, each finding the interval passed. The word
  ends naming the second port while the first still holds its claim push
  (``context_cnp_second_claim.txt``, two ports three cycles apart). With the
  check the second request is not due, and the first port sends the CNP.
- Every operation reads the CNP word in cycle 7 and writes it in cycle 9,
  the window of the owed-response row, so a read-modify-write of the word
  ends before the next operation reads it and no bypass is needed. A move
  clears its source word in cycle 8, after its own read.
- A request of a QP that select did not find reads and writes no CNP word,
  even where the history names a location (an invalidated QP).
- An ACK read clears a word that is pending for its own port whatever the
  entry holds. The invariant that a pending word sits on a valid entry shows
  that this never clears the claim of another QP.

Left out
~~~~~~~~

The table has one bucket of two ways per half and one stash entry, against
512 buckets of four ways and 16 stash entries. ECC errors and their
correction, the P_Key and namespace checks, queue admission, opcode rules
and the MSN are not modelled. These are inputs to the same decision and add
no path to the history. The owed-response rows are left out. A due request
never writes them, and the pushes they make would only set bits for ACK
reads, each of which either serves the claim of its own port, as a modelled
read does, or leaves the word alone. An ACK read writes no entry, so it
changes none that another operation could miss. Management issues only the
edits that the reference would accept (a write to a free location of an
absent QP, edits of valid locations, moves to a free location in another
RAM), and a read of an empty location is never issued.

For the CNP words, the tick, the interval, the guard and the ECN enable are
left out. A disabled engine is one whose due checks never find the interval
passed, and the ACK read clears the word in either case, so the enable adds
no path. The model checks that a second claim cannot be made while one is
live and that every claim is served. That the CNPs of one QP leave the pins
an interval apart is not a property of this model. The bitmap is one step
here: a push sets its bit at the edge of the word write, and a read clears
it at issue. In the engine the push reaches the bitmap a few cycles later,
and a push in the cycle of the take wins, so the RTL can keep a bit that the
model has cleared. The model then holds fewer bits, which makes the served
check stricter, and the order inside the bitmap is left to its unit bench.
A builder may issue its next read once its last one has left cycle 9, a
cycle before the result handshake allows. A parity upset strikes only a
pending word, at most once a run, and always between the cycle 9 writes and
the cycle 7 reads. An upset of a word that is not pending only fails one
due check, as a check that finds the interval not passed does, and an upset
between a read and its own write is overwritten. The statistics event is
not modelled. Two ports are enough, because a third port's claim or read
meets the word the same way the second one's does.

The run without the CNP rules is six issue slots from one of two start
tables (QP 0 at half 0 way 0 alone, or with QP 1 at half 0 way 1), then
the pipeline drains. Six slots cover every pair of operations that can
meet in the pipeline, since a result stays in the history for three slots,
and the slots before them set up the table. A run of seven slots passed
once on the model of the earlier issue every second cycle (16,528,266
states, 264 s, 2.7 GB), too close to the five-minute limit to keep in
``make model``, and it has not been repeated for the issue every third
cycle.

The CNP run (``context_cnp``) has five slots and also starts with QP 0
claimed by a port, which saves the slot of the first claim. To fit the five
minutes, its requests all carry the expected PSN, and it issues no masked
write and no management read. The PSN rules are the other run's, and the
repair of a bad word by a masked write or a management read is therefore
not checked by the model. A scratch copy of an earlier draft, with every
operation and upsets of any word, took 641 s for four slots (47,784,759
states).


Results
-------

Both models are run with ``make -C model/murphi model``, which also runs the
four variants that must fail and checks their error message. The passing
runs use two threads for the link and three for the context. The failing runs
use one, so the search is breadth first and the trace is a shortest one.

The figures below are from ``make model`` at commit 8c6f5a1, which took
4 min 43 s in all with compiling, on a machine shared with other jobs (load
average near 16 on 15 cores), so the times are long by an unknown factor.
The context models did not change after a1b883f, and their figures are as
they were there.

==============================  =====  ===========  =========  ==============
Run                             Time   States       Bits each  Result
==============================  =====  ===========  =========  ==============
link, with lane tests           8 s    713,978      170        no error
link, no TRAIN_RESUME           0 s    6,502        170        unit delivered
                                                               twice, 13
                                                               steps
link, no receive gate           0 s    4,832        170        TRAIN_BASE
                                                               ahead of the
                                                               controller,
                                                               12 steps
context, depth 3                78 s   5,416,471    1,590      no error
context, depth 2                23 s   584,472      1,569      outcome
                                                               differs, retry
                                                               at 9 cycles
context with CNP words          90 s   6,506,988    1,590      no error
(``context_cnp``)
context with CNP words, no      5 s    183,135      1,590      ownership
pending check                                                  invariant, 12
                                                               steps
==============================  =====  ===========  =========  ==============

Before the lane tests the link run had 192,730 states of 156 bits
(a1b883f). A step count includes the start state.

The context rows are the model of the issue every third cycle. Before the
CNP words were added (the move's source in the history, and the state
carrying the words and bitmaps even when unused), the depth 3 run had
4,959,050 states of 1,339 bits. The model of the earlier issue every second
cycle (eight stages, also three entries and failing at two) ended the same
way at commit 71e6dd8.

The shortest trace of the run without the pending check starts with QP 0
claimed by port 0. A port 1 request finds the interval passed and claims
again, and at its cycle 9 write the word names port 1 while port 0 still
holds its claim push. A scratch run that started with nothing claimed gave
the two-request trace kept as ``context_cnp_second_claim.txt``.

Further runs were made on scratch copies to find the other counterexamples
and to see each check fail once. They are not part of ``make model``.

- The link model without the idle ACK and CREDIT repeat stops with a
  deadlock. Without the replay timer it fails the liveness check. Without the
  credit test at the FPGA it fails with ``credit exceeded``.
- The context model of the issue every second cycle at depth 2, with the
  first slot held to a move or an invalidate and requests allowed only in
  the fourth slot, gave two copies of the QP after a move and an accepted
  request on an invalidated QP. The trace files keep these cases with the request 9 cycles after the
  edit, where the model of the issue every third cycle at depth 2 reads
  stale data. These scratch runs were not repeated on that model.
- The same earlier model with management edits blind to the history failed
  at depth 3 with a masked write 2 cycles after an accept. The trace file
  keeps that case at 3 cycles, the shortest spacing now.
- Each new check of the CNP model was seen to fail on a scratch copy of
  commit a1b883f, run with the CNP menu at four slots on one thread. A move
  that does not push its destination fails ``a pending CNP word is owed by
  its port's builder or read``, and so does an ACK read that does not clear
  the word. A write or invalidate that leaves the word alone fails ``a
  pending CNP word belongs to a valid entry``. A request that takes its
  location from the RAM copy instead of the history fails with ``location
  differs from the one-at-a-time model``.

Test cases
----------

The engine bench replays the context traces in its case ``pipeline_traces``,
and the top-level cases ``murphi_context.case`` and ``murphi_link.case``
replay the traces of both models at the pins. The lane test trace is not
replayed word for word, since a PRBS word that passes as TRAIN_RESUME cannot
be forced at the pins. The top-level case ``lane_test_traffic`` checks
instead that nothing reaches the FPGA's control-word or frame path between
its first LANE_TEST and realignment. Their results are in the design review
table.

Each file in ``tests/cases/murphi`` gives the start table, the operations with
their ``core_clk`` cycle offsets from the first issue (or the link events in
order), and what must come out. The QPN 0x000101 maps to bucket 0x101 in half
0 and 0x018 in half 1, and 0x062010 shares both buckets.

=========================================  ===================================
File                                       Origin
=========================================  ===================================
``link_ack_lost_in_reboot.txt``            link, no TRAIN_RESUME
``link_credit_lost_when_idle.txt``         link, no idle repeat
``link_prbs_taken_as_resume.txt``          link, no receive gate
``context_retry_nine_cycles.txt``          context, depth 2
``context_edit_after_accept.txt``          context, depth 2, and edits blind
                                           to the history
``context_move_then_request.txt``          context, depth 2, move first
``context_invalidate_then_request.txt``    context, depth 2, invalidate first
``context_cnp_second_claim.txt``           context with CNP words, no pending
                                           check, start with nothing claimed
=========================================  ===================================
