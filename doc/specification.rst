Specification
=============

The image is the responder side of reliable-connected RoCEv2 for NVMe over
Fabrics, on an LFE5U-85F-8 in CABGA756. Eight gigabit RGMII ports receive
request packets on UDP port 4791. Each frame is stored as it arrives, checked
(FCS, iCRC, headers), looked up by its destination QP number in a hashed
context table and judged in one pipeline operation. An accepted packet's
payload is linked into one of 64 command queues, and the queues drain over two
LVDS links to the storage controllers. Every port sends the ACK, NAK and RNR
NAK packets that its requests are owed, and a congestion notification packet
to a host whose packets arrive marked congestion-experienced, at most one
per QP per interval. A management controller edits every table through an
SPI slave while traffic runs.

We store and check per frame, and cut through inside the device. Payload
bytes go into 64-byte pool units while the frame is still arriving, and the
units are linked into a queue only when the frame's verdict is known, so a
backend link never sees a unit whose frame failed its FCS or iCRC.

The pins, register access, table formats and link words are given in the
interface document. The signals between blocks are given in the block
interfaces page. This document derives the sizes and margins and states the
rules that the reference model and the testbench check.

Rates and clocks
----------------

A minimum Ethernet frame takes 84 byte times on the wire (64 bytes, 8 of
preamble and 12 of gap), so one port carries 1.488 M frames a second and
eight ports 11.90 M. Every received request needs one context operation, and
every response sent needs another (the ACK read), so minimum frames in both
directions need 23.81 M operations a second. This is the customer's figure
and we size against it. It is slightly pessimistic, because a response is 66
bytes and leaves at most 1.453 M a second per port.

===================  ==========  =============================================
Clock                Frequency   Use
===================  ==========  =============================================
rx_clk[n]            125 MHz     RGMII receive of port n, frame FIFO write
                                 side
tx_clk               125 MHz     RGMII transmit of all eight ports
core_clk             93.75 MHz   parsers, context engine, tables, queues,
                                 responses, link framing and replay
mgmt_clk             25 MHz      SPI slave, register bus, MDIO
link_tx_eclk[l]      300 MHz     transmit gearbox edge clock
link_tx_sclk[l]      150 MHz     transmit word clock
link_rx_eclk[l]      300 MHz     receive edge clock from the forwarded clock
link_rx_sclk[l]      150 MHz     receive word clock, alignment
===================  ==========  =============================================

PLL A runs its VCO at 750 MHz from the 25 MHz oscillator and gives tx_clk
(750/6) and core_clk (750/8). The link PLLs run at 600 MHz and give 300 MHz.

The context pipeline takes one operation every third core_clk cycle, which
is 31.25 M a second. The need is 23.81 M, so the engine is 76 % busy at the
worst traffic, and the remaining 7.44 M a second (31 % above the need) leave
room for management edits. A parser reads 32 bits a
cycle, and a 64-byte frame (16 words) has 63 core_clk cycles in its 84 byte
times, so a parser is idle most of the time even at minimum frames.

Receive path
------------

Each MAC captures RXD and RX_CTL through a fixed input delay (DELAYG in
``SCLK_ZEROHOLD`` mode) into IDDRX1F. The delay is needed because RXC reaches
the capture flops through the primary clock network, while the data pins go
straight in. An undelayed input on a primary clock needs about 2.7 ns of
hold, and the PHY's receive delay leaves only about 2 ns, so the data is
delayed by the clock insertion. The budget, with every assumed PHY and
device figure marked, is in the pin and bank plan.

The MAC strips preamble and SFD, checks the FCS at one byte per rx_clk cycle
and writes the frame into a dual-clock frame FIFO of 512 words of 36 bits in
one block RAM. Each word carries four frame bytes, and a status word (FCS
result, cut-off mark, length) follows the last one. The FIFO holds a whole
1,522-byte frame plus the start of the next one. A frame that overflows it,
or that is cut off by a port reset, reaches the parser with a cut-off mark.

The parser takes the frame as RoCEv2 for its port only when the address,
VLAN, IPv4, UDP and BTH checks of the interface document all pass. It checks
the IPv4 header checksum and the lengths, and it finds the iCRC from the IPv4
total length and never from the end of the frame. A minimum frame carries
Ethernet padding after the iCRC, which the parser skips. The total length
need not be a multiple of four. The iCRC bytes run through the CRC with the
rest of the datagram, the last word is fed with zeros after its last byte,
and the register is compared with the CRC residue advanced over those zero
bytes. So a 2-byte capsule in a 64-byte frame, or a capsule of odd length,
reaches the engine like any other.

A frame for this port with a request opcode that the image does not serve
(any opcode but SEND Only, the four RDMA WRITE opcodes and ACK) still issues
a descriptor with status good and no units, so that the engine can judge its
PSN and owe a NAK invalid request. An incoming ACK (0x11) or a BTH with a
transport version other than zero is ignored and leaves no descriptor.

Payload is written into pool units 16 bytes a write as it arrives. An RDMA
WRITE First or Only stores its 16-byte RETH alone in its first unit, so the
controller sees the remote address and key before the data. A parser takes
its units from a prefetch of two that the pool keeps filled beside it
(section Unit prefetch), so the first payload byte of a frame never waits
for the free list. When the frame ends the parser issues one descriptor to
the engine. If the prefetch stays empty when a unit is needed, the parser
drops the rest of the payload and still issues the descriptor with
``desc_no_unit`` set, so the host gets an RNR NAK and retries.

For a SEND Only of at least 8 capsule bytes the parser reads the NSID from
capsule bytes 4 to 7 (little endian, as in the submission queue entry). The
engine reads the namespace entry and the access row in the capsule's own
slot (see Context pipeline).

iCRC
~~~~

The iCRC is computed as follows. Steps 1 and 2 are given in "FPGA
Implementation of RDMA-Based Data Acquisition System Over 100 GbE", section
III (RDMA over Converged Ethernet), which also shows the RRoCE packet, with
the InfiniBand headers, payload and iCRC inside the UDP payload. That
reference stops before the masked fields, so steps 3 to 5 follow the
InfiniBand Architecture Specification, Annex A17 (RoCEv2).

1. Take the IPv4 header, the UDP header, the BTH and every byte after it up
   to the iCRC (extension headers, payload and pad bytes).
2. Put eight bytes of 0xFF in front. They stand for the InfiniBand local
   route header, which RoCEv2 does not carry.
3. Set to all ones the fields that routers may change: the IPv4 type of
   service byte (DSCP and ECN), the TTL and the header checksum, the UDP
   checksum, and the eight reserved bits of the BTH that follow the P_Key.
4. Run the IEEE 802.3 CRC-32 over the result, bytes in order and each byte
   least significant bit first, from 0xFFFFFFFF.
5. The field holds the ones' complement of the register, least significant
   byte first, the same convention as the FCS.

Because the ECN bits are masked, a packet marked congestion-experienced on
its way still passes the check. The response builder runs the same steps to
fill the iCRC of every response.

Context table
-------------

The table holds 4,096 QP entries in two halves. Each half is 512 buckets of
four ways. A bucket is one RAM row of 4 x 144 = 576 bits, and a half is 16
block RAMs of 512 x 36 used with one read port and one write port, so the
table takes 32 RAMs. Four more RAMs hold the owed responses, and three the
CNP words of section Congestion notification.

A QPN may sit in one bucket of each half, given by two fixed XOR hashes
(``h0`` and ``h1``, defined with worked examples in the interface document).
Both fold all 24 bits into nine. The second rotates the low field by four
and spreads the top six bits over the whole index, so two QPNs that collide
in half 0 rarely collide in half 1 as well. A 16-entry stash takes the
entries whose eight candidate ways are all in use. Its valid bits and tags
sit in flip-flops for the parallel search, and a copy of each entry sits in
LUT RAM for the read. A lookup compares the tag of all nine candidates at
once (four ways in each bucket and the stash as one unit). Management
chooses every location.

An entry is 128 data bits in two SECDED words of 64 bits, stored as
``{check1, data[127:64], check0, data[63:0]}``. Its fields (valid, QPN tag,
remote QPN, expected PSN, MSN, P_Key index, host, queue, message state, NAK
sent and NAK code) take 119 bits, and the other nine are reserved and
written as zero. The bit layout is in the interface document. The
tag and valid bit sit in the low word, and the PSN straddles the two words.
The check bits are made by the engine, so management sees only the 128 data
bits.

Owed responses
~~~~~~~~~~~~~~

For every context location and every port the engine keeps two bits of owed
response: none, ACK, NAK or RNR NAK. That is 4,096 x 8 x 2 = 65,536 bits,
four RAMs of 4,096 x 4, read and written in the same slot as the entry. The
stash's owed bits are in LUT RAM.

The owed bits do not say which NAK is owed. The ACK read takes the syndrome
from the entry's NAK code at the time of the read (0 PSN sequence error, 1
invalid request), so a port can send a different NAK from the one its verdict
owed. The code is set only by the first NAK of an episode, so this needs an
accept and a new episode before the builder reads. For example, with 0x100
expected, PSN 0x102 on port 0 owes a sequence NAK. Port 1 then has 0x100
accepted and sends a WRITE Middle as 0x101, which opens a new episode with
the code set to invalid request. If port 0 reads only now, it sends NAK
invalid request with PSN 0x101, the same frame that port 1 sends, so the
host learns nothing that port 1 does not tell it anyway.

The owed state belongs to the location, so it must follow the entry. A move
carries the owed bits of the source to the destination and pushes the
destination to the builder of every port whose bits it carries. A write or
an invalidate clears them on every port and pushes nothing. A masked write
keeps them, so it is refused (status 3) when its mask selects the valid bit
or any tag bit (entry bits [24:0]). A QP then enters and leaves a location
only by a write, an invalidate or a move. Without the
clear, a new QP written over a torn-down one would inherit a stale owed
kind, and a bit still set for that location in a builder would send its host
a response to a request it never made (see the design review table).

Context pipeline
----------------

The engine issues one operation every third core_clk cycle. An operation
is a request update (one per descriptor), an ACK read for a response being
built, or a management edit. Cycles are counted from the one in which the
operation presents its RAM read address (cycle 0). Arbitration and capture
take the two cycles before it, so the handshake with the requester, which we
call the issue, falls in cycle -2. Every stage register loads once a slot and
holds for three cycles, and every path is timed over one cycle.

=====  ================================================================
Cycle  Stage
=====  ================================================================
-4     request bits and the management operation registered at the
       engine's inputs
-3     arbiter picks the winner, grant registered
-2     handshake (``desc_ready``, ``ackrd_ready``, or the grant of a
       management edit), winner's fields captured at the end of the cycle
-1     bucket hashes, or the locations an edit names, registered
0      RAM read address registered at the edge ending the cycle
1      RAM read, data in the RAM output register at the end of the cycle
2      syndromes of both words of every way, namespace entry and access
       row read at the end of the cycle
3      correction of every way and compare of its tag, stash tag search,
       compares against the three results in flight, all registered
4      choice of source (history, way or stash) from registered match
       bits, stash slot found
5      select of the entry, location and tag of the result registered,
       P_Key compare
6      PSN window, opcode and message state, P_Key index, access and
       broadcast bits of the host's group of 16, ``queue_room`` of the
       capsule's queue taken at the end of the cycle
7      admission against the room, namespace right, verdict on the
       ``vd_*`` outputs, update, result into the history at the end of the
       cycle, host table, owed state and CNP word read
8      ECC encode of the entry, transport to the RAM columns, owed state,
       CNP word and the operation's own port registered, stash written
       and owed state of a move's source cleared at the end of the cycle
9      CNP due check and parity check, RAM write at the edge ending the
       cycle, owed state and CNP word written, ``mop_done``
10     ACK read result with ``ackres_cnp``, ``resp_push`` and statistics
       pulses
=====  ================================================================

The select of cycle 5 gathers 128 bits from eight way columns spread over
the die, so it is registered with nothing behind it, and the decision starts
from that register in cycle 6. On an idle engine a request waits at most 5
cycles from its valid to the handshake, and its verdict follows 9 cycles
after the handshake. The engine bench measures these latencies once after
reset and then holds every output to them.

The room of a capsule's queue is taken at the end of cycle 6, a cycle ahead
of the verdict, so that the compare in cycle 7 starts from a register. The
pool shows a verdict's room two cycles after it, which is the cycle before
the next verdict, so every decision still sees the one before it. A unit
freed in cycle 7 is left to the next decision.

The block RAM gives old data to a read at the edge of a write. Take an
operation A, which writes at the edge ending its cycle 9, and an operation B
whose cycle 0 comes ``t`` cycles after A's, where ``t`` is a multiple of 3. B
reads the RAM at the edge ending its cycle 0, which is the edge ending A's
cycle ``t``.

* For ``t`` = 12 A's write edge comes first, so B reads A's new entry.
* For ``t`` = 9 the read and the write share an edge, and B gets the old
  entry. For ``t`` = 6 and 3 the read is earlier still.

So the three operations issued 3, 6 and 9 cycles after A read stale data,
and the history must hold exactly the last three results. With two entries,
a request issued 9 cycles after an accept of its QP reads the old PSN and is
accepted again (the pipeline model finds this trace). A write in cycle 8
would save the third entry, but then the encode and the transport across
the die would share one cycle.

B uses the three results in flight as follows. A's location, tag and exists
flag (whether A writes at all) are registered at the end of A's cycle 5,
which is B's cycle 2. They come from flops only: the location a request
found, or the valid bit and tag that a location operation reads, which cycle
4 takes from the addressed way or stash slot beside the choice. In its cycle
3, B compares them, and the locations and tags of history entries 0 and 1
(the results issued 6 and 9 cycles before B), with its own QPN or location
and registers every match. Cycle 4 chooses the source from these flops
alone. A enters the history at the end of its cycle 7, which is B's cycle 4,
so in B's cycle 5 history entries 0, 1 and 2 hold A and the two before it,
and B takes its entry from there. A's result is kept in both forms (as if
admitted and as if not), and B picks one by A's admission flop, so the room
compare of cycle 7 never feeds select. The history shifts once per slot, and
an idle slot pushes an empty entry, so a result always leaves after three
slots whatever the traffic.

A way is left out of the choice when any result in flight wrote it (its
location, or the source of a move), because its RAM word is stale. The stash
needs no ECC encode, so its flags, tags and entries are written at the end of
cycle 8, and B searches the flags and tags in its cycle 3. That is after the
writes of the results issued 6 and 9 cycles before and before the write of
A, so only a slot that A wrote is left out of the search. B reads the slot it
chose in cycle 5, still before A's write.

Each history entry holds the QPN, the location, the valid bit and the
128-bit entry. A request takes the newest history entry with its QPN over
anything the RAM returned. A management operation or an ACK read addresses a
location, so it takes the newest history entry at that location. Matching
edits by QPN would miss updates in flight. A masked write issued 3 cycles
after an accept of the same QP would read the old PSN from the RAM and write
it back. Because the location is carried, a request that read the old place
of a QP just moved writes to the destination, and one that follows an
invalidate finds no valid entry and writes nothing.

Matching requests by QPN alone relies on one management rule. A write onto a
valid location is refused (status 3), so an entry is replaced by an
invalidate followed by a write. Otherwise a request of the old QP that read
the location just before the write would match in the RAM data and write the
old entry back over the new one. Two edits never meet in the history, because
``mop_valid`` stays high until ``mop_done`` and the next commit needs a round
trip through mgmt_clk, so at most one edit is in the pipeline.

A move writes its destination and invalidates its source in the same slot.
The two locations are always in different halves or one is in the stash, so
the two writes land in different RAMs.

``mop_done`` is registered with the RAM write enables, so it is high in
cycle 9 and management takes it at the edge that writes the entry. The core
reset clears the write enables and ``mop_done`` together, so a reset before
that edge leaves the entry as it was and the edit reported aborted, and a
reset after it leaves both done. The stash and the owed state of a move's
source are written a cycle earlier, but a core reset clears the stash flags
and sweeps the owed RAM, so neither outlives the reset. An edit of the
namespace, access, host or P_Key table has ``mop_done`` itself as its write
enable, so the same holds for every table.

An ACK read reads its location like a management read. It answers kind 5
when the location holds no valid entry or one that cannot be corrected, and
otherwise returns the owed state of its own port and clears it. It writes
the entry back only to correct a single-bit error, and only then enters the
history. Many ACK reads can be in the pipeline at once, unlike edits, but
they change no entry, so they need not see one another. An ACK read of a
location that a move has just left finds the way or slot left out of its
choice and answers kind 5, and the builder's bit for the destination, pushed
by the move, brings the response there.

The owed state is read at the end of cycle 7 and written at the end of
cycle 9. The next operation reads it at the end of A's cycle 10, after the
write, so no operation needs a bypass of the owed state. A move reads the
owed state of its source at the end of its cycle 7 and clears it at the end
of its cycle 8, before any later operation reads it, and writes it to the
destination at the end of cycle 9. Every verdict that owes a response pushes
its location to its port's builder at the end of cycle 9, whatever was owed
before, and so does a request that claims a CNP. A move pushes its
destination at the same edge on every port whose owed state or CNP claim it
carried, and a write, an invalidate or an ACK read pushes nothing.

The CNP word follows the owed state through the same cycles, so it needs no
bypass either. Its due check sits in cycle 9, in front of the write and the
push, because the word arrives only in cycle 8. A check in cycle 6 or 7 would
read the word before the previous operation's write, and two CE-marked
requests of one QP in adjacent slots would both claim. Every due check and
every stamp of section Congestion notification takes ``now`` as the tick
counter's value in the operation's cycle 9.

The other tables are read inside the slot and written at the end of the
edit's cycle 9. The namespace and access tables are read at the end of cycle
2, the P_Key table is compared in cycle 5, the broadcast bits are taken in
cycle 6 and the host table is read at the end of cycle 7. The operations
issued 3 and 6 cycles after an edit read the namespace and access tables
before its write, and the one issued 3 cycles after it compares the P_Key
and takes the broadcast bits before that write. Each of them takes the
edit's data in place of what it read when the index matches, and does so
only while the edit is out, up to its cycle 9. The edit's fields are held
until ``mop_done``, so the engine needs no copy of them. An operation marks
at its issue whether an edit was out, which tells an operation issued after
the edit from one issued before it. So, as for a context edit, an operation
issued before the edit sees the old value and one issued after sees the new
one.

Take a revoke of host 7's right to namespace 1 issued at cycle 0. A capsule
of host 7 for namespace 1 issued 3 cycles later reads the access row at the
end of its cycle 2 (the edit's cycle 5), finds the bit still set in the
RAM, takes the edit's row in its cycle 3 instead and is refused. One issued
3 cycles before the edit is decided on the old bit in its cycle 7, the
edit's cycle 4.

Arbiter
~~~~~~~

Seventeen requesters share the issue slot: eight descriptor inputs, eight
ACK-read inputs (one per response builder, each naming a location) and
management. The arbiter is a round robin over all seventeen, so a requester
waits at most 16 slots (48 cycles, 512 ns) behind the others, plus up to 5
cycles to its first grant, and management never holds traffic for more than
one slot per edit. The engine bench measured 52 cycles from ``mop_valid`` to
issue with all seventeen inputs busy.

The arbiter works from registered request bits, so no input path reaches the
grant logic in the cycle it arrives. A valid seen in the handshake cycle or
the one after may still belong to the transfer just made, so the request
bit of an input is masked in both. The next pick comes in the cycle after
them, so an input is not granted in two slots running and takes at most one
slot in two. That is one operation every 6 cycles, far above what a parser
(one descriptor in at least 63 cycles) or a builder (one ACK read per
response, at least 64 cycles apart) needs. The order of two requests pending
in the same cycle is the arbiter's and is free as far as the interface is
concerned.

A namespace or access edit reports done in its cycle 9. A capsule issued
before the edit was decided on the old bits by the edit's cycle 4, and every
capsule issued after it uses the new bits. So a revoke is in force for
every capsule decided after done, and management needs no wait.

Verdicts
--------

The namespace entry and the access row of a capsule are read in cycle 3 of
its slot. The decision stage then takes the PSN check, the P_Key compare, the
namespace right and the queue admission together, so nothing is written back
for a packet that is refused. The rules are applied in this order to every
descriptor:

1. A descriptor whose status is not good (FCS, iCRC, cut off, malformed) is
   dropped with no change.
2. The QPN must match a valid entry, or the packet is dropped as unknown.
3. The P_Key must equal the P_Key table value at the entry's P_Key index,
   or the packet is dropped. This drop is silent and counted.
4. With ``d = (psn - expected) mod 2^24``, ``d`` from 1 to 2^23 - 1 is out
   of sequence, ``d`` from 2^23 to 2^24 - 1 is a duplicate, and ``d = 0`` is
   a new packet.
5. A new packet with a request opcode other than those below, a WRITE
   opcode out of sequence, or a SEND Only over 320 bytes is an invalid
   request.
6. A new packet whose units do not fit (``desc_no_unit``, or more units than
   the queue's room) has no room.
7. A new capsule that fails the namespace check is accepted refused.
8. Anything else is accepted.

===============  =============  ===============  ===========================
Verdict          PSN and MSN    Units            Response owed
===============  =============  ===============  ===========================
accept           advanced       linked           ACK
accept refused   advanced       linked, kind 1   ACK
duplicate        unchanged      freed            ACK
out of sequence  unchanged      freed            NAK sequence error, once
invalid request  unchanged      freed            NAK invalid request, once
no room          unchanged      freed            RNR NAK, every time
drop             unchanged      freed            none, counted
===============  =============  ===============  ===========================

The PSN rule follows the InfiniBand Architecture Specification, chapter 9
(transport), which splits the 24-bit PSN space in half around the expected
value. "RecoNIC: RoCEv2 RDMA Offload Engine", section 2 (RoCEv2 Protocol
Compliance and Transport Mechanics) describes the same per-QP expected PSN
and ACK/NAK loss recovery but gives no window. For example, with 0x000100
expected, 0x000101 to 0x8000FF are out of sequence, and 0x800100 to
0xFFFFFF and 0x000000 to 0x0000FF are duplicates. At the wrap, with 0xFFFFFF
expected, 0x000000 is one ahead and out of sequence.

Accept
~~~~~~

An accepted packet advances the expected PSN by one (modulo 2^24), advances
the MSN by one at a message end (SEND Only, WRITE Last, WRITE Only), clears
the NAK-sent flag and sets the message state. Its units are linked into the
entry's queue. An ACK is owed for every accepted packet whatever its A bit,
because responses are coalesced per QP.

Every packet of a QP goes to the queue named in its entry, so a capsule and
the WRITE data that follows it stay in order on one link.

Opcodes and message state
~~~~~~~~~~~~~~~~~~~~~~~~~

Only SEND Only (0x04) carries a capsule, of at most 320 bytes (a 64-byte
command and up to 256 bytes of in-capsule data). RDMA WRITE First (0x06),
Middle (0x07), Last (0x08) and Only (0x0A) carry data. In the idle state a
new packet may be SEND Only, WRITE First or WRITE Only. Inside a write it may
be WRITE Middle or WRITE Last. Any other request opcode is an invalid
request. An incoming ACK (0x11) is not a request. The parser counts it as
ignored and issues no descriptor.

Namespace check
~~~~~~~~~~~~~~~

A capsule passes when its NSID is 1 to 1,024, the namespace entry at NSID
minus one is valid, the namespace's link equals bit 5 of the entry's queue,
and bit ``host`` of the namespace's access row is set. Two other values have
their own rules. NSID 0 names no namespace and passes, because admin and
Fabrics commands (Connect, Property Get and Set, Identify) carry it. NSID
0xFFFFFFFF names every namespace, so it passes only when the broadcast bit
(bit 80) of the host's entry in the host table is set. Any other NSID fails,
and so does a SEND Only too short to carry an NSID.

For example, host 3 may use only NSID 5, on link 0, and has no broadcast bit.
Its Connect (NSID 0) and its Read of NSID 5 are queued as kind 0, and a Flush
with NSID 0xFFFFFFFF is queued as kind 1. Note that NSID 0 is not checked at
all, so the controller must itself refuse host commands that reach
namespaces with NSID 0 (Sanitize, Namespace Management).

A capsule that fails is still accepted, so its PSN
advances and the host sees its command complete. It is queued as a refused
capsule (kind 1), and the controller completes it with an error and never
executes it. Dropping it instead would stall the QP, because the host's
retry would be refused again forever.

NAK once and RNR
~~~~~~~~~~~~~~~~

The NAK-sent flag limits an out-of-sequence or invalid-request episode to one
NAK. The first such verdict sets the flag and owes its NAK, later ones in the
same episode free their units and owe nothing, and the next accept clears
the flag. For example, with 0x100 expected, packets 0x102 and 0x103 (0x101
was lost) owe one NAK sequence error carrying PSN 0x100. The host resends
from 0x100 and the first accept ends the episode.

No room is treated differently. A no-room verdict for the expected PSN owes
an RNR NAK every time, because the host resends that PSN after each RNR wait
and, left unanswered, would count transport timeouts until it fails the QP.
The verdict still sets the NAK-sent flag, so the out-of-sequence packets
behind it stay silent. For example, with queue 5 full behind a held link,
PSN 0x200 sent ten times gets ten RNR NAKs, and once the link is back the
next 0x200 is accepted once.

An RNR NAK tells the host to wait the time coded in the RNR timer register
and resend from the refused PSN. Because a refused packet does not advance
the PSN, nothing is lost, and an RNR in the middle of a multi-packet write
resumes at the refused packet with the message state unchanged.

Responses
---------

A verdict that owes a response writes the kind into the owed state of its
location on its port. The latest kind replaces the earlier one, except that
a duplicate never replaces an owed NAK or RNR NAK. The NAK must survive,
because the NAK-sent flag stops a second one in the same episode.

Every such verdict also pushes its location to the response builder of that
port, and so does a request that claims a CNP (section Congestion
notification). The builder keeps an owed bitmap with one bit for each of
the 4,112 locations, and a push sets the location's bit. A bit that is already set
stays set, so a QP that owes on a port holds one bit however many of its
packets arrive. The builder takes a push in every cycle and never refuses or
drops one.

The builder serves the set bits in location order, starting just after the
location it served last. The 4,096 table locations come first, then the 16
stash slots, and the order wraps from the last stash slot to location 0. For
each location it issues an ACK read, which clears the engine's owed state
and returns what the frame needs, with the PSN and MSN at the time of the
read. An ACK carries the expected PSN minus one, so one ACK acknowledges
everything accepted so far. A NAK and an RNR NAK carry the expected PSN. A
read that also finds a CNP claimed for its port sends the CNP ahead of the
response. If nothing is owed (already sent) or the location holds no valid
entry, the builder sends nothing.

The bit is cleared in the cycle its ACK read is accepted. A push to that
location in the same cycle or later sets it again, and the location is
served once more in the next sweep, where the read may find nothing owed. A
push in an earlier cycle is covered by the read. The bitmap is emptied by a
core_clk reset and by nothing else.

Owed bitmap
~~~~~~~~~~~

The bitmap of a port is one block RAM of 129 words of 32 bits. Word ``w``
holds table locations ``32w`` to ``32w + 31``, and word 128 holds the 16
stash slots in its low bits. A summary bit per word is set while the word
holds a set bit. The summary bits sit in LUT RAM in nine rows of 16 words,
and nine flip-flops say which rows have been written since the last core
reset. A row not yet written reads as empty, and so does a word whose
summary bit is clear, whatever the block RAM holds. A core reset therefore
empties the bitmap in one cycle, and the RAMs are never swept.

Every change to a word is a read-modify-write over three cycles: the word is
read, merged with the bit to set and the bit to clear, and written back with
its summary bit. A push (registered at the builder's input) always gets the
slot. The clear of a served bit goes with a push to the same word or takes
the next slot without a push, and the search reads in the slots left over.
The block RAM gives old data when a write to the same word lands on its read
edge, so the two writes still in flight are forwarded into the merge, and a
push and a clear that meet on one word both land.

To find the next location, the builder scans the summary one row a cycle:
the cursor's row from the cursor's word on, then the rows after it, then the
cursor's row again from its first word, and round again until a bit is
found. It reads the first word found and offers its lowest set bit at or
after the cursor. The cursor is the location just after the one served
last, and the scan starts once the clear of that location is written.

A bit that becomes set before the location is offered sends the scan back to
the cursor, so the location offered is the first in order of all locations
pushed five or more cycles before ``ackrd_valid`` rises. Once offered, the
location is held until the engine accepts the read, as the valid and ready
rule demands, and a location pushed later that lies before it waits for the
next sweep. For example, with location 100 found and the builder waiting
for its previous result, a push of location 50 four cycles before the read
goes out leaves 100 offered, and one five cycles before it gets 50 offered
first.

We scan rows in turn, rather than searching all 129 summary bits at once,
because the wide search took about as many LUTs as the rest of the builder,
while a pass of the scan takes at most eleven cycles (117 ns) against the
688 ns that a response takes on the wire.

The search and the clear use the RAM only in slots without a push. The
engine issues one operation every third cycle and pushes a port at most
once per operation, so at least two cycles in three are free. Pushes in every
cycle would pause the service but lose nothing.

Rates and worst wait
~~~~~~~~~~~~~~~~~~~~

A response is 66 bytes with its FCS and takes 86 byte times, so a port sends
at most 1.453 M responses a second. A request with any payload is a frame of
at least 66 bytes and takes as long, so only zero-length requests (64-byte
frames, 84 byte times, 1.488 M a second) can arrive faster than responses
leave. The bitmap cannot overflow under any traffic, because it has a bit for
every location and a push only ever sets one. Requests beyond the response
rate coalesce into bits already set, and each ACK then acknowledges more.

The worst wait of an owed location is one sweep. Once its bit is set, each
other location of the port is served at most once before it, so at most
4,111 reads go first. Without CNPs a read sends at most one response of 86
byte times (688 ns), and the wait is at most 4,112 x 688 ns = 2.83 ms on
each port. A read that also carries a CNP sends 86 + 98 = 184 byte times
(1.472 µs), so with every location owing both frames on one port the wait
grows to 4,112 x 1.472 µs = 6.05 ms. For example, a host that floods one QP
with stale PSNs in minimum frames holds a single bit, gets one ACK a sweep,
and every other QP owing on that port is served in its turn.

A host whose local ACK timeout is shorter than the wait can time out under
this worst load, and its retry, a duplicate, only sets the bit again. With
the largest retry count of 7 a host sends a request eight times before it
fails the QP, so it fails when its timeout is under one eighth of the wait,
756 µs with CNPs and 354 µs without. The timeout is 4.096 µs x 2^n for the
host's exponent n, so hosts with an exponent of 7 (524 µs) or below can
exhaust their retries when every location owes both frames, and hosts with
6 (262 µs) or below when no CNP is owed.

Each request pushes a port at most once, whether it owes a response, claims
a CNP or both, and a port reads at most once per push. A port therefore
never reads more often than its requests arrive, and the engine's figure of
23.81 M operations a second holds, since a CNP rides the ACK read of its
location. The bound counts pushes and not frames, because a read can send
nothing when its bit was pushed again after the owed state was served. The
builder keeps up with the wire. The ACK read for the next response goes out
as soon as the previous result has moved into the frame and the transmit
FIFO holds at most two frames (section Congestion notification). The
transmit delay bench (``make txdelay`` at 9c13e79, a 12-cycle engine model)
finds no gap between frames longer than the 96 ns inter-frame gap while
reads are owed.

A port reset stops at the receive side (section Resets). The builder, its
bitmap, an ACK read in flight, a pending result, the transmit FIFO and the
transmit MAC of the port are not reset, so the frames already in the FIFO
leave as usual and every response and CNP that the port owes still goes
out.

AETH
~~~~

The AETH syndrome byte is 0b000 and a 5-bit credit code for an ACK, 0b001 and
the RNR timer code for an RNR NAK, 0x60 for a NAK sequence error and 0x61
for a NAK invalid request. The MSN follows in the other three bytes.

"RecoNIC: RoCEv2 RDMA Offload Engine", section 4 (Flow and Congestion
Control) describes credits that the requester spends on each send and
regains from the responder's ACKs. The encoding follows the InfiniBand
Architecture Specification, chapter 9 (transport, AETH credit count). We send
the largest code whose count does not exceed the queue's room in units, and
code 0 when the room is zero. The room never exceeds 444, so codes above 17
are never sent.

====  =====  ====  =====  ====  =====
Code  Count  Code  Count  Code  Count
====  =====  ====  =====  ====  =====
0     0      6     8      12    64
1     1      7     12     13    96
2     2      8     16     14    128
3     3      9     24     15    192
4     4      10    32     16    256
5     6      11    48     17    384
====  =====  ====  =====  ====  =====

For example, a room of 100 units gives code 13 (96). Note that a capsule
with in-capsule data takes up to five units, so the credit is an upper
bound, and the host can still meet an RNR NAK.

Command queues
--------------

The pool holds 1,024 units of 64 bytes in 4,096 words of 144 bits, each word
two SECDED words of 64 data bits, in 36 block RAMs of 4,096 x 4. A
next-pointer RAM and per-queue head, tail and count registers form 64 linked
lists and a free list. Queues 0 to 31 drain to link 0 and 32 to 63 to link 1.
A unit counts against its queue and its link from its admission until the
link returns it to the free list after the controller has acknowledged it.

The pool reads and writes 16 bytes a cycle, 1.5 GB/s each way. The parsers
write most often with WRITE Only packets of 1,009 to 1,012 bytes, 65 writes
a frame and 58.6 M a second on eight ports. The links read only the 16-byte
words that a unit's length covers, after its metadata, so they read what the
parsers wrote, at most 58.6 M a second. Each is under the 93.75 M accesses a
second of its RAM port.

Unit prefetch
~~~~~~~~~~~~~

The parsers sit near their ports and the pool near the middle of the die,
so a parser never asks the pool for a unit and waits for the answer in the
same cycle. Instead the pool keeps a prefetch of two units for each parser,
and the parser takes the next unit of its own prefetch from flops. The
prefetch belongs to the pool. It is reset with ``core_clk`` only and keeps
its units through a port reset, so a port reset leaks no unit.

The pool refills one prefetch at a time, round robin over the ports whose
prefetch holds fewer than two units, through a registered grant. After a
core reset it hands out fresh units 0 to 1,023 first, and then units from
the free list. A list pop reads the next-pointer RAM, whose read port the
links' queue pops share, so the list gives at most one unit every third
cycle and none in a cycle in which a queue pop is issued. Each link issues a
pop at most every sixth cycle. In the worst phase of the two links every
list pop then slips by one cycle, and the pool still refills at least one
unit every four cycles (23.4 M a second).

The heaviest demand is eight ports of RDMA WRITE Only with 1 to 4 bytes of
data. Each such 82-byte frame takes a RETH unit and a data unit in 102 byte
times, so eight ports need 19.61 M units a second, one every 4.78 cycles.
The refill keeps up with 19 % to spare. For example, with the fresh units
used up, each port takes two units about every 76 cycles, and the round
robin visits all eight ports in at most 32 cycles.

A unit in a prefetch counts as taken from the free list. It counts against
no queue and no link, because those counts start at the verdict, so no room
rule sees it, and the headroom below covers it.

Event 105 ("pool empty at allocation") counts the cycles in which at least
one parser starts to wait for a unit. A parser starts to wait when it needs
a unit, its prefetch is empty, and it was not already waiting in the
previous cycle. Several parsers that start to wait in one cycle count once,
and a refill of an idle parser's prefetch counts nothing. The count is the
reference model's, which holds the prefetches unit by unit.

Admission and headroom
~~~~~~~~~~~~~~~~~~~~~~

The room of a queue is ``min(limit - count, 444 - link count)``, clipped at
zero, with the limit set per queue by management. Nothing is set aside for
a frame before its verdict. Admission is exact only because of its timing.
The pool shows a verdict in the room two cycles after it, decisions are
three cycles apart, and the engine takes the room of the next verdict's
queue one cycle before that verdict. Every decision therefore sees the one
before it, and two admissions never overfill a queue or a link. With one
more cycle between the verdict's queue field and the pool's count read, a
decision would miss the previous one. For example, link 0 at 427 units
would then take two 17-unit WRITEs from ports 0 and 1 in adjacent slots and
reach 461. The block interfaces page states the timing rule that the RTL
must keep.

An admission never takes a queue above its limit or a link above 444 units.
A limit that management lowers below a queue's count leaves the count above
the new limit until the queue drains, and the queue admits nothing until
then. In every bench the pool checks each cycle that no admission has
broken the rule (``ASSERTION pool_room``).

An ACK or a TRAIN_RESUME can acknowledge hundreds of units at once, but the
queue counts change by one unit a cycle at most. The link therefore returns
the acknowledged units one at a time in sequence order, each through its
queue's count, at best one every five core_clk cycles on each link (the
replay ring read, the request, the pool's grant and the step to the next
unit). The pool grants one release a cycle between both links, never in
the two cycles in which a verdict arrives, and takes turns with the
parsers' metadata writes. A release granted in cycle X shows in the room
from cycle X + 2, so a decision, which takes its room at the end of its
cycle 6, sees exactly the releases granted up to its cycle 4. After an ACK
the room thus rises one unit at a time, and a capsule decided before the
release of a unit it needs gets an RNR NAK although the controller has
acknowledged that unit. The releases keep pace with both links at full
rate: in the full-length case ``line_rate_1024`` of release 1.0 each link
sent 7.57 M units a second and the pool held a steady 136 units. The
reference model follows this rule. An ACK only takes units off its
replay list, and the model frees each unit when it is told of the release,
in the cycle the pool grants it, as it is told of each issue.

Units are drawn as bytes arrive, before the frame's queue is known. The
largest frame takes 17 units (a 1,024-byte WRITE First or Only with its RETH
unit), so we keep 8 x 17 = 136 units of headroom for frames in arrival, and
each link may hold at most (1,024 - 136) / 2 = 444 units.

The prefetch is covered too, with one unit to spare. A port holds at most
19 units outside the queues: its frame awaiting a verdict (up to 17) and
its two prefetched units. This holds as long as the next frame takes
nothing from the prefetch before that verdict, because the pool refills
the prefetch as soon as a unit leaves it. With the release 1.1 parser, the
verdict comes at most 613 ns after the frame's last bit: 165 ns to the
descriptor, up to 35 cycles (373 ns) to its issue with every other input
busy, and 7 cycles (75 ns) to the verdict. The next frame's first payload
word is complete at the pins no earlier than 80 byte times (640 ns) after
that last bit: 12 bytes of gap, 8 of preamble, 54 of headers without a VLAN
tag, and 6 more bytes to the end of the MAC word that completes it. It
still has to pass the MAC, the frame FIFO and the parser stages before it
takes a unit. So the next frame takes nothing before the verdict, with
27 ns to spare at the pins plus that trip. The parser figures are those of
release 1.1 and have not been measured again with the prefetch.

The margin rests on the no-load parser figure. A parser whose closing
writes wait for the pool's write port behind the other seven issues its
descriptor later, and the argument then needs that wait to stay inside the
margin. This has not been checked, and no test covers it.

Now take one link at its cap and the other with room ``r``. The units
outside the queues (free, prefetched or in arrival) number at least
136 + ``r``. If ``r`` is 16 or more, the worst total that eight ports can
hold, 8 x 19 = 152, fits. If ``r`` is under 16, any frame that can be
admitted has at most ``r`` units. The seven other ports hold at most
7 x 19 = 133, and the port of that frame holds the frame and two prefetched
units, so the total is at most 135 + ``r``, one unit under what is there. A
stopped link therefore never makes the other link's admissible frames find
an empty pool. Against release 1.1, whose ports held 18 units each, the
spare has shrunk from nine units to one.

Backend links
-------------

Each direction of a link has eight data lanes at 600 Mb/s and a forwarded
clock. The lanes are geared 4:1 by IDDRX2F and ODDRX2F, so one 32-bit word
crosses per 150 MHz word clock cycle, 4.8 Gb/s or 600 MB/s. Only the
gearboxes, word alignment, idle insertion and a dual-clock FIFO run on the
link clocks. Framing, CRC, sequence numbers and replay run in core_clk at 64
bits a cycle.

Our outbound clock leaves edge-aligned and the controller centres it. The
inbound clock can't be shifted on our side, because nextpnr 0.11.1 does not
support the DLLDELD that would delay it, so the controller sends it
centre-aligned. Each receive lane goes through a DELAYF with
``DEL_MODE="ECLK_CENTERED"``, which matches the edge clock insertion, and no
DDRDLLA is used. Management can move each lane's delay from that preset in
steps of one tap (section Receive delays). The eye budget is in the pin and
bank plan, and its figures are assumed until each lane's eye is measured on
a board with the lane test.

Unit frame
~~~~~~~~~~

The architecture plan sized a unit frame at 72 bytes (a 4-byte header, 64
bytes of payload and a 4-byte CRC). Its 32-bit header was full with the start
byte (8 bits), the sequence number (12), the queue (6), the kind (3) and the
first, last and message-end flags (3). That left no room for the QPN that the
controller needs to tie a command to its host connection, nor for the length
of a short last unit. RDMA WRITE also lost its RETH. We therefore use an
8-byte header with the QPN and length in its second word, and a WRITE First or
Only sends its RETH alone in its first unit. A full unit frame is 76 bytes, or
19 words, 126.7 ns.

A unit shorter than 64 bytes goes out as a short frame with only the payload
words its length needs, ceil(length / 4) of them. A frame is therefore
2 + ceil(length / 4) + 1 words long, from 4 to 19, and its CRC covers the
header and the payload words actually sent. Bytes past the length in the
last word are zero. A RETH unit takes 7 words and a unit of 1 to 4 bytes
takes 4. Without short frames a tiny RDMA WRITE, which needs a RETH unit and
a data unit, would cost two full frames, and eight ports of them would
overrun both links.

Word 1 bit 7 is the poison mark. The link sets it on every frame of a unit
whose pool read found an uncorrectable 72-bit word, on the first send and on
every resend, and the CRC covers the word with the mark. The controller
completes the command that a poisoned unit belongs to with an error and
never executes it or writes its data. The link frames a unit only once its
read's ECC result is known, so the mark is never late. Event 122+l counts
the poisoned unit frames that link l sends, resends included.

Budgets
~~~~~~~

One link carries 150 M words a second, 7.89 M full unit frames, and the two
links carry 300 M words. Because frames differ in length, the need is
counted in link words. Each row below fills all eight ports at line rate with
one kind of frame. Frame sizes include the FCS, and the payload is padded to
whole words on the wire as it is on the link.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - Traffic on eight ports at line rate
     - Unit frames/s
     - Link words/s
     - Capacity
     - Load
   * - SEND Only of 1 to 4 bytes (66-byte frames, one 4-word unit)
     - 11.63 M
     - 46.5 M
     - one link
     - 31.0 %
   * - 64-byte capsules (126-byte frames, one 19-word unit)
     - 6.85 M
     - 130.1 M
     - one link
     - 86.8 %
   * - 320-byte capsules (382-byte frames, five 19-word units)
     - 12.44 M
     - 236.3 M
     - both links
     - 78.8 %
   * - WRITE Only of 1 to 4 bytes (82-byte frames, 7 + 4 words)
     - 19.61 M
     - 107.8 M
     - both links
     - 35.9 %
   * - WRITE Only of 65 bytes (146-byte frames, 7 + 19 + 4 words)
     - 18.07 M
     - 180.7 M
     - both links
     - 60.2 %
   * - WRITE Only of 961 to 964 bytes (1,042-byte frames,
       7 + 15 x 19 + 4 words)
     - 16.01 M
     - 278.7 M
     - both links
     - 92.9 %
   * - WRITE Only of 1,024 bytes (1,102-byte frames, 7 + 16 x 19 words)
     - 15.15 M
     - 277.2 M
     - both links
     - 92.4 %
   * - 4 KB writes (First, two Middle, Last, 65 units, 1,223 words)
     - 14.64 M
     - 275.5 M
     - both links
     - 91.8 %

For example, a 1,024-byte WRITE Only arrives 111.4 k times a second on one
port (1,122 byte times each), so eight ports send 891.3 k x 311 = 277.2 M
words a second. The worst traffic is WRITE Only of 961 to 964 bytes. It takes
17 units like the 1,024-byte case, but its last unit is a 4-word short frame
while its Ethernet frame is 60 bytes shorter. Capsules of up to 64 bytes fit
one link. Larger capsules (65 bytes already need 102 % of one link) and
full-rate WRITE data need their queues spread evenly over both links, and
the 7 % left in the worst case is what resends can use. Sustained link
errors at full rate will fill the queues, and the hosts then get RNR NAKs.

Short frames raise the unit rate. The most that one link must send is
11.63 M units a second (1 to 4-byte capsules on one link), so each link must
fetch and frame a new unit at least every 8.06 core_clk cycles. WRITE Only of
1 to 4 bytes spread over both links needs one every 9.56 cycles on each.

Unit rate
~~~~~~~~~

A unit leaves its queue through five stages, and each stage can take the
next unit after the cycles below. The pop is the slowest, so one link sends
at most one short unit every 6 core_clk cycles (15.6 M a second).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage, for a unit of up to 16 bytes
     - Cycles a unit
   * - Pop from a queue, in six steps from the selection to the
       next-pointer read
     - 6
   * - Replay ring read and staging of the fetch
     - 4, or 5 behind a release read
   * - Pool fetch, one 16-byte word, shared by both links
     - 2
   * - Framer, a 4-word frame at two words a cycle
     - 2
   * - Word clock side, 4 words at 150 MHz
     - 2.5

The pop sequencer selects the next queue while the last pop is still
taking its new head from the next-pointer RAM. The next pop reads the head
table four cycles after the issue, one cycle after that head is written,
so it may pop the same queue again. If a verdict into an empty queue has
taken the head table's write port, the pop waits a cycle in its look-up.

The pool reads a unit's metadata first and then only the 16-byte words that
its length covers, so a unit of 1 to 4 bytes and a RETH unit each take one
read. The links then read exactly the words that the parsers wrote, at most
58.6 M a second (WRITE Only of 1,009 to 1,012 bytes), or 62.5 % of the read
port's 93.75 M accesses. The last word is found from the metadata in a
cycle of its own, so the pool takes a new unit every second cycle at most,
and units of two words or more follow each other on the read port without a
gap. A fetch takes 7 cycles from its grant to the first word at the link,
because the metadata read and the compare come first and the SECDED
correction takes two cycles behind the RAM's output register, and a full
unit's last word follows 3 cycles later. Each link therefore keeps up to
three fetches in flight ahead of the frame it is sending, in four unit
slots.

The framer writes two words a cycle into the transmit FIFO, which the word
clock side empties at 75 M entries a second against the 93.75 M that the
core can fill. A frame must never run dry inside, because the word side
would send an idle word there and break the frame. The framer therefore
holds a frame's lone CRC word back, to pair it with the next header, only
after eight FIFO writes in a row, which leave the reader at least 21.3 ns
behind against the 17.3 ns that the hold and the pointer synchronizer can
cost. After a shorter run it sends the CRC with an idle word beside it.

The request for pops is a level, and the sequencer can start one more pop
before it sees the request fall. One unit can therefore be popped past the
credit limit. It waits in the replay ring and is sent only once credit
covers it.

The backend unit bench holds a link's queues full of such units, releases
the link and measures the time between the first and last delivery at the
controller model. At 5199887 link 0 sent a 1 to 4-byte capsule every 6.00
cycles, both from 32 queues (240 units) and from one queue (120 units), and
WRITE Only of 1 to 4 bytes on both links at once went out every 5.98 cycles
on each (100 units a link). The link core of
01033d6 fetched one unit at a time, read all four words of it and waited
for the last one before it asked for the next, and the same bench measured
11.00 and 10.98 cycles there.

Sequence, acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit frame sent carries a 12-bit sequence number. A unit moves from its
queue to the link's replay list when it is first sent, and back to the free
list only when the controller's cumulative ACK, or the TRAIN_RESUME of a
retraining, passes its sequence number. CREDIT carries a cumulative limit,
and a unit, new or resent, may be sent only while its sequence number is
below it. Because both are cumulative, a lost control word costs only time,
as long as another one follows. The controller therefore repeats its current
ACK and CREDIT at least every 256 words while the link is up, busy or idle,
which takes under 1 % of the inbound direction. Without the repeat, a CREDIT
lost at the end of a burst leaves the link with nothing outstanding, no
replay timer running and no credit, and it stalls for good.

Sequence numbers compare modulo 4,096 with a window of 2,048. The credit
limit can lead our oldest unacknowledged number by the replay list plus the
controller's buffer. The list never holds more than 444 units, so the
controller's buffer must stay under 1,604 units for the sum to stay below
2,048 and every comparison to be exact.

A NAK from the controller names its next expected number. We rewind the
transmitter to it and resend the replay list from there, and free nothing.
The controller may still hold the units below the NAK value in buffers that
its firmware update clears, so only an ACK, which it ties to its kept number,
frees them. If sent units stay unacknowledged for 4,096 core_clk cycles
(43.7 µs) with no ACK that moves and no NAK, we resend from the oldest
unacknowledged unit.
The timeout is far longer than a working controller takes to acknowledge. A
resend that turns out to be unneeded is dropped by the controller as an old
sequence number and answered with an ACK, so an early timeout costs only
bandwidth. The controller drops a unit frame with a bad CRC or a sequence
number other than the one it expects, and NAKs once per gap.

Units of different queues may interleave on a link. The scheduler is a round
robin over the link's queues that have units and credit, and the units of one
queue are sent in order.

Link loss and retraining
~~~~~~~~~~~~~~~~~~~~~~~~

A controller reboots alone during a firmware update, and its forwarded clock
stops. A clock-activity monitor in core_clk watches a toggle that the link's
receive word clock flips every four cycles (26.7 ns). When the toggle has
not changed for 64 core_clk cycles (683 ns), the link is declared lost. With
the synchronizer, the edge detect and two register stages this happens at
most 69 core_clk cycles (736 ns) after the last toggle, so within 0.74 µs of
the last clock edge, against the customer's 10 µs. The backend unit bench
measured 721 ns.

When a link is lost we stop its scheduler at once, hold its receive domain
in reset and send training words. Admission to its queues goes on until they
reach their room, and then the hosts get RNR NAKs. The other link and all
eight ports carry on.

Both sides fall back to training on the other's training words. Whenever our
link side enters training (clock loss, a link soft reset or a core reset) it
sends training words, and a controller that receives a run of them drops to
training and sends training words too, until it has answered a TRAIN_BASE.
Without this, after a link soft reset or a core reset alone, the controller's
clock never stops and it keeps sending idles and control words, on which our
lanes can't realign, so the link never comes back. In the other direction, a link
that is up and receives training words for 64 core_clk cycles is declared
lost, which covers a controller that restarted with its clock running.

A third rule covers a link that runs but can no longer be heard. While the
controller is up it repeats its ACK and CREDIT at least every 256 words, so
when no control word with a good CRC arrives for 640 core_clk cycles
(6.83 µs, 1,024 word times) while the link is up, the link is declared
lost. This counts event 112+8l like the other causes and also event
124+l. For example, a lane that slips by one bit while the link is up cuts
every inbound word wrongly, and every ACK and CREDIT then fails its CRC.
Without the rule the clock would keep running and no training words would
arrive, so the link would stay up and deaf and its queues would fill. For
this loss the receive domain is reset too (``rx_enable`` low for at least
16 core_clk cycles), so every lane aligns again and every receive delay
cell reloads its preset.

Retraining follows the link word formats of the interface document:

1. When the receive clock has run for 256 core_clk cycles (2.73 µs), the
   receive domain is released and each lane aligns on the training words.
2. Once our lanes are aligned we send TRAIN_BASE with our oldest
   unacknowledged sequence number, and repeat it every 256 words (1.71 µs)
   until the link is up.
3. The controller answers every TRAIN_BASE with TRAIN_RESUME, carrying its
   next expected number kept in logic that its firmware update does not
   reset, and then CREDIT.
4. At TRAIN_RESUME we free every replay unit below its value. At the CREDIT
   that follows, the link is up (``link_up`` and event 113+8l), and we resend
   the rest from that value and send new units as credit allows.

The TRAIN_BASE repeat must be longer than a training round trip, so that an
answer normally arrives before the next TRAIN_BASE leaves. Our share of the
round trip is under 0.4 µs (a TRAIN_BASE waits behind at most 32 words in
the transmit FIFO, 213 ns, and the answer crosses our receive path in about
0.1 µs), so the controller must answer within 1.3 µs. A repeated TRAIN_BASE
that still arrives after the answer is answered again and does no harm,
because we ignore a second TRAIN_RESUME and take the second CREDIT as an
ordinary one.

The controller updates its kept number only when a unit is past the logic
its update resets, and it ACKs a unit only then. Take units 980 to 999
unacknowledged. The controller has taken 980 to 989 past its kept logic, and
its ACK of 990 is lost as its clock stops. After the reboot we send
TRAIN_BASE(980), the controller answers TRAIN_RESUME(990) and CREDIT(990 +
its buffer), and we free 980 to 989 and resend 990 to 999. If the controller
took its base from TRAIN_BASE instead, 980 to 989 would be delivered twice.

A TRAIN_RESUME value must lie between our oldest unacknowledged number and
our next new number. A value outside that range is a protocol error. It is
counted with the control word errors (event 109+8l), our base stays as it
was, and training goes on until a valid TRAIN_RESUME arrives. With an empty
replay list (after a core reset) any value is valid and becomes our next
sequence number, because the controller's kept number then is the only valid
base.

Until TRAIN_RESUME arrives every other control word is ignored, so a CREDIT
whose TRAIN_RESUME was lost is dropped and the TRAIN_BASE repeat recovers.
After TRAIN_RESUME, an ACK older than its value has no effect.

Lane test
~~~~~~~~~

The link budgets of the pin and bank plan rest on assumed figures, and a
board can only be trusted once each lane's errors have been counted. The
lane test does that for one link at a time while the other link and the
eight ports carry on. Both sides send PRBS-31 on every data lane and check
what they receive, and the FPGA counts the errors of each receive lane. The
generator, the checker and the controller's side of each step are defined
in the interface document.

Management starts a test by setting TEST in the link's LANE_CONTROL
register, and ends it by clearing TEST. The link starts a test only when it
sees TEST set, the link up, and TEST cleared since the last test (after a
core reset too). A test then runs as follows:

1. The link stops its queues, ends the frame in progress and keeps its
   replay list and base, exactly as for a lost link. ``link_up`` falls and
   STATUS shows it, but the link is not counted as declared lost.
   Admission to its queues goes on until their room is used, and the hosts
   then get RNR NAKs. The receive domain keeps running.
2. The FPGA sends LANE_TEST and repeats it every 256 words, with idle words
   between (state "waiting"). From the first LANE_TEST the receive side
   takes no control word and no training word, and its eight checkers
   start looking for PRBS-31.
3. A controller that receives LANE_TEST switches its data lanes to
   PRBS-31. Once all eight checkers have locked, the FPGA switches its own
   lanes to PRBS-31 and stops sending LANE_TEST (state "counting"). From
   the moment all eight lanes lock it counts the bit errors of each lane
   and the words checked, and the controller checks the FPGA's lanes.
4. Management clears TEST. The FPGA sends training words, which the
   controller takes as the end of the test, and the link trains as after a
   loss. TRAIN_RESUME frees the units that the controller delivered before
   the test, and the rest are resent from its value.

The FPGA switches its own lanes only after its checkers have locked, so a
LANE_TEST lost to a bit error (on exactly the marginal links the test is
for) costs only the 1.71 µs to the next one. If the checkers have not
locked within 2,560 core_clk cycles (27.3 µs, 4,096 word times, 16
LANE_TEST words) of the first LANE_TEST, the FPGA abandons the test (state
"abandoned"), sends training words and the link retrains as after a loss.
The state stays "abandoned" until management clears TEST, and a new test
needs TEST set again. A checker never locks on idle words (interface
document, section Lane test), so a controller that never heard LANE_TEST
can't pass for one in test.

No unit is lost or duplicated. The controller delivers no unit while in
test, and the frames before the test are settled by TRAIN_RESUME as after
any loss. The receive side also keeps its control-word and training paths
shut from the first LANE_TEST until its lanes have aligned again on
training words after the test, so no PRBS word is ever taken for a control
word. Without that gate, PRBS words would pass as valid control words about
2,300 times a second, and an in-window TRAIN_RESUME among them would free
units that the controller never delivered.

A clock loss, a link soft reset or a core reset during a test abandons it,
and the link trains as after a loss. After a core reset the state is "off"
instead, and a TEST left set starts nothing until it has been cleared. A
clock loss during a test is not counted as declared lost, because the link
was not up.

=========  ==========================================================
State      Meaning
=========  ==========================================================
off        no test, the link trains and carries units as usual
waiting    LANE_TEST repeated, the checkers not yet locked
counting   both sides send PRBS-31, errors and words counted
abandoned  no lock within the timeout, or a loss or link reset during
           the test, held until TEST is cleared
=========  ==========================================================

The FPGA keeps a 16-bit saturating error count for each receive lane and a
32-bit saturating count of the words checked on the link. Both are cleared
only at a test start. A receive-domain reset stops a scan and unlocks the
checkers, but the counts, SCAN_DONE and the map keep their values, so a
test cut short by a loss can still be read. Management reads the counts
through snapshots (management registers document).

Receive delays
~~~~~~~~~~~~~~

Each receive data lane passes a DELAYF cell whose preset
(``ECLK_CENTERED``) gives 11 taps, as the DELAYG of release 1.1 did, so an
untouched link behaves exactly as before. The cell has 128 taps (0 to 127).
nextpnr has no model of the tap size, so we take it as 2.7 ns / 59 =
45.8 ps (assumed), the figure behind the simulation model of DELAYG. Taps
0 to 127 then span 5.81 ns, or 3.5 bit times, the preset is 0.50 ns and one
bit time is 36 taps.

LANE_DELAY(l,k) holds a signed tap offset from the preset, and the target
tap is 11 plus the offset, clamped to 0 to 127. A stepper in the receive
word clock domain moves the cell one tap at a time toward the target, at
most one tap every 4 word clock cycles. It moves only while the link is not
up and the receive domain is out of reset, and the lanes are not declared
aligned while it moves. A value written while the link is up waits for the
next training, because a move by a whole bit under traffic would make the
lane's alignment cut every word wrongly. In a lane test a written offset
applies at once, so firmware can watch a lane's error count at a new
delay. A move across all 127 taps takes 508 word clock cycles (3.4 µs).

Every receive-domain reset reloads the preset into every cell and restarts
the stepper from it, so the cell and the stepper always agree, even after a
reset in the middle of a scan. The offsets are configuration values and
keep their values through link loss, retraining and every reset but
configuration of the FPGA.

Eye scan
~~~~~~~~

An eye scan runs inside a lane test that is counting. Writing SCAN in
LANE_CONTROL starts it on all eight receive lanes of the link at once. For
each tap ``t`` from 0 to 127 the scan moves every lane's cell to tap
``t``, waits 8 words, restarts every checker's lock, allows up to 64 words
for it, and then counts for SCAN_DWELL words. Bit ``t`` of lane ``k``'s map
is set when any error was counted or the lane did not lock. The scan then
returns every lane to its register's target. While the scan runs the
per-lane error counts and the word count keep the values from before the
scan, and they count on after it.

A tap takes one step of 4 words, the 8-word wait, 24 to 64 words to lock
(a checker needs 31 + 64 bits, 24 words) and the dwell. At the default
dwell of 1,024 words that is 1,060 to 1,100 words, 7.07 to 7.33 µs, so the
128 taps take 0.90 to 0.94 ms. Moving from the lane's target to tap 0 and
back adds up to 2 x 508 words (6.8 µs). The longest dwell, 65,535 words,
makes a scan of about 56 ms. A clear bit means no error in 4 x dwell bits
at that tap (4,096 bits at the default).

The 5.81 ns range covers more than one bit time, so a lane's map shows more
than one eye. Firmware writes each lane's offset as the centre of the eye
nearest the preset tap, and the new delays apply at the next training. A
centre in another eye moves that lane by a whole bit against the others.
The lane alignment sees the same training word in every word and cannot
tell such a lane from one a word late, so the link could train and then
fail every control word, and the loss rule for want of control words would
retrain it again and again.

Latency with no load
--------------------

The customer's limit is 1.5 µs from the last bit of a capsule's frame at the
RGMII pins to the last byte of the capsule at a backend link. The plan
estimated the steps as follows.

======================================  ========
Step                                    Estimate
======================================  ========
last bit at the pins to FCS result      32 ns
frame FIFO status to core_clk           32 ns
parser end and iCRC result              21 ns
arbiter, context operation, decision    107 ns
linking, scheduler, pool read           64 ns
FIFO crossing and framing               40 ns
one unit frame (19 words at 150 MHz)    127 ns
gearbox and output buffer               20 ns
total, 64-byte capsule                  443 ns
======================================  ========

Every unit of a frame waits for the frame's verdict and then leaves back to
back, so each further unit adds 126.7 ns, and the longest accepted capsule
(256 bytes of in-capsule data, five units) was estimated at 443 + 4 x 126.7
= 950 ns.

The top-level bench (``latency.case``) measures from the last RXC edge of
the frame to the end of the last payload word at the link pins, with no
other traffic. The CRC word follows 6.7 ns later.

==============================  ========  ==========  ==========  ==========  ========
Capsule                         Estimate  6cf7130     71e6dd8     577993b     Limit
==============================  ========  ==========  ==========  ==========  ========
64 bytes, port 0, one unit      443 ns    627.1 ns    647.1 ns    729.8 ns    1,500 ns
320 bytes, port 5, five units   950 ns    1,140.4 ns  1,160.4 ns  1,244.4 ns  1,500 ns
==============================  ========  ==========  ==========  ==========  ========

At 577993b the engine issues every third cycle and takes 9 cycles from the
handshake to the verdict instead of 7, the frame FIFO's empty flag is
registered, and the link fetches through a registered grant, which together
add 83 to 84 ns. The same case gives the same two figures at 116d23e, the
release with congestion notification, so the 320-byte capsule keeps 256 ns
(17 %) of the limit.

The figures of 6cf7130 were taken on the tree of that time, before the
engine and backend RTL were committed. At 71e6dd8, which holds all of the
RTL, the same case gives 20 ns more for both. The receive path changed in
between (baae383), and we have not split the 20 ns further.

At 6cf7130 the measurement is 184 ns over the estimate, and most of it sits
in two places.

* The parser takes about 165 ns from the last RXC edge to its descriptor
  (measured with 6cf7130), against 85 ns for the first three rows. The
  estimate let the descriptor go 21 ns after the MAC's status word reached
  core_clk. In the RTL the status word first passes the parser's stages and
  its word queue, the parser then closes the frame's last unit with a pool
  write and a metadata write, each through a registered grant, and it
  judges the frame in two register steps before the descriptor leaves.
* The backend unit bench measures 361 ns from the verdict to the controller
  model's delivery of a one-unit frame (after its CRC word, 71e6dd8),
  against 251 ns for the last four rows. The bench does not split the
  110 ns between linking, the four-word pool fetch, framing, the FIFO
  crossing and the gearboxes, and part of it is the controller model's own
  deserializer.

The engine itself matches its estimate: 1 to 3 cycles to the grant and 7
cycles from issue to verdict, 85 to 107 ns. The link log of the 320-byte
case shows its five unit frames leaving back to back, one every 126.7 ns, as
estimated. The remaining 6.5 ns between the two totals is under one
core_clk cycle, which the phase of each port's receive clock against
core_clk can account for.

With the figures of 71e6dd8 the 320-byte capsule is 340 ns inside the limit.
Each further unit would add 126.7 ns, so the limit allows seven units (1,407
ns) where the estimate allowed nine. In-capsule data therefore stops at 256
bytes as planned, and larger data arrives as RDMA WRITE. A 1,024-byte
capsule (17 units) would take about 2.67 µs.

ECC
---

Context entries carry SECDED per 72-bit word. A single-bit error in the
entry that an operation selects is corrected, counted (event 98) and written
back in the same operation, whatever the verdict. This holds for requests,
ACK reads and management operations alike. A descriptor with a bad status
still takes its slot and looks its QP up, so it repairs a single-bit error
in the same way and counts and flags an uncorrectable candidate as every
lookup does, but changes nothing else.

An uncorrectable low word hides the valid bit and the tag, so that candidate
never matches. When it holds the QP's own entry, a request is dropped as an
unknown QP (event 96) and an ACK read answers QP gone. A selected entry whose
high word is uncorrectable drops the request as an ECC drop, and an ACK read
of it also answers QP gone. Neither case writes the entry, which stays as it
is until management rewrites or invalidates it.

Every uncorrectable candidate that a lookup sees counts, selected or not. An
operation counts event 99 once and raises the ECC flag once, however many
damaged candidates it meets. The flag names the selected entry when that is
the damaged one, and otherwise the first damaged way in the order half 0
ways 0 to 3, half 1 ways 0 to 3. The stash is held in registers without ECC.
For example, with the low word of way 1 of QP A's half 0 bucket damaged, QP
A's requests and ACK reads are decided as usual, and each one counts event
99 and flags that way until it is repaired. Any other QP that hashes to the
bucket does the same.

Management operations read their location first and count what they find
there. A read, masked write or move of an uncorrectable entry returns status
2 and writes nothing. Invalidate returns status 1 after correcting a
single-bit error and status 2 for an uncorrectable entry, and in both cases
writes the entry invalid with fresh check bits. A write is refused only
onto a valid entry that decodes. It goes onto an uncorrectable entry with
status 0 and replaces all 128 bits, but still counts and flags the damage it
overwrote. Write and invalidate are the two ways to repair a damaged entry.

Pool units carry SECDED per 64-bit word. A single-bit error on the link's
read is corrected and counted (event 103). A double-bit error is counted
(event 104) and reported in POOL_ECC_FLAG, and the unit is sent with its
data as read, its kind unchanged and the poison mark set (section Unit
frame). By then the host has had its ACK and the PSN has moved, so dropping
the unit would lose the command without any repair. With the mark, the
controller completes the command with an error instead of executing a
damaged capsule or writing damaged data, and the host learns of it through
its completion.

Block RAMs come up zero after configuration. An all-zero word is a valid
codeword, so every table starts empty (valid clear) with good ECC, and every
CNP word starts not pending with good parity.

Error injection
---------------

Firmware needs to see its ECC and link error handling work in the field,
without a fault landing on a host's traffic by chance. Management therefore
arms a one-shot fault against a target that it names, and the fault is
applied to the RAM word or the frame only. The data that the pipeline
carries on through its history or bypass stays clean, so only a later read
of that word finds the fault.

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 22 22

   * - Target
     - Armed with
     - Applied at
     - Bits inverted
     - Seen at the next read
   * - 0, context entry
     - a table location, 0 to 4,095
     - the next write of that location's RAM word by any writer (a
       lookup's write-back, a management write, masked write or
       invalidate, either write of a move)
     - data bit 0 of the entry's low 72-bit word, and bit 1 with DOUBLE
       (the valid bit and QPN bit 0)
     - one bit corrected (status 1, or event 98 when the entry is
       selected), two bits uncorrectable (ECC_FLAG, event 99, status 2)
   * - 1, pool word
     - a QPN
     - the next 16-byte pool word written for a frame of that QPN, on any
       port
     - data bit 0 of the 72-bit word that holds bytes 0 to 7, and bit 1
       with DOUBLE (bits 0 and 1 of byte 7)
     - one bit corrected at the link's read (event 103), two bits
       counted (event 104) in POOL_ECC_FLAG and the unit sent poisoned
   * - 2, CNP word
     - a table location, 0 to 4,095
     - the next write of that location's CNP word
     - bit 0 of the stored word
     - parity repair and event 144, the QP loses at most one CNP
   * - 3, link CRC
     - a link
     - the next unit frame sent on the link, first send or resend
     - bit 0 of the CRC word
     - the controller's NAK (event 110+8l) and the resend (event 107+8l)

The stash is held in registers without ECC, so a context fault on a stash
slot would silently damage a live entry, and the arm is refused. So is any
location above the stash, and DOUBLE on the CNP word or the link CRC. A
refused arm sets REFUSED and changes nothing else. A new arm replaces a
fault that is armed and not yet applied, and an arm after a fault was
applied starts anew. Writing ARM as 0 disarms a fault that has not been
applied.

When the fault is applied, the injection register shows it (STATE applied)
and latches its location, the pool unit and word, or the link sequence
number. For the context and CNP targets the location is watched from then
on. A read of the RAM word by the engine (a lookup whose bucket holds the
location, or a management operation) ends the watch. A write of the
location before any such read replaces the damaged word, and STATE then
reads overwritten. For example, a request of a live QP that was issued
within three slots of the damaging write takes its entry from the history
and writes the clean entry back over the fault. A pool fault needs no
watch, because a unit is written once before the link reads it. A frame
that is not accepted frees its units unread, though, and its fault then
vanishes with STATE still applied.

A core reset disarms an armed fault (STATE idle) and leaves the state of an
applied one. An arm written while the core is in reset is refused, like a
commit.

A pool fault reaches a controller as a poisoned command that completes with
an error, so it should be armed on a QP whose commands go to a scratch
namespace. A context fault with DOUBLE on a live QP's location drops that
QP's requests as unknown until management rewrites the entry, so it belongs
on a quiet location. For example, management writes a scratch entry at
location 0x0ABC, arms target 0 with DOUBLE on it and writes the entry again
with a masked write. STATE reads applied and INJECT_LOCATION 0x0ABC. A
management read of the location then returns status 2, and ECC_FLAG names
0x0ABC.

Resets
------

Every clock domain has its own reset, asserted asynchronously and released
synchronously. Both sides of every crossing FIFO are reset together, each
through its own synchronizer, and neither side moves until the far side's
reset-done has crossed back. A side whose far domain is in reset accepts no
transfer. The commit toggle of the management handshake is loaded on each
side from the far side's synchronized toggle at reset release, so a release
never makes an edge, and the register bus answers busy to a commit while the
core is in reset. A crossing's ready rises one far-side edge and two
near-side edges after the later of the two releases, so an access in the
first cycle after a reset ends waits for it and is never lost.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Domain reset alone
     - Outcome
   * - rx_clk[n] (port soft reset)
     - The MAC of port n and both sides of its frame FIFO are reset. A frame
       in progress reaches the parser as cut off, its descriptor carries
       status 3 and its units are freed. Neither the parser nor its
       prefetch, which belongs to the pool, is reset, so the prefetched
       units are kept. After release the MAC takes the first frame that
       starts after RX_CTL has been low, and this includes a frame whose
       preamble starts in the first RXC cycle after the release. The MAC
       hunts for the preamble while its FIFO side is still coming out of
       reset and holds the frame's first word until the FIFO is ready. The
       ready must come before the second word is complete, and it does in
       the MAC unit bench and the top-level resets case. If it came later,
       the frame would be cut off and counted (12p+5). The builder of port
       n with its bitmap, its ACK read and its pending result, the
       transmit FIFO and the transmit MAC are not reset, so no owed
       response or CNP is lost. Other ports see nothing.
   * - tx_clk
     - All eight transmit FIFOs are reset with their core sides. Responses
       in them are lost and a frame on the wire is cut short, so the host's
       MAC discards it. The builders wait. Their owed state was already
       cleared by the ACK reads, so the host's retransmission (a duplicate)
       gets a fresh ACK. A lost CNP was stamped by its read, so its QP is
       due again one interval and guard later. Receive goes on.
   * - core_clk
     - Queues, replay lists, owed responses, statistics and the stash are
       cleared and the pool's free list is rebuilt. The engine clears its
       owed RAM and the stash bodies and rewrites every CNP word as not
       pending in a sweep of 4,096 cycles (44 µs) after the release, and
       issues nothing until the sweep ends. The builders' bitmaps are
       emptied at once, and the tick counter restarts at 0. Every crossing FIFO
       is reset on both sides, so frames in arrival are cut off and both links
       retrain with an empty replay list. Block RAM tables and the P_Key table
       keep their contents, but every connection has lost its queued commands,
       so management rewrites or invalidates the context table before traffic
       resumes. The register bus answers busy throughout. A lane test
       stops (state off) and an armed injection fault is disarmed.
   * - mgmt_clk
     - An SPI frame in progress is abandoned and no commit is made. A frame
       whose chip select fell before the release is ignored until
       ``spi_cs_n`` rises.
       Configuration held in core_clk (port addresses, queue limits, RNR
       timer, tables) is kept and traffic runs on, and so are the lane
       test settings (LANE_CONTROL, SCAN_DWELL, LANE_DELAY). The soft-reset
       and reset outputs take the reset values of the register map.
   * - link l transmit
     - Both sides of the link's transmit FIFO are reset and the link is
       treated as lost. The gearboxes are held, so the lanes and the
       forwarded clock stop, and a frame on the lanes is cut short and the
       controller drops it. Queues and the replay list, in core_clk, are
       kept, and the link retrains as above with no unit lost or
       duplicated. The FIFO's read side is not ready in the first word
       clock cycle after the release, so the gearbox takes a training word
       at the first edge after it, which leaves on the next word period,
       bit 0 first, with the first edges of the forwarded clock. The word
       side sends training words until it reads its first FIFO entry, and
       the link core drops the rest of a cut frame, so nothing but
       training words goes out until TRAIN_BASE.
   * - link l receive
     - Held while the forwarded clock is lost, by a link soft reset, and
       for at least 16 core_clk cycles after a loss for want of control
       words. The link is treated as lost and retrains. Control words in
       flight are lost, which costs nothing because they are cumulative.
       Every receive delay cell reloads its preset, the stepper starts
       from it, the PRBS checkers lose their lock and a scan stops. The
       lane counts, SCAN_DONE and the map are kept. The input
       gearboxes sample the lanes in reset too, so the word they give at the
       first edge after the release is the controller's last four bits on
       each lane, and word alignment starts from it.

Note that a port reset reaches the parser only through the FIFO, whose
ready falls in mid-frame. If the parser were reset with the port, the units
of the frame in arrival would never return to the pool, and neither would
the prefetched units if the prefetch were reset with it.

Inside a domain every unit has its own reset synchronizer behind the
domain's synchronized reset, all three stages deep, so the units of a
domain leave reset on the same edge, three edges after the domain's own
release. A crossing FIFO side adds its own three stages and its ready
handshake on top. A port soft reset comes from ``mgmt_clk`` and is released
asynchronously into ``rx_clk[n]``, and it reaches only the receive MAC and
both sides of the port's frame FIFO. The parser sees the FIFO's ready fall
and rise, as after every reset. The builder, the transmit FIFO and the
transmit MAC take the core and ``tx_clk`` resets only, so a port reset never
parts them. Registers that are never read before their valid bit is set
carry no reset.

A table edit that meets a core reset is either carried out once and
reported done, or dropped and reported aborted. It counts as carried out
when the core side of management samples ``mop_done`` out of reset. From
that edge on, the result, the read-data write-back and the executed mark
ignore the core reset. Before it, the core reset drops the edit, and the
engine never starts it again after the release. In every row but the last,
BUSY reads 1 until the answer is back and the core is out of reset, and
REFUSED is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Core reset asserted
     - TABLE_STATUS
     - Table and TABLE_RDATA
   * - before the commit crosses to ``core_clk``, including a commit that
       the bus took in the two or three ``mgmt_clk`` cycles before it saw
       the reset
     - ABORTED 1, RESULT kept
     - both unchanged
   * - while the staged words are read, or while ``mop_valid`` waits for
       ``mop_done``
     - ABORTED 1, RESULT kept
     - TABLE_RDATA unchanged, table unchanged unless the engine had
       already written the entry (see below)
   * - on or after the edge where ``mop_done`` is sampled, during the
       eight-cycle write-back of the read data or while the answer crosses
     - ABORTED 0, RESULT from ``mop_status``
     - the edit took effect, TABLE_RDATA complete
   * - before the commit is written, and still seen by the bus (STATUS
       bit 5) when it is
     - REFUSED 1, ABORTED kept
     - both unchanged

A configuration apply follows the same rule with the cycle in which the
staged copy moves to the outputs in place of ``mop_done``. The apply is
aborted, with the old values kept, exactly when the reset came before that
cycle. The engine raises ``mop_done`` from the same register edge that
writes an entry of any table (cycle 9, Context pipeline), so a core reset
clears both or neither. A core reset never makes the core side of
management issue an edit after the release, because the handshake drops
every request that is out while the core is in reset. The management unit
bench sweeps a core reset over the ``core_clk`` cycles around the edge that
takes ``mop_done``, for an edit of each table, and finds an edit written
exactly when TABLE_STATUS reports it done. Software that sees ABORTED can
therefore repeat the edit, a move included.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Error
     - Outcome
     - Counted as
   * - FCS error
     - frame dropped, units freed, no response
     - 12p+1
   * - iCRC error
     - frame dropped, units freed, no response
     - 12p+2
   * - not RoCEv2 for this port, or an incoming ACK
     - ignored, no unit and no descriptor
     - 12p+3
   * - malformed, runt, oversize, bad IPv4 checksum, payload over 1,024
     - frame dropped, units freed
     - 12p+4
   * - frame FIFO overflow or port reset
     - frame cut off, units freed
     - 12p+5
   * - unknown QP
     - dropped, no response
     - 12p+10, 96
   * - P_Key mismatch
     - dropped, no response
     - 12p+10, 97
   * - namespace denied or invalid
     - accept refused, ACK owed
     - 12p+6, 100
   * - bad opcode, opcode sequence or capsule length
     - NAK invalid request once per episode, units freed
     - 12p+10, 101
   * - PSN ahead
     - NAK sequence error once per episode, units freed
     - 12p+8
   * - PSN behind
     - duplicate, ACK owed, units freed
     - 12p+7
   * - no room in the queue or the pool
     - RNR NAK every time, units freed
     - 12p+9 (and 105 when a parser finds its prefetch empty)
   * - more responses owed on a port than it can send
     - coalesced per location, each served within one sweep (2.83 ms, or
       6.05 ms when CNPs are owed too), no push dropped
     - none (102 is reserved)
   * - CNP word parity error
     - word rewritten as not pending with ``time = now``, the QP loses at
       most one CNP
     - 144
   * - context ECC, single bit
     - corrected and written back, packet goes on
     - 98
   * - context ECC, double bit
     - packet dropped (as unknown QP when the low word is hit), location
       flagged
     - 12p+10, 99 (and 96)
   * - pool ECC, single bit
     - corrected
     - 103, once a 16-byte read
   * - pool ECC, double bit
     - unit sent as read with the poison mark, first sends and resends,
       the first failing 72-bit word of the read in POOL_ECC_FLAG
     - 104, once a 16-byte read, and 122+l for each poisoned frame
   * - unit frame CRC error at the controller
     - controller NAKs, link resends from the NAK value
     - 110+8l, 107+8l
   * - control word CRC error
     - word ignored, the next repeat repairs
     - 109+8l
   * - TRAIN_RESUME out of range
     - ignored, training goes on
     - 109+8l
   * - replay timeout
     - resend from the oldest unacknowledged unit
     - 111+8l, 107+8l
   * - link clock lost
     - link lost, queues held, retraining
     - 112+8l, then 113+8l
   * - no good control word for 640 core_clk cycles while up
     - link lost, receive domain reset, queues held, retraining
     - 112+8l and 124+l, then 113+8l
   * - lane test checkers not locked within 2,560 core_clk cycles
     - test abandoned, retraining as after a loss
     - 113+8l at the end of training

The event numbers are those of the statistics table in the block interfaces
page, with ``p`` the port and ``l`` the link. Every descriptor with good
status counts once in 12p+6 to 12p+10, and a CE-marked one also counts in
128+p.

Protocol models
---------------

The link protocol (sequence, ACK, CREDIT, NAK, loss, reboot and retraining)
and the context pipeline (cycle by cycle, with the history and the
management slots) are checked as Murphi models before their RTL, and each
counterexample is a testbench case. The link model decided that a NAK only
rewinds, that the controller repeats ACK and CREDIT while idle, that the
TRAIN_BASE repeat outlasts a training round trip and that the replay list
plus the controller's buffer stay below 2,048. The context model decided the
three-deep history that shifts once per slot, the location match for
management edits, one edit in the pipeline at a time and the refusal of a
write onto a valid location. For congestion notification it decided that a
request claims only a word that is good and not pending, so at most one
port owes a QP's CNP, and that a claim is never left pending with nothing
to serve it: a variant without the pending check fails with two ports
owing one QP's CNP. Each rule is stated in its section above or in the
section on congestion notification. The link model also takes the lane
test from the FPGA's side, with units in flight, a lost LANE_TEST and a
lost answer, and the protocol models page says what of it has been run.

The models are much smaller than the image. The link model has one direction
of one link with one queue, eight sequence values and a two-unit controller
buffer. It leaves out a word corrupted into another valid word, lane
alignment, the clock monitor and its timing, the unit pool, and a loss
declared while the controller's clock still runs. The context model has one
bucket of two ways in each half and one stash entry, two ports with their
builders' owed bits, and CNP words without time (a due check may find the
interval passed or not). It leaves out ECC, the P_Key and namespace checks,
admission, opcodes, the MSN and the owed response kinds. The protocol models page gives their sizes, runs and the
reason each omission is safe.

Congestion notification
-----------------------

A request that arrives with its IPv4 ECN field at 3 (congestion
experienced, ``desc_ecn_ce``) tells us that the path from its host is
congested. We answer with a congestion notification packet (CNP) to that
host, at most one per QP per interval, measured at the transmit pins across
all eight ports. A CNP goes out of the port that owes it, just ahead of that
port's response to the same QP, because it rides the ACK read that serves
the location. CE-marked traffic therefore adds no engine operation. ECN
handling is off after configuration of the FPGA and is switched on with
ECN_CONTROL, which keeps its value through every reset like the other
configuration registers.

CNP word and tick
~~~~~~~~~~~~~~~~~

Each of the 4,112 locations has a 12-bit CNP word. The 4,096 table words
take three block RAMs used as 4,096 x 4, and the 16 stash words are kept
beside the stash, outside block RAM. The word stays out of the 144-bit entry,
whose reserved bits stay reserved. In the entry, every ACK read would become
a writer of the entry and would have to see every request's update through
the history.

=======  =======  ==========================================================
Bits     Field    Meaning
=======  =======  ==========================================================
[6:0]    time     tick of the last CNP read for this QP
[7]      pending  one port owes this QP a CNP
[10:8]   port     the port that owes it, meaningful only while pending
[11]     parity   even, the XOR of bits [11:0] is zero
=======  =======  ==========================================================

Time is counted in ticks of 256 core_clk cycles (2.731 µs). An 8-bit
prescaler drives a free-running 7-bit tick counter, which wraps every 128
ticks (349.5 µs). Both are cleared by the core reset and count from its
release. The word's cycles in the context pipeline, and the cycle in which
``now`` is taken, are given in section Context pipeline.

Claim
~~~~~

A CE-marked request that reaches a context decision is due a CNP when all
of these hold:

* ECN handling is enabled (ECN_CONTROL bit 0),
* its word has good parity and is not pending,
* ``(now - time) mod 128 >= interval + G``, with the interval ``I`` from
  ECN_INTERVAL and the guard ``G`` = 3 ticks.

Every verdict but drop counts as a context decision, so accept, accept refused,
duplicate, out of sequence, invalid request and no room can all claim,
including the silent verdicts inside a NAK episode. The mark says that the
path to us is congested, whatever we do with the packet. A request that is
dropped (status not good, unknown QP, P_Key mismatch, uncorrectable ECC)
claims nothing.

A due request sets pending and its own port in the word, keeps the time,
and pushes its location to its own port's builder. When its verdict also
owes a response on that port, the two make one push. A claim never writes
an owed response row, so a request that is due and owes nothing writes only
the CNP word. For example, with 0x100 expected, 0x102 on port 1 owes a NAK
sequence error. Then 0x103 arrives on port 1 with the CE mark before the
builder's read. Inside the episode it owes nothing, but it is due, so it
claims. The owed NAK stays, and the read returns the NAK with the CNP.

While the word is pending, no CE-marked request of its QP is due, on any
port. Exactly one port owes a QP's CNP at a time, and the word names it.

Service
~~~~~~~

An ACK read of port ``p`` that finds the word pending for ``p`` with good
parity clears pending and writes ``time = now``. Its result carries
``ackres_cnp`` when ECN handling is enabled and the location holds a valid
entry (kinds 0 to 4). The builder then sends the CNP first and the ACK, NAK
or RNR NAK of the same read after it, so kind 0 with ``ackres_cnp`` sends the
CNP alone. A read that answers kind 5 clears and stamps the word too, and
that CNP is lost. A read that finds the word not pending, or pending for
another port, leaves it alone.

The time is stamped at the read, not at the pins, so the builder keeps the
delay between the two short. It issues its next ACK read only while its
transmit FIFO holds at most two frames. The count is kept on the core side
and may lag behind the pins, which only delays a read. A read reaches its
first word in under 1 µs, and two frames take at least 1.38 µs on the wire,
so the limit does not idle the wire while reads are owed.

Guard
~~~~~

With one tick ``T`` = 2.731 µs, take a CNP of a QP stamped in tick ``t1``
that reaches the pins ``d1`` after its stamp. The next claim of the QP needs
a due check in a tick ``n2 >= t1 + I + G``, which comes more than
``(I + G - 1) T`` after the first stamp, and its read and stamp come later
still. The second CNP reaches the pins at least ``d_min`` after its stamp, so
the two leave the pins more than ``(I + G - 1) T - (d_max - d_min)`` apart.
One tick of the guard covers the quantization of the stamp, and the rest
must cover the spread ``d_max - d_min`` of the delay from a stamp to the
CNP's first bit at the pins:

    ``(G - 1) T >= d_max - d_min``

The spread comes from the frames that can wait ahead of a CNP in its port's
transmit path. Without the read limit a full 32-frame transmit FIFO would
give about 22 µs. With it, a read is taken with at most two frames in the
FIFO, and the architecture plan estimated the spread at about 3 µs. A guard
of 2 would cover only 2.73 µs, so we take G = 3, which covers 5.46 µs. The
last column gives the built builder's figures from the transmit delay bench
(``make txdelay`` at 9c13e79, builder and transmit path with a modelled
engine, every frame checked byte for byte, 2,533 to 2,721 frames a case). The bench
measures from the acceptance of the read, 11 cycles before the stamp, which
shifts both delays alike and leaves the spread as it is. The frames ahead
count every frame not yet finished at the pins when the read is taken,
including the end of one whose last word the MAC already holds.

=========================================  ==========  ================
Figure                                     Estimate    Measured
=========================================  ==========  ================
frames in the transmit FIFO at a read      2 or fewer  2 or fewer
frames ahead of a CNP at the pins, worst   \-          4
read to the CNP's first bit, best          under 1 µs  506.8 ns
read to the CNP's first bit, worst         \-          2,381.8 ns
spread ``d_max - d_min``                   about 3 µs  1.88 µs
spread that G = 3 covers                   5.46 µs
=========================================  ==========  ================

For example, at the default interval of 18 ticks (49.2 µs) a QP whose
requests are all CE-marked claims in the first tick in which its word is 21
ticks old. Its CNPs then leave the pins about 20 to 22 ticks (55 to 60 µs)
apart, plus the wait for its port's sweep, and never less than 49.2 µs
apart.

Interval and wrap
~~~~~~~~~~~~~~~~~

ECN_INTERVAL holds the interval in ticks, 0 to 124, and a larger write is
stored as 124. ``I + G`` then stays at 127 or below, under one wrap. At 128
or more the difference modulo 128 could never reach it, and no QP would
ever be due. The default is 18 ticks (49.2 µs) and the longest interval is
124 ticks (338.6 µs).

The difference modulo 128 is never more than the true age of the stamp, so
a word never becomes due early. A stamp older than one wrap can read as
recent, and the QP's next CNP is then late by at most ``I + G`` ticks. For
example, with ``I`` = 18 a QP stamped in tick 5 and next marked in tick 135
finds ``(135 - 5) mod 128`` = 2. It is due only from tick 154, 19 ticks
(51.9 µs) after the mark.

ECN_CONTROL, ECN_INTERVAL and ECN_DSCP are configuration words and take
effect with CONFIG_APPLY, like RNR_TIMER. A new interval applies from the
first due check after the apply, against the stamps that the words already
hold. A new DSCP applies to the next CNP built.

Disable
~~~~~~~

With ECN handling disabled no request is due and no read sends a CNP. A word
still pending is cleared and stamped by its port's read as usual, so the
claims made before the disable drain at the response rate and nothing is
sent for them. If handling is enabled again before such a read, the read
sends its CNP.

Edits
~~~~~

A write that is done, or any invalidate, sets the word to not pending, port
0 and ``time = (now - (I + G)) mod 128``, so a QP that is new in the location
is due at its first mark. A bit still set for the location in a builder then finds
nothing pending and sends no CNP. The wrap applies from that stamp. With
``I`` = 18, a QP written in tick ``w`` and first marked in tick ``w + 110``
finds ``(110 + 21) mod 128`` = 3 and waits 18 more ticks.

A move carries the source's word to the destination unchanged and clears the
source's word as a write does, before any later operation reads it. If the
carried word is pending, the move pushes the destination to the named port,
in the same cycle as the pushes of the owed responses it carries, and as one
push where both name the same port. A management read, a masked write and an
ACK read of another port leave the word as it is, unless its parity is bad.

Parity
~~~~~~

Any operation that reads a word with bad parity (a request with good
status whose QP is found, an ACK read, a management operation on the
context table, the source of a move) writes it back in the same slot as not
pending, port 0 and ``time = now``, counts event 144, and treats the word as
not pending and not due. A write that is done and an invalidate store their
own clear stamp instead (section Edits). A request with bad status, or of a
QP that is not found, neither reads nor repairs the word. A move carries the rewritten word. The port
that owed the QP's CNP then finds nothing pending, so the QP loses at most
one CNP and is due again ``I + G`` ticks after the repair. Trusting the bad
word instead could make the QP due early, when a time bit flipped, or leave
it pending for a port that owes it nothing, when the pending or port bits
flipped, and silence it for good.

For example, port 0 owes QP X a CNP when an upset flips a time bit of X's
word. A CE-marked request of X on port 2 reads the word, rewrites it and does
not claim. Port 0's read then sends X's response alone, and X's next CNP is
claimed no sooner than ``I + G`` ticks after the repair.

Parity sees one flipped bit, or any odd number. A word with two flipped
bits reads as good.

Resets
~~~~~~

A core reset empties the builders' bitmaps, so a word left pending would
never be served. The engine's sweep of 4,096 cycles after the release
(section Resets) therefore writes every CNP word, the stash's included, as
not pending, port 0 and ``time = now`` with good parity. The tick counter
restarts at 0 at the release, so every word is stamped with a tick from 0
to 15 and no request is due until ``I + G`` ticks after the release. A CNP
still in a transmit FIFO at the reset is lost with it, so every CNP sent
before the reset left the pins before the release, and two CNPs of one QP
are never closer than one interval across a core reset.

A port reset stops at the receive side. The builder with its bitmap, its
ACK read in flight and its pending result, the transmit FIFO and the
transmit MAC keep what they hold, so a CNP owed on the port still goes out
and its spacing is unchanged.

Frame
~~~~~

The CNP follows the InfiniBand Architecture Specification, Annex A17,
section A17.9.3 (congestion notification packet). After the Ethernet, IPv4
and UDP headers it carries a BTH with opcode 0x81, the BECN bit set and PSN
0, addressed to the QP that sent the marked packets (the entry's remote
QPN), then 16 reserved bytes of zero and the iCRC. It is 74 bytes from the
builder, 78 with the FCS, and 98 byte times (784 ns) on the wire. Its IPv4
header carries the DSCP from ECN_DSCP and ECN 0b00. The iCRC masks the type
of service byte and the BTH byte that holds the BECN bit, so neither changes
it. The interface document gives every field.

Statistics
~~~~~~~~~~

The event bus grows from 128 to 160 events, so that the new counts are kept
per port. Event 128+p counts the CE-marked descriptors of port p with good
status, as the parser issues them, so it includes those that the engine
later drops. Event 136+p counts the CNPs that port p sends, and event 144
counts CNP words found with bad parity. Events 145 to 159 are reserved and
never counted. Event 12p+11 counts every frame that builder p sends, CNPs
included, so the port's ACKs, NAKs and RNR NAKs are STAT(12p+11) minus
STAT(136+p).

References
----------

* "FPGA Implementation of RDMA-Based Data Acquisition System Over 100 GbE",
  section III, RDMA over Converged Ethernet (iCRC steps, RRoCE packet).
* "RecoNIC: RoCEv2 RDMA Offload Engine", section 2, RoCEv2 Protocol
  Compliance and Transport Mechanics (headers, PSN tracking, ACK/NAK), and
  section 4, Flow and Congestion Control (credits).
* InfiniBand Architecture Specification, chapter 9 (transport: PSN window,
  duplicates, AETH, credit count encoding, RNR) and Annex A17 (RoCEv2:
  UDP port 4791, iCRC masked fields).
