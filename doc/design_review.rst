Design review
=============

The plan was reviewed before any design work with only the requirements
and the plan at hand, by working concrete cases through it. Rows 1 to 11
are the faults that review showed. Rows 12 to 15 were found on a second
reading of the plan, and rows 16 to 19 came up while the specification was
derived. Rows 29 to 33 came from a review of the owed bitmap that replaced
the response FIFO, again with only the requirements and the changed plan.
The plan was fixed in every case and no requirement was eased. Rows 34 to
36 are weaknesses that release 1.0 listed among its known issues, each
worked as a concrete case after the release and fixed. Rows E1 to E12
came from the review of the ECN release plan, and rows R1 to R12, in the
last section, from the review of the release 1.2 plan.

The last column names the test or run that covers each row and its result
at the release commit 116d23e. These are the short run of the 41 top-level
cases in ``tests/cases/top``, the engine bench cases of the short list in
``tests/cases/engine``, the unit benches in ``tb/unit``, the reference
model unit tests and the pin check, all from ``make ci`` at 116d23e, and the
17 full-rate cases in ``tests/cases/top/full``, from ``make full`` at
116d23e (run record ``runs/2026-12-21-release-1.1-116d23e``). A figure that
a row quotes from an earlier commit names that commit. The Murphi results
are quoted from the protocol models page.

=====================  ============================================
Bench at 116d23e       Result
=====================  ============================================
top level (short run)  41 passed, 0 failed
top level (full rate)  17 passed, 0 failed
engine bench           57 passed, 0 failed (32 cases and 25 planted
                       faults, each caught)
reference model        11,743 passed, 0 failed
unit benches           all pass (common 4 and 14, engine 13,121,
                       MAC 355, 112 and 467, response and management 90,
                       backend 56)
Murphi models          all four runs end as expected, as quoted from
                       the protocol models page, which names no
                       commit for them
pin check              13 checks passed, 11 of 11 bad copies caught
=====================  ============================================

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - A context write lands seven cycles after its read, not four, so
       operations of one QP issued 2, 4 and 6 cycles later read the old
       entry. PSN 0x100 is accepted on port 0, 0x101 arrives on port 5 six
       cycles later, is judged against the old PSN and NAKed, and its write
       puts the old PSN back. The host's retry of 0x100 is then accepted a
       second time.
     - high
     - Stage table fixed, with one issue every third cycle and the RAM
       write at the edge ending cycle 9. Select takes the newest match from
       a history of the last three results (QPN, location, valid, entry),
       the depth derived in the specification.
     - Context model in Murphi: depth 3 gives no error and depth 2 fails
       with a retry at 9 cycles, as it must. Engine bench
       ``two_ports_one_qp`` passes at issue spacings of 3 to 15 cycles. Top
       level ``sweep_ports.case`` passes and reaches every descriptor
       spacing from -16 to 16 cycles, and ``murphi_context.case`` passes.
   * - 2
     - The PSN advanced before queue space, P_Key and namespace rights were
       known. Packet 302 of a 4 KB write is refused for a full queue after
       the expected PSN became 303, so 303 completes the message with a
       kilobyte missing. A refused capsule's retry is a duplicate and the
       command is lost.
     - high
     - Namespace entry and access row read before the decision (as built,
       at the end of cycle 2 of the capsule's own slot). The decision stage
       takes PSN, P_Key, namespace right and admission together and writes
       nothing back for a refused packet. Verdict table added.
     - Top level ``retries.case`` passes (RNR in mid-write, wrong P_Key and
       denied NSID, each with its retry). Engine bench ``pkey_retry``,
       ``rnr_retry`` and ``nsid_rules`` pass, and so do the reference model
       unit tests.
   * - 3
     - A move or invalidate of a live QP in slot k and a request of the same
       QP in slot k+1 that read the old location. The request writes the old
       location back as valid, leaving two copies one PSN apart, or brings a
       torn-down QP back.
     - high
     - The history carries location and valid bit. A later write follows a
       move to its destination and is cancelled by an invalidate.
     - Context model in Murphi with move and invalidate gives no error. Engine
       bench ``edit_offsets`` passes with requests at every issue offset
       from -9 to 12 cycles of a masked write, a move and an invalidate. Top
       level ``murphi_context.case`` passes with the same three edits at
       every slot from -9 to 9 cycles.
   * - 4
     - A duplicate PSN had no outcome. ACK(100) is lost in the network and
       the host resends 100. The plan could only accept it again (command
       delivered twice) or drop it silently (the host retries until its QP
       fails).
     - medium
     - Duplicate verdict. Its units are freed and an ACK is owed.
     - Top level ``retries.case`` (a lost ACK and the resend of every packet
       since it) and ``errors.case`` (PSN window and wrap) pass. Engine bench
       ``psn_rules`` and the reference model unit tests pass.
   * - 5
     - With the PHY's receive delay on, RXC lags RXD by about 2 ns, so
       receive data is centre-aligned. Capture set up for edge-aligned input
       samples on the bit boundary, and every frame fails its FCS.
     - medium
     - Receive taken as centre-aligned and transmit as edge-aligned, PHY
       figures marked as assumed. Row 15 completes the receive side.
     - RGMII budget in the pin and bank plan, with the PHY figures marked as
       assumed. The top-level bench places receive data at both skew limits
       (1.1 ns and 2.9 ns), alternating per frame, in every case, and the
       short run passes.
   * - 6
     - A controller reboots with units 4,980 to 4,999 unacknowledged and
       restarts expecting 0 with 64 credits, while the FPGA has sent 5,000.
       Resending from 0 finds nothing, resending from 4,980 is refused, and
       the cumulative credit limit deadlocks or overflows. Units
       acknowledged but still in volatile buffers are lost.
     - high
     - The controller acknowledges a unit only once it is past what its
       update resets. At retraining the FPGA announces its oldest
       unacknowledged number and the controller grants fresh credit. Row 12
       completes the rule.
     - Link model in Murphi with a reboot at any point gives no error. Top
       level ``links.case`` (reboot with a write in flight and its ACK lost)
       passes, and so do the reboot checks of the backend unit bench.
   * - 7
     - A receive domain held in reset clears its Gray write pointer in one
       step while the core keeps reading. Two bits change at once, the core
       reads a 16-word-old entry as new, and after retraining the pointers
       disagree. The same happens on a port reset mid-frame and on a core
       reset alone.
     - high
     - Both sides of every crossing FIFO are reset together through their
       own synchronizers, and neither moves until the far side's reset-done
       has crossed back. The core frees the units of a cut-off frame.
     - Top level ``resets.case`` passes: port 2 reset inside a 1,024-byte
       write and a capsule starting in the first RXC cycle after it, link 1
       reset with units in flight, and the core alone. ``reset_ports.case``,
       ``reset_clocks.case`` (PLL A, L and R out of lock, a stopped
       forwarded clock, the oscillator stopped) and ``reset_core_mgmt.case``
       pass too. The MAC unit bench (receive and core-side resets in
       mid-frame) and the backend unit bench (core reset) pass. The
       clock-crossing check finds 256 crossings and none unsafe at 116d23e
       (clock and reset plan). A lone ``tx_clk`` or ``mgmt_clk`` reset
       can't occur in the built image and is not tested.
   * - 8
     - The commit toggle across a reset of one domain. A core reset alone
       turns the far toggle into an edge at release and runs the last edit
       twice (a QP insert rolls its PSN back). A management reset alone
       commits the reset values and wipes a live entry.
     - high
     - Each side loads its toggle from the far side's synchronized toggle at
       release. The register bus answers busy while the core is in reset.
     - Management unit bench passes: a commit still out at a core reset is
       aborted and never runs, one out at a management reset runs once with
       its staged data, and a commit during a core reset is refused. Top
       level ``row8_commit_reset.case`` passes with a management reset from
       110 ns before to 337 ns after the edit's issue. ``edit_reset.case``
       sweeps a core reset over 47 offsets around a masked write's issue
       and passes: every edit reported aborted left the entry
       unchanged, and no edit that did not run was reported done. The
       management unit bench sweeps the reset over every core_clk cycle
       around the done (pass).
   * - 9
     - Link 0 held and full at its share of 512, link 1 at 460, 52 units
       free. Eight link-0 retries of 1,024 bytes take 128 units before any
       verdict, and a link-1 capsule then finds no unit, so the stopped link
       disturbs the other.
     - medium
     - 136 units of headroom for frames in arrival and each link capped at
       444. A parser with no unit still sends its descriptor, so the host
       gets an RNR NAK. The specification shows the unit in hand fits too.
     - Top level ``held_link.case`` passes: link 0 is held at its cap and all
       24 link-1 capsules are accepted. The link cap check of the backend
       unit bench passes.
   * - 10
     - Every unit waits for its frame's verdict. A 1,024-byte capsule
       reaches the link about 2.2 µs after its last bit, over the 1.5 µs
       limit.
     - medium
     - In-capsule data limited to 256 bytes (five units, 950 ns with the
       19-word frame). Larger data arrives as RDMA WRITE.
     - Top level ``latency.case`` passes with 729.8 ns and 1,244.4 ns. The
       figures were 647.1 ns and 1,160.4 ns at 71e6dd8.
   * - 11
     - The link frame was sized two ways (72 bytes for bandwidth, 76 for
       latency), and the full-rate data check counted payload bits, not
       whole units. 961 bytes still take 16 units.
     - medium
     - Budgets derived from unit frames a second. The frame itself is now
       76 bytes (row 13).
     - The backend unit bench sends back to back on both links at once, 7.893
       M frames a second each (pass). The full-rate cases in
       ``tests/cases/top/full`` pass in the release run.
   * - 12
     - A command is delivered twice when its link ACK is lost in a
       controller reboot. Units 980 to 999 are outstanding, the controller
       has taken 980 to 989 and its ACK(990) is lost as its clock stops. It
       takes its base from TRAIN_BASE(980), so 980 to 989 arrive again.
     - high
     - The controller answers TRAIN_RESUME with its next expected number,
       kept in logic that its update does not reset. The FPGA frees every
       replay unit below it before resending the rest.
     - Link model in Murphi: the variant without TRAIN_RESUME fails with a
       unit delivered twice in 13 steps, as it must. Top level
       ``murphi_link.case`` (reboot right after a delivery) passes, and so
       does the backend unit bench's check of units past the controller
       but unacknowledged at a reboot.
   * - 13
     - The 4-byte link header had no room for the QPN a command came from,
       nor for the length of a short unit, and RDMA WRITE lost its RETH.
       The controller cannot tie a command or its data to a host
       connection.
     - high
     - 8-byte header with QPN and length, the RETH alone in the first unit
       of a WRITE First or Only, 76-byte frames. Both links give 15.79 M
       frames a second against 15.15 M needed.
     - Reference model unit tests of the three frames pass, and every
       top-level case checks each unit frame byte for byte against the model
       and every case passes. The full-rate cases pass in the release run.
   * - 14
     - A capsule refused for namespace rights had no verdict. Under the drop
       rule the PSN stays, the host's retry of PSN 200 is refused again
       forever, and every later command of the QP stalls behind it.
     - high
     - Accept refused. PSN and MSN advance, an ACK is owed, and the capsule
       is queued as kind 1 so the controller completes it with an error.
     - Top level ``retries.case`` (denied NSID, its retry a duplicate, then
       the next capsule accepted) and ``edits.case`` pass, and so do engine
       bench ``nsid_rules`` and the reference model unit tests.
   * - 15
     - RGMII receive data captured with no allowance for the clock
       network's insertion delay. An undelayed input on a primary clock
       needs about 2.7 ns of hold, and the PHY leaves about 2 ns.
     - high
     - DELAYG (fixed delay) on RXD and RX_CTL ahead of IDDRX1F, with the
       insertion delay in the receive budget.
     - RGMII budget in the pin and bank plan, with the insertion delay taken
       from the data sheet and marked as assumed. nextpnr reports no I/O or
       clock insertion timing, so the routed figure is still open.
   * - 16
     - A response owed with no QPN left in the builder's FIFO is never sent.
       Port 3 is reset while QP X owes an ACK there, which empties the FIFO
       but leaves the engine's owed bit set. Every later verdict of X on
       port 3 finds a response owed and pushes nothing, and so do the host's
       retries, so X never gets another response on that port. The same
       follows a FIFO overflow, which minimum frames cause once more than
       512 QPs owe on one port (a response takes 86 byte times and a request
       84). A QP written over an invalidated one inherits its owed bits.
     - high
     - Each builder keeps an owed bitmap, one bit per location in one block
       RAM, in place of the FIFO. Every owing verdict pushes its location,
       and a push only sets a bit, so none is refused or dropped and 600 QPs
       owing on a port take 600 bits. A port reset leaves the bitmap alone.
       A write or invalidate clears the location's owed bits in the engine,
       and a move carries them and pushes the destination. With responses at
       86 byte times and requests at 84, every owed location is served
       within one sweep of at most 4,112 responses, 2.83 ms a port at
       1.453 M responses a second.
     - The builder unit bench passes, with all 4,112 locations owed and
       read once each in order, a port reset with locations owed and a core
       reset. Top level ``owed_one_port.case`` (32 QPs owing on port 3),
       ``owed_port_reset.case`` (port 6 reset with 24 QPs owing) and
       ``duplicate_flood.case`` pass, and so does engine bench
       ``owed_rules``. In the release run the 600-QP case passes, and
       ``owed_every_location`` has all 4,112 locations owing on port 3 at
       once from minimum frames at line rate, then every response as the
       model says and the set drained to zero (pass).
   * - 17
     - A port reset that also resets the parser loses the units of the
       frame in arrival. A 1,024-byte WRITE holds 17 units and one in hand,
       nobody frees them. Nine such resets leak 162 units, more than the
       136 kept as headroom, and a held link can again starve the other
       (row 9).
     - medium
     - The port reset reaches the MAC and both sides of its frame FIFO only.
       The parser sees the FIFO's ready fall, closes the frame with status
       3, and is reset only with the core.
     - Top level ``row17_port_resets.case`` resets a port repeatedly inside
       1,024-byte writes and finds all 1,024 units accounted for after every
       drain (pass). ``resets.case`` and ``reset_ports.case`` pass, and so
       does the MAC unit bench.
   * - 18
     - A duplicate's ACK overwrote an owed NAK. With 100 expected, 103
       arrives and owes a NAK, and the NAK-sent flag is set. A duplicate 98
       arrives before the builder reads, its ACK replaces the NAK, and the
       host gets ACK(99). The flag then silences 104 and 105, and the host
       recovers only by its transport timeout.
     - low
     - A duplicate never replaces an owed NAK or RNR NAK.
     - Top level ``errors.case`` (a duplicate right behind an owed NAK)
       passes, and so do engine bench ``owed_rules`` and the reference model
       unit tests.
   * - 19
     - After a core reset the FPGA restarts at sequence 0 with nothing to
       replay, while the controller kept 990. TRAIN_RESUME(990) lies outside
       the FPGA's range of 0 to 0, and new units numbered from 0 are dropped
       as unexpected, so the link never carries traffic again.
     - medium
     - With an empty replay list the FPGA takes the TRAIN_RESUME value as
       its next sequence number.
     - The backend unit bench passes: both links retrain after a core reset
       and number on from the controllers' kept seq. Top level ``resets.case``
       (core alone) and ``reset_clocks.case`` (PLL A out of lock) pass. The
       link model has no FPGA restart, so the Murphi part is not built.
   * - 20
     - The budget takes a 1,024-byte WRITE Only as the worst traffic, but a
       short WRITE costs more unit frames per byte time, because its RETH
       unit and its short data unit each go out as a full 76-byte frame. A
       WRITE Only of 1 to 4 bytes is an 82-byte frame (102 byte times) of two
       units. Eight ports of them need 19.61 M frames a second against 15.79
       M on both links (124 %), and 65 bytes (three units in 166 byte times)
       need 18.07 M (114 %). Mixed into 1,024-byte writes, short ones fill
       both links once they take 14 % of the byte times. The queues then
       fill and the hosts get RNR NAKs below line rate.
     - medium
     - Short unit frames. A frame carries ceil(length / 4) payload words,
       so it is 2 + ceil(length / 4) + 1 words long (4 to 19). Bytes past
       the length are zero, and the CRC covers the header and the payload
       words sent. A RETH unit takes 7 words and a 1-byte unit 4. The worst
       traffic is now WRITE Only of 961 to 964 bytes at 92.9 % of both
       links, 1-byte WRITE Only needs 35.9 % and 1,024-byte WRITE Only
       92.4 %. Full units and the latency figures are unchanged.
     - Reference model unit tests of a RETH frame, a 1-byte frame and a full
       frame pass. The backend unit bench sends 150 short frames back to back
       with no broken frame (pass). The first full-rate runs of the smallest
       units (``send_1_one_link``, ``send_4_one_link``, ``write_1_both_links``,
       ``write_4_both_links``, ``write_65_both_links``) failed: each link sent
       one unit every 11 cycles against the 8.06 needed, because it fetched
       one unit at a time and all four words of it. The link now fetches
       only the words a unit covers and runs three fetches ahead. The
       backend unit bench now measures a 1 to 4-byte unit every 6.00 cycles
       on link 0 against 8.06 needed, and WRITE Only units every 5.98 cycles
       on both links against 9.56 (pass). All five full-rate cases pass in
       the release run, the links at the rate offered.
   * - 21
     - NSID 0xFFFFFFFF passes the namespace check, but in NVMe it is the
       broadcast value that names every namespace. Host 3 may use only NSID
       5 on link 0 and sends a Flush or a Format NVM with NSID 0xFFFFFFFF.
       It is queued as kind 0 and the controller applies it to every
       namespace behind the link, including those host 3 was denied. The
       controller can't check the right itself, because the access rows live
       only in the FPGA and a unit frame carries the QPN but no host index.
       An earlier engine RTL refused both values, which would have
       completed every Fabrics Connect with an error.
     - high
     - NSID 0 passes (admin and Fabrics commands). NSID 0xFFFFFFFF passes
       only for a host whose broadcast bit is set (bit 80 of its host table
       entry, above the IP and MAC), and is accepted refused for any other
       host. Every other NSID outside 1 to 1,024 fails.
     - Reference model unit tests and engine bench ``nsid_rules`` pass. The
       top-level Connect and Flush case is not built.
   * - 22
     - The NAK-sent flag also silences a repeated no-room verdict, so a host
       that retries the refused PSN into a queue that is still full gets no
       answer. Link 0 is held during a controller update and queue 5 is
       full. PSN 0x200 gets an RNR NAK and sets the flag. The host waits the
       RNR timer and resends 0x200, which finds no room again, owes nothing
       and is dropped. From then on the host counts transport timeouts
       instead of RNR retries, and after its retry count (at most 7) it puts
       the QP in the error state and fails its commands.
     - high
     - A no-room verdict for the expected PSN owes an RNR NAK every time,
       and pushes if nothing was owed. It still sets NAK sent, so later
       out-of-sequence packets stay silent. The out-of-sequence NAK stays
       once per episode.
     - Reference model unit tests and engine bench ``rnr_retry`` pass. Top
       level ``statistics.case`` sends a refused PSN twice into a full queue
       and owes an RNR NAK both times (pass). The top-level case of ten
       resends is not built.
   * - 23
     - A NAK frees every replay unit below its value, but only the ACK is
       tied to the controller's kept number. Units 980 to 999 are
       outstanding, the controller holds 980 to 989 in its input buffer with
       980 kept, and 990 arrives with a CRC error. The controller NAKs 990,
       its next expected number, so we free 980 to 989 and resend from 990.
       It then reboots before 980 to 989 pass its kept logic, and those ten
       commands are lost. Its TRAIN_RESUME(980) also lies below our oldest
       unit (990), is ignored under the range rule, and training never ends.
     - high
     - A NAK frees nothing and only rewinds the transmitter to its value.
       Only ACK and TRAIN_RESUME, which the controller ties to its kept
       number, free units. A TRAIN_RESUME below the oldest unacknowledged
       seq or beyond the next seq is a protocol error. It is counted, the
       FPGA keeps its base and training goes on.
     - The backend unit bench passes an out-of-range TRAIN_RESUME (refused and
       counted) and a NAK (resent in order), and top level ``links.case`` with
       a NAK passes. The Murphi variant that frees on a NAK and a top-level
       TRAIN_RESUME case are not built.
   * - 24
     - A lost CREDIT is repaired only by a later CREDIT, and nothing makes
       the controller send one. The limit is 1,054, units up to 1,053 are
       sent and ACKed, and 300 more wait in the queues. The controller's
       CREDIT(1,118) arrives with a bad CRC-8. Nothing is outstanding, so the
       replay timer does not run, and the controller has nothing left to
       acknowledge or free. The link stalls until it is reset. The CREDIT
       that ends training is exposed in the same way if TRAIN_BASE stops at
       TRAIN_RESUME, as the specification says.
     - medium
     - While the link is up the controller repeats its current ACK and
       CREDIT at least every 256 words, under 1 % of the inbound direction.
       TRAIN_BASE repeats every 256 words until the link is up, and the
       controller answers each one with TRAIN_RESUME and CREDIT.
     - A scratch run of the link model without the repeat deadlocks (protocol
       models page). Top level ``murphi_link.case`` loses four CREDIT words
       with nothing outstanding and passes. Its controller model repeats ACK
       and CREDIT every 64 idle words.
   * - 25
     - The interface never says when the controller sends training words,
       and our receive side must align on them before it sends TRAIN_BASE.
       After a link soft reset alone, or a core reset alone, the
       controller's clock never stopped and it did not reboot, so it keeps
       sending idles and control words. Our receive domain was held in
       reset and lost its lane lock, which it can't regain on idles, so no
       TRAIN_BASE is ever sent. The link stays down, its 32 queues fill, and
       the row 19 rule is never reached.
     - high
     - Whenever the FPGA's link side enters training (clock loss, link
       soft reset, core reset) it sends training words. A controller that
       receives training words drops to training and sends training words
       too, until it has answered a TRAIN_BASE. The interface states this
       next to the training steps.
     - Top level ``resets.case`` resets link 1 alone and the core alone while
       the controller model runs on, and passes with no unit lost or
       duplicated, and ``reset_clocks.case`` (PLL L and R out of lock, a
       stopped forwarded clock) passes too. The backend unit bench passes
       the same two resets.
   * - 26
     - The inbound link clock is described three ways. The interface
       says the forwarded clock is edge-aligned with its data in both
       directions. The pin plan has the controller send it centre-aligned,
       0.83 ns after each data change, with the data on a DELAYG in
       ECLK_CENTERED mode. The link_rx_phy module shifts an edge-aligned
       clock by 90 degrees in a DDRDLLA and DLLDELD with ECLK_ALIGNED data,
       which nextpnr-ecp5 0.11.1 rejects (``cell type 'DLLDELD' is
       unsupported``, seen again on that module alone). A controller built
       to the interface and an FPGA built to the pin plan sample on the data
       edge.
     - high
     - The controller forwards its clock centre-aligned (0.83 ns after
       each data change at its pins). The FPGA's receive lanes go through
       DELAYG with ``DEL_MODE="ECLK_CENTERED"``, with no DDRDLLA or
       DLLDELD, as the pin plan says.
     - The first place and route (run record of 2026-12-20) packed
       ``link_rx_phy`` with DELAYG in ECLK_CENTERED mode and no DLLDELD. The
       top-level bench still drives the inbound clock edge-aligned with its
       data and with no skew, so the centred timing is not exercised. Not
       built.
   * - 27
     - A namespace or access edit reported done is not yet in force. A
       capsule of host 3 for NSID 5 reads its access bit before issue and can
       then wait 16 slots (512 ns) for the arbiter. Management clears host
       3's bit, the commit finishes in a few cycles and reports done, and
       the capsule is then decided on the old bit and queued as kind 0.
       Management may by then have given NSID 5 to another host.
     - low
     - The plan was a wait of 0.5 µs after done. As built, the namespace
       entry and the access row are read at the end of cycle 2 of the
       capsule's own slot, and an edit writes them at the end of its own
       cycle 2. The edit therefore takes effect in issue order, every
       capsule decided after done uses the new bit, and no wait is needed.
     - Top level ``edits.case`` edits a namespace entry and an access row
       between capsules and passes, but not under arbiter load. The engine
       bench edits these tables only while no capsule waits. Not built under
       load.
   * - 28
     - The builder FIFO is said to hold at most one entry per QP, but a
       duplicate pushes even when its response is already owed. One host
       that sends stale PSNs at line rate in minimum frames pushes 1.488 M
       QPNs a second, while the port sends at most 1.453 M responses. The
       FIFO grows by 34.6 k entries a second and is full after 14.8 ms.
       From then on the first pushes of other QPs on that port are dropped,
       and each of their hosts waits a retransmission timeout for its ACK.
     - low
     - Fixed by the owed bitmap of row 16. The flooding QP holds one bit
       however many duplicates arrive and gets one ACK a sweep. Every other
       QP owing on that port is served within one sweep of at most 4,112
       responses, 2.83 ms at 1.453 M responses a second, and no push is
       dropped. Event 102 is no longer counted. The specification records
       the arithmetic.
     - Top level ``duplicate_flood.case`` floods one QP on port 2 for 4 ms
       while three others get capsules, and passes with at most two
       locations owed at once. The 16 ms flood passes in the release run.
   * - 29
     - An ACK read by location follows a move of the same QP. X sits at L
       with a single-bit error in its low word and owes a NAK on port 2.
       Management moves X to M, and builder 2's read of L issues in the
       next slot. The move's history entry names only M, so the read takes
       L's RAM word, which still holds the valid X, sends the NAK that port
       2 later sends again from M, and writes the corrected X back into L.
       X is then valid at L and at M.
     - high
     - Fixed with the issue every third cycle. Any result in flight that
       wrote a location, a move's source included, takes that way or stash
       slot out of the next operations' choice, and the move clears the
       source's owed state before any later read. The fault could not be
       shown on the earlier engine, whose kill logic already covered a
       move's source.
     - Engine bench ``move_then_ack_read`` passes with the ACK read at
       every offset from -6 to 12 cycles of the move. Its failure with the
       source kill removed was not repeated on this tree.
   * - 30
     - A port reset lost owed responses. The builder took the port's reset,
       so a push from a capsule decided just after the reset, and every
       bit already set, were lost, and ``resp_push`` has no ready to hold
       them.
     - medium
     - Fixed. A port reset stops at the receive side. The builder, its
       bitmap and the transmit FIFO of the port take the core reset only.
     - Top level ``owed_port_reset.case`` and ``reset_ports.case`` pass, and
       so do the port reset checks of the builder unit bench.
   * - 31
     - A masked write can clear the valid bit of X at L and a second one
       set valid with the tag of Y, neither refused. Y then inherits X's
       owed RNR NAK on port 2 and its host receives an RNR NAK for a
       request it never sent.
     - medium
     - Fixed. A masked write whose mask selects the valid bit or the tag
       is refused (status 3), so a QP enters and leaves a location only by
       write, invalidate or move, which clear or carry the owed state.
     - Engine unit bench checks "masked write of the tag refused" and
       "masked write of the valid bit refused" pass.
   * - 32
     - The reset table said a core reset clears the owed responses, which
       sit in four block RAMs, without saying how. A kept QP re-armed by a
       masked write would answer with a NAK from before the reset.
     - low
     - The engine already swept its owed RAM for 4,096 cycles after every
       reset before its first issue. The specification now says so.
     - Engine unit bench checks "no grant during the sweep" and "sweep
       length" pass. They time the sweep only, and a kept QP re-armed after
       a core reset is not built.
   * - 33
     - Unit 37 has double-bit errors in words 4 and 5, which the pool reads
       in one 144-bit word. Event 104 counts once and the flag names one
       word, where a count per 64-bit word expects two.
     - low
     - The specification now says that events 103 and 104 count 16-byte
       reads and that the flag names the first failing word of the read.
     - Top level ``ecc_pool.case`` and the pool ECC checks of the backend
       unit bench pass.
   * - 34
     - A core reset lands between the write of a namespace, access, host or
       P_Key edit (the end of its cycle 2, or of cycle 7) and the edge that
       takes ``mop_done`` (the end of cycle 9). The entry is written and
       TABLE_STATUS reads ABORTED 1, although the interface promises that an
       aborted edit did not take effect. Software that withdraws host 7's
       right to namespace 1, sees ABORTED and decides to leave the right in
       place then finds it withdrawn.
     - medium
     - Every table is written on the edge that takes ``mop_done``, with
       ``mop_done`` as its write enable. The operations issued 3 and 6
       cycles behind an edit read the tables before that edge, so they take
       the edit's data where the index matches. Issue order, a revoke in
       force for every capsule decided after done and one edit in the
       pipeline all still hold.
     - Top level ``edit_reset_tables.case`` passes (a core reset at each of
       13 cycles around the done edge for each table, 0 against the rule),
       and fails on the RTL of 906e3d1 with 7, 5 and 4 offsets against the
       rule for the namespace, access and P_Key tables (the host sweep did
       not land in its two cycles there). ``edit_order.case`` puts a capsule
       in each slot around a write of each table. The management unit bench
       sweeps 24 offsets for each of the five tables and passes. Engine
       bench 57 of 57.
   * - 35
     - Link 0 holds 440 units and its controller's ACK word frees 20. The
       reference model freed them as the word left the controller, while the
       image returns them to the free list one at a time, at best one every
       five cycles, after the word has crossed into ``core_clk``. A 5-unit
       capsule decided in between is accepted by the model and gets an RNR
       NAK from the image, and every response after it mismatches, so no
       run could check verdicts at the cap.
     - medium
     - The specification now gives the rule the image follows: a unit
       counts until its release, and a decision sees exactly the releases
       granted up to its cycle 4. The model's ACK only takes units off the
       replay list. The bench hands the model each operation in its cycle 9,
       11 edges after its handshake, and each release five edges after the
       pool grants it, ahead of the operations due on that edge, so a
       decision sees the releases that the image's room sample saw. A drain
       also waits until every acknowledged unit is released.
     - Top level ``link_cap.case`` passes: with ACKs 10 us late, 19 of 20
       rounds meet the cap, 1,132 units are released in them and 74 RNR
       NAKs are owed for want of link room, every verdict as the model
       says. With ``TOP_PLANT=early_release`` (the model of 906e3d1) it
       fails with responses that no QP owes. Model unit test
       ``link_cap_held_until_release`` passes.
   * - 36
     - Nothing reset one direction's word clock alone and then checked the
       first word clock cycle after the release. A transmit gearbox that
       lost its first word after the reset, or a receive gearbox that gave a
       reset word to the aligner, would still retrain a few words later and
       pass every case.
     - low
     - No RTL change. The specification says what each gearbox does in the
       first word clock cycle after its reset, and the bench checks it.
     - Top level ``word_resets.case`` passes for both directions of both
       links in mid-traffic, each with one loss and one training counted,
       and every one of its four first-word checks fails with
       ``TOP_PLANT=first_word``.

Changes since the plan
----------------------

Rows 20 to 28 came from the same kind of review of the changes made while
the specification was derived: the 76-byte unit frame with its 8-byte
header, the accept refused verdict, retraining with TRAIN_RESUME, the moved
RGMII port and link clocks, the owed-response rules and the reset rules.
Cases were worked by arithmetic against the documents and checked in the
RTL where it already exists, and the pins were checked against the Trellis
package data. The checks below held.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Latency with no load
     - 443 ns for a 64-byte capsule and 443 + 4 x 126.7 = 950 ns for 320
       bytes, against 1.5 µs. Measured at 729.8 ns and 1,244.4 ns at
       906e3d1 (row 10).
   * - Capsules over both links
     - The worst is 257 to 260 bytes, five units in 342 byte times, 14.62 M
       frames a second or 93 % (the 320-byte row gives 79 %).
   * - WRITE messages of 1 to 5 packets of 1,024 bytes
     - 96.0 %, 93.8 %, 93.1 %, 92.7 % and 92.5 % of both links. With a
       short Last the worst is a First of 1,024 bytes and a Last of 961
       (33 units in 2,168 byte times), 96.4 %.
   * - Link loss and timers
     - Loss is declared about 0.74 µs after the last edge (69 core_clk
       cycles from the last toggle). Release after 2.7 µs and TRAIN_BASE
       every 1.7 µs fit well inside 10 µs. The replay timeout of 43.7 µs
       plays no part in the 10 µs limit.
   * - Outbound words
     - While the link is up the FPGA sends only unit frames and idles, and
       TRAIN_BASE goes out only while it is down, so no control word
       competes with data. Inbound control words need no bandwidth worth
       counting.
   * - Pins and banks
     - Every pin is a CABGA756 pin of the bank the plan names. Bank use is
       27, 12, 24, 48, 8, 36 and 24 pins in banks 0, 1, 2, 3, 4, 6 and 7.
       All 18 LVDS outputs sit on A pins of A/B pairs in banks 3 and 6, and
       no used pin is the complement of an LVDS pair.
   * - Clocks
     - 15 primary clocks of 16, two edge clocks and two dividers on each of
       banks 3 and 6, PLL A at 750 MHz (125 = 750/6, 93.75 = 750/8), PLL L and
       R at 600 MHz.
   * - Accept refused, owed state on write, invalidate and move, port reset
       and the commit handshake
     - No case found that loses, duplicates or corrupts a unit, an edit or a
       response.

Review of the ECN release plan
------------------------------

The plan's change for congestion notification was reviewed in the same way
before its RTL, with the requirements, the whole plan and the specification
of release 1.0 at hand. Twelve faults were shown, two of them serious. The
plan was fixed in every case and no requirement was eased. The last column
gives each row's tests and their results at the release commit 116d23e:
top-level cases ``ecn_*.case`` of the short set (``make ci``), full-rate
cases in ``tests/cases/top/full`` (``make full``), engine bench cases
(``make enginebench``), the per-unit growth table (``make growth``) and the
out-of-context runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - The plan added two 4,096 x 4 RAMs of CNP-owed bits and a stamp RAM of
       two to four more, 4 to 6 RAMs on the engine's 36 (11 to 17 %), above
       the growth of under a tenth that the requirements allow.
     - high
     - One 12-bit CNP word per location holds the time, the pending bit,
       the owing port and parity, in three RAMs (8.3 %). The owed response
       row is not widened.
     - ``make growth`` against 906e3d1 passes: parser 1,831 to 1,837 logic
       cells (+0.3 %), engine 13,114 to 13,794 (+5.2 %) and 56 to 59 block
       RAMs (+5.4 %), builder 1,668 to 1,747 (+4.7 %), no other RAM added.
   * - E2
     - A parity upset on QP X's stamp while port 0 owes X a CNP. Writing
       the bad word back as not pending lets port 2 claim while port 0
       still owes, and X gets CNPs from port 2 at 96 µs and from port 0 at
       100 µs, 4 µs apart. Keeping the bad word as read can leave X pending
       with nothing owed, silent for good.
     - high
     - Any operation that reads a bad word writes it back in the same slot
       as not pending with ``time = now`` (a done write or an invalidate
       with its clear stamp), counts event 144 and does not claim. The owing port then finds nothing to send, so X loses at most
       one CNP and is due again one interval and guard after the repair.
     - Top level ``ecn_parity.case`` passes. It flips a bit of the word in
       the engine's RAM while port 0 owes the CNP and CE-marked requests of
       the same QP arrive on port 2, and the model, given the same flip,
       decides every frame. Engine bench ``ecn_parity`` passes for each of
       the 12 bits and for a bad word under every kind of operation.
   * - E3
     - The due check was placed in cycle 6 or 7, but the word arrives in
       cycle 8. Reading it earlier puts the next operation's read ahead of
       this one's write, and two CE-marked requests of one QP from ports 0
       and 1 in adjacent slots both claim.
     - medium
     - The check sits in cycle 9, in front of the write and the push. The
       engine is timed alone at 125 MHz with it before the image is routed.
     - Engine bench ``ecn_two_ports`` passes at every presentation spacing
       from 0 to 9 cycles, with one claim and one push. Top level
       ``ecn_all_ports.case`` (one QP CE-marked on all eight ports at once,
       five rounds) passes with one CNP a round. The context model with
       CNP words passes (6,506,988 states) and its variant without the
       pending check fails the ownership invariant (``make model`` at
       116d23e). The engine out of context reaches 126.76, 132.63 and 136.95
       MHz on three seeds at 89d1da2 (runs/2026-12-21-engine-ecn-ooc), and
       125.79, 148.08 and 134.57 MHz with the RTL of 116d23e, whose edit
       bypass added after 89d1da2 is now the worst path on every seed.
   * - E4
     - The guard for the delay from the ACK read to the pins was unstated. A
       32-frame transmit FIFO gives 22 µs of spread, so a 50 µs interval
       becomes 75 µs.
     - medium
     - A builder issues its next ACK read only while its transmit FIFO
       holds at most two frames, so the spread is about 3 µs. The
       specification derives the guard of 3 ticks from it, and the
       builder's measured delays go in its table.
     - Full case ``ecn_line_rate_64`` (every 64-byte request CE-marked on
       eight ports at line rate) passes, with the closest two CNPs of one QP
       56.4 us apart at the pins against the interval of 49.2 us. The
       transmit delay bench (``make txdelay`` at 9c13e79, the RTL of
       116d23e) measures 506.8 ns to 2,381.8
       ns from a read to its CNP's first bit, a spread of 1.88 us against
       the 5.46 us that the guard covers, and fails with the read limit
       cut off. The builder unit bench checks the read limit against a
       transmit FIFO model.
   * - E5
     - Seventeen new counters against seven free statistics events.
     - medium
     - The event map grows to 160, with CE-marked requests (128+p) and CNPs
       sent (136+p) per port and parity errors at 144. A port's response
       count (12p+11) includes its CNPs.
     - Top level ``ecn_statistics.case`` passes, every counter the bench
       can predict after a mixed run with CE marks, CNPs and a parity
       repair.
   * - E6
     - A sweep with both frames per location takes 6.05 ms, so hosts with
       an ACK timeout exponent of 7 can exhaust their retries, where 6 was
       the limit before.
     - medium
     - Stated in the specification (Responses, Rates and worst wait) and in
       the known issues.
     - Full case ``owed_every_location_cnp``, every location owing its
       response and its CNP on port 3, worst wait against 6.05 ms. Result
       in the release record (runs/2026-12-21-release-1.1-116d23e).
   * - E7
     - A stale-claim timeout after a core reset needs a claim time and 13
       bits of counter, and a timeout shorter than the longest wait lets a
       second port claim.
     - medium
     - The engine's sweep after a core reset rewrites every CNP word as not
       pending, and the tick restarts at 0, so no request is due for one
       interval and guard after the release.
     - Top level ``ecn_core_reset.case`` passes (a core reset with CNPs
       pending, no QP left silent and no two CNPs of one QP inside an
       interval across the reset), and engine bench ``ecn_reset_sweep``
       passes, its first claim at interval + 3 ticks after the sweep.
   * - E8
     - A stamp older than one wrap delays a CNP by up to the interval plus
       the guard. An interval plus guard of one wrap or more makes no QP
       ever due.
     - low
     - Both stated. ECN_INTERVAL is limited to 124 ticks, so that the
       interval and guard stay at 127 or below.
     - Top level ``ecn_wrap.case`` passes: a QP idle for longer than one
       wrap, and a write of 127 to ECN_INTERVAL that reads back 124.
   * - E9
     - Disabling ECN handling left up to 4,112 claimed CNPs a port to go
       out over 6 ms.
     - low
     - A read always clears the claim and stamps the word, and sends the
       CNP only while handling is enabled, so the claims drain at the
       response rate without CNPs.
     - Top level ``ecn_disable.case`` (disable and an interval change in
       mid-traffic) passes, and engine bench ``ecn_read_clear`` passes with
       a read while disabled that clears the claim and sends nothing.
   * - E10
     - The documents disagreed on a port reset. The clocking plan and the
       RTL reset the receive side only, while the register map and two
       paragraphs of the specification also reset the builder and the
       transmit FIFO. A builder held in reset with a CNP read in hand would
       break the interval.
     - low
     - A port reset stops at the receive side, as the RTL does. The
       specification's paragraphs on owed responses and on reset release
       now say so, and agree with the interface, the clocking plan and the
       register map's entry for the port soft reset.
     - Top level ``ecn_port_reset.case`` (a port reset with CNPs owed, which
       all still go out) passes, and so do ``owed_port_reset.case`` and
       ``reset_ports.case``, which judge the stated behaviour.
   * - E11
     - The engine writes a port's owed row whole. A due request that owes
       no response and wrote the row would erase a NAK owed on that port.
       With 0x102 owing a NAK, a CE-marked 0x103 arrives before the read.
     - low
     - A claim writes only the CNP word and never the owed row.
     - Engine bench ``ecn_nak_survives`` passes: the request comes 0 to 12
       cycles after the NAK, and the read returns the NAK with
       ``ackres_cnp``.
   * - E12
     - "Every read sends at least one frame" is false after a repeat push.
     - low
     - Reworded. The operation bound holds because each request pushes a
       port at most once and a port reads at most once per push.
     - None beyond the full-rate cases, which pass in ``make full`` at
       116d23e with and without CE marks.

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (unit prefetch, poison mark, lane test, receive
delays and eye scan, error injection) was reviewed before its RTL in the
same way, with the requirements, the whole plan and the documents and RTL
of release 1.1 at hand. Twelve faults were shown, five of them serious, and
each was checked against the documents of release 1.1 that it cites. The
plan was fixed in every case and no requirement was eased. The poison mark
itself came from row R3. The last column gives each row's tests and
their results: the top-level cases in CI's short set (``make ci`` at
32fa042), the backend and receive-side unit benches, the link model
(``make model`` at 8c6f5a1) and the place-and-route record of f3abec1.
The release run of release 1.2 has not been made.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The plan allowed a register between the verdict's queue field and
       the pool's count read. Admission is exact only because the room
       shows a verdict two cycles after it and the next verdict samples
       the room one cycle before its own. With one more cycle, link 0 at
       427 units takes two 17-unit WRITEs from ports 0 and 1 in adjacent
       slots and reaches 461, a queue at 430 of 444 reaches 449, and with
       link 0 stopped at 461 the eighth port's frame for link 1 loses its
       payload.
     - high
     - No register between the queue field and the count read. If that
       path limits timing, the queue and the unit count are presented a
       cycle earlier from flops and the count read moves with them. The
       specification and the block interfaces page state the rule, and
       nothing is said to be set aside for a frame before its verdict.
     - The ``pool_room`` check in the pool, on in every bench. Top level
       ``r1_adjacent_queue.case`` (two ports on one queue in adjacent
       slots) and ``r1_adjacent_link.case`` (two queues of one link with
       room for one frame). ``r8_stopped_link_cap.case``. All pass, and
       the check stays silent; forcing queue 5's room to 511 stops
       ``r1_adjacent_queue`` with ``ASSERTION pool_room``.
   * - R2
     - An injection armed for "the next word written" lands on a live
       host's traffic. Two bits flipped in a capsule's NSID turn NS 1 into
       NS 3 after the access check, and the controller runs it, since the
       link CRC covers the damaged data. A two-bit fault on a live QP's
       entry drops its traffic for good, and a second port's operation
       within reach of the history writes the clean entry back, so
       ECC_FLAG never shows.
     - high
     - Each fault is armed against a target that management names: a
       table location, a QPN whose next pool word is hit, or a link. A
       write that replaces an applied fault before any read is reported as
       overwritten. The documents say to use a scratch namespace and a
       quiet location.
     - Top level ``inject_pool.case`` (armed for QP B with QP A live, A's
       frames as the model says, B's unit poisoned, POOL_ECC_FLAG),
       ``inject_context.case`` (a quiet location, then a management read
       with status 2 and ECC_FLAG), ``inject_pool_two_ports.case`` (two
       ports on the armed QP 3 cycles apart), ``inject_cnp.case`` and
       ``inject_link_crc.case``. All pass.
   * - R3
     - Without injection, a real uncorrectable pool read is sent with its
       data as read and a good CRC, so a damaged capsule or damaged write
       data reaches the controller as good.
     - high
     - Unit frame word 1 bit 7 is the poison mark, set on every unit read
       with an uncorrectable word, resends included. The controller
       completes the command with an error and never executes it.
     - Top level ``poison_capsule.case`` and ``poison_write.case``
       (two-bit pool errors on a capsule and on WRITE data, poisoned at
       the link, resent poisoned after a NAK, the model in agreement). A
       plant that clears the mark must make them fail. Both pass, and
       ``TOP_PLANT=poison`` and planted fault M12 fail them.
   * - R4
     - A tap offset written while the link is up moves a lane past a bit
       edge. Its nibble offset then cuts every word wrongly, every ACK and
       CREDIT fails its CRC, no unit is freed, link 0 climbs to 444 and
       answers RNR NAK for good, and no loss rule fires, because the clock
       runs and no training words arrive.
     - medium
     - The cell moves only while the link is not up, and a write while it
       is up waits for the next training. A new loss rule declares the
       link lost when it is up and no good control word arrives for 1,024
       words (6.83 µs).
     - Top level ``lane_delay_under_traffic.case`` (a one-bit offset
       written under traffic, no change until training) and
       ``lane_slip.case`` (a lane slipped by one bit while up, loss by the
       new rule, retraining, no unit lost or duplicated). Both pass; the
       backend bench declares the loss 641 cycles after the last good
       control word.
   * - R5
     - LANE_TEST was sent once and not answered. One bit error in it, on
       exactly the marginal links the test is for, leaves the controller
       in normal operation while the FPGA counts errors on every lane, so
       the scan shows no eye and firmware condemns a good link or writes
       arbitrary centres.
     - medium
     - LANE_TEST repeats every 256 words until the FPGA's checkers lock on
       the controller's PRBS, and only then does the FPGA switch its own
       lanes and count. A timeout abandons the test and retrains.
     - Top level ``lane_test_lost_first.case`` (the first LANE_TEST
       corrupted, the test starts on a repeat and clean lanes count zero),
       ``lane_bit_error.case`` and ``lane_skew_scan.case``. The link model
       with a lost LANE_TEST and a lost answer. The cases pass, and the
       model passes with 713,978 states.
   * - R6
     - A link held as lost has its receive domain in reset, which would
       stop the checkers. Running it instead lets PRBS words reach the
       control-word FIFO, about 2,300 valid-looking control words a
       second, and an in-window TRAIN_RESUME among them would free units
       the controller never delivered.
     - low
     - The receive domain runs under the test's own hold, and its frame
       and control-word paths are shut from the first LANE_TEST until the
       lanes align again on training words.
     - Top level ``lane_test_traffic.case`` (a test with traffic on both
       links, no control word or frame taken during it, every unit
       delivered once after it). Passes. Its first run found TRAIN_BASE
       sent before the lanes realigned after the test, fixed in the link
       core. The link model's variant without the gate fails
       (``link_prbs_taken_as_resume.txt``).
   * - R7
     - The refill argument used one unit every 6 cycles and a pop every
       cycle. Eight ports of 1 to 4-byte WRITEs need 19.6 M units a
       second (one every 4.8 cycles), and the free list gives at most one
       unit every third cycle.
     - low
     - Derivation corrected. With the links' queue pops taking the
       next-pointer read port, the list still gives at least one unit
       every four cycles (specification, Unit prefetch).
     - Full case ``write_tiny_lockstep`` (eight ports of 1 to 4-byte
       WRITEs in lockstep after the fresh units are used up, no payload
       dropped). Passed on the prefetch RTL of 2aa52e8 (19.60 M lookups/s,
       no wait for a unit, no RNR); not yet run in ``make full``.
   * - R8
     - The plan said 16 units sit in prefetches. A port holds up to 19
       units (17 in arrival and 2 prefetched) against 18 before, so 8 more
       in all, and a stopped link leaves the other one unit to spare.
     - low
     - The specification restates the headroom with 19 units a port and
       the single spare unit.
     - Top level ``r8_stopped_link_cap.case`` (the stopped link of R1 with
       every other port holding a 17-unit frame in arrival) and
       ``prefetch_port_reset.case`` (prefetched units kept through a port
       reset). Both pass; the pool balance of 1,024 units holds after the
       port resets.
   * - R9
     - The stash has no ECC, so a context injection on a stash slot would
       silently damage a live entry.
     - low
     - The arm is refused for a stash slot.
     - Top level ``inject_stash_refused.case`` (REFUSED set, nothing
       written). Passes.
   * - R10
     - A receive-domain reset in the middle of a scan leaves the cell at
       its scan tap while the stepper assumes the preset.
     - low
     - Every receive-domain reset reloads the preset into the cell, and
       the stepper starts again from it.
     - Top level ``lane_scan_resets.case`` (a core reset and a link loss
       during a scan, the lane settings restored before the lanes align).
       Passes.
   * - R11
     - Event 105, "pool empty at allocation", would fire on an idle
       parser's prefetch refill.
     - low
     - Defined for a parser that needs a unit and finds its prefetch
       empty, once a cycle, and the model counts it so.
     - Top level ``r11_pool_dry_statistics.case``. Passes: no event 105
       while the pool runs dry with no parser waiting, two when port 7
       trails and waits twice, as the model says.
   * - R12
     - No snapshot path existed from the link receive domains, whose clock
       stops while a controller reboots, and a handshake into a stopped
       domain could block every other statistics read.
     - low
     - The counts and maps cross through their own handshake, which gives
       up after 64 ``mgmt_clk`` cycles, keeps the last snapshot with a
       stale flag, and never blocks other reads.
     - Top level ``lane_counts_stopped_clock.case`` (lane counts read
       while the controller's clock is stopped, other statistics read in
       between). Passes.
