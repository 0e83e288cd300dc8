Block interfaces
================

This page fixes the signals and formats that pass between the blocks of the
image, so that each block can be written and tested on its own. The external
behaviour (pins, registers, SPI, table formats, link frames) is in the
interface document, and the derivation of sizes is in the specification.
Where this page and the RTL disagree, the RTL is wrong.

All blocks below run in ``core_clk`` unless a clock is named. Every valid and
ready pair follows the usual rule: a transfer happens in a cycle where both
are high, and a source never drops ``valid`` or changes its data before the
transfer. Widths are given in brackets. Multi-byte fields on the wire are
big-endian, and byte 0 of a 32-bit word sits in bits [31:24].

Source tree
-----------

=====================  ==================================================
Folder                 Contents
=====================  ==================================================
``rtl/common``         synchronizers, reset synchronizer, dual-clock FIFO,
                       CRC-32 update, SECDED (72,64), shared definitions
``rtl/mac``            RGMII receive and transmit, frame FIFOs
``rtl/parser``         header parser, iCRC check, unit writer
``rtl/engine``         arbiter, namespace, host and P_Key tables, context
                       pipeline, decision
``rtl/queue``          unit pool, free list, 64 queues, admission, scheduler
``rtl/link``           link framing, replay, training, gearboxes, lane
                       test, receive delays, lane registers
``rtl/resp``           response builders
``rtl/mgmt``           SPI slave, register bus, statistics, MDIO, error
                       injection
``rtl/top``            top level, clocks and resets
=====================  ==================================================

Shared modules
--------------

``sync_bit #(W)``
  Two-flop synchronizer, ``clk``, ``d[W-1:0]``, ``q[W-1:0]``. Only for bits
  that are independent of each other or Gray coded.

``reset_sync``
  ``clk``, ``arst_n`` (asynchronous assert), ``rst_n`` (released after three
  ``clk`` edges).

``async_fifo #(WIDTH, DEPTH_LOG2)``
  Dual-clock FIFO with Gray pointers. Ports ``wr_clk``, ``wr_rst_n``,
  ``wr_en``, ``wr_data``, ``wr_full``, ``rd_clk``, ``rd_rst_n``, ``rd_en``,
  ``rd_data``, ``rd_empty``, plus ``wr_ready`` and ``rd_ready``, which stay low
  until both sides are out of reset and the far side's reset-done has crossed
  back. A side whose ready is low must not move.

``crc32_update #(DATA_W)``
  Combinational IEEE 802.3 CRC-32 step (reflected, polynomial 0x04C11DB7).
  ``crc_in[31:0]``, ``data[DATA_W-1:0]``, ``crc_out[31:0]``. Bytes are taken
  from ``data`` most significant byte first, each byte least significant bit
  first, so a word in the byte order above is fed as it stands. The register
  starts at 0xFFFFFFFF. The FCS and the iCRC are the ones' complement of the
  register, sent low byte first.

``secded72_enc`` / ``secded72_dec``
  Extended Hamming code over 64 data bits. ``enc``: ``data[63:0]`` to
  ``check[7:0]``. ``dec``: ``data[63:0]``, ``check[7:0]`` to
  ``data_out[63:0]``, ``corrected``, ``uncorrectable``. The stored word is
  ``{check, data}``.

Indices and sizes
-----------------

=======================  ======  ================================================
Name                     Width   Meaning
=======================  ======  ================================================
port                     3       RGMII port 0 to 7
qpn                      24      BTH destination QP number
location                 13      context entry position, see below
unit                     10      pool unit 0 to 1,023
unit count               5       units of one frame, 0 to 17
queue                    6       command queue 0 to 63, bit 5 is the link
host                     8       host index 0 to 255
ns index                 10      namespace index, NSID minus one
seq                      12      link sequence number, modulo 4,096
=======================  ======  ================================================

A location is ``{stash, half, bucket[8:0], way[1:0]}``. With ``stash`` = 1 the
low four bits are the stash slot and the rest are zero.

Bucket hashes of a QPN ``q``::

    h0(q) = q[8:0] ^ q[17:9] ^ {3'b000, q[23:18]}
    h1(q) = {q[4:0], q[8:5]} ^ q[17:9] ^ {q[23:18], q[23:21]}

Half 0 is indexed by ``h0`` and half 1 by ``h1``.

Context entry
-------------

The 128 data bits of an entry. The RAM word is ``{check1, data[127:64],
check0, data[63:0]}``, 144 bits.

==========  =====  ==============================================
Bits        Width  Field
==========  =====  ==============================================
[0]         1      valid
[24:1]      24     qpn (tag)
[48:25]     24     remote qpn (destination QP of responses)
[72:49]     24     expected PSN
[96:73]     24     MSN
[100:97]    4      P_Key index
[108:101]   8      host
[114:109]   6      queue
[116:115]   2      message state: 0 idle, 1 inside an RDMA WRITE
[117]       1      NAK sent (one NAK or RNR NAK per episode)
[118]       1      NAK code: 0 PSN sequence error, 1 invalid request
[127:119]   9      reserved, zero
==========  =====  ==============================================

Parser to engine descriptor
---------------------------

One descriptor per frame that reached the BTH of a RoCEv2 packet for this
port's address (Ethernet destination, IPv4 destination, UDP port 4791).
Other frames are counted and leave no descriptor and no unit.

=================  =====  =====================================================
Signal             Width  Meaning
=================  =====  =====================================================
desc_valid         1
desc_ready         1      from the engine
desc_status        3      0 good, 1 FCS error, 2 iCRC error, 3 cut off by a port
                          reset or FIFO overflow, 4 malformed (lengths disagree,
                          runt, oversize, bad IPv4 checksum)
desc_qpn           24
desc_psn           24
desc_opcode        8
desc_pkey          16
desc_ack_req       1      BTH A bit
desc_ecn_ce        1      IPv4 ECN field is 3
desc_has_nsid      1      SEND Only with at least 8 capsule bytes
desc_nsid          32     capsule bytes 4 to 7, little-endian as in the SQE
desc_length        11     payload bytes after BTH and RETH, before the iCRC
desc_no_unit       1      the pool ran dry, payload partly stored
desc_unit_first    10     first unit of the frame
desc_unit_last     10     last unit of the frame
desc_unit_count    5      0 when no unit was taken
=================  =====  =====================================================

Unit pool interface of a parser
-------------------------------

Each of the eight parsers has its own set of these signals on the pool.

=================  =====  =====================================================
Signal             Width  Meaning
=================  =====  =====================================================
unit_valid         1      the parser's prefetch holds at least one unit, from
                          pool flops
unit_next          10     the unit the parser takes next, from pool flops
unit_take          1      the parser takes ``unit_next`` this cycle, only
                          while ``unit_valid``
wr_valid           1      16-byte payload write
wr_ready           1
wr_unit            10
wr_word            2      16-byte word inside the unit
wr_data            128    byte 0 in [127:120]
meta_valid         1      unit closed, written with or after its last data
meta_ready         1
meta_unit          10
meta_next          10     next unit of the frame, itself for the last
meta_length        7      1 to 64 valid bytes
meta_kind          3      0 capsule, 2 RETH, 3 write data
meta_first         1      first unit of the packet
meta_last          1      last unit of the packet
meta_msg_end       1      last unit of a message (SEND Only, WRITE Last or Only)
meta_qpn           24
=================  =====  =====================================================

An RDMA WRITE First or Only stores its 16-byte RETH alone in the first unit
(kind 2), so a 1,024-byte write takes 17 units.

The pool keeps a prefetch of two units for each parser, reset with the
core only, and refills one prefetch at a time through a registered grant.
The parser's request never reaches the pool's select in the cycle it is
made. ``unit_valid`` and ``unit_next`` come from pool flops, and the parser
may register ``unit_take`` before the pool sees it. The pool therefore
takes a ``unit_take`` in any cycle in which ``unit_valid`` was 1. A unit in
a prefetch counts as taken from the free list.

For the benches, ``queue_list`` keeps ``free_count`` (units on the free
list) and ``prefetch_units`` (5 bits, units in all eight prefetches) as
plain signals with those names, marked ``/* verilator public_flat_rd */``.
A simulation-only check in the pool (under ``ifndef SYNTHESIS``, on in
every bench) looks at every cycle for a queue count above its limit and a
link count above 444. On a failure it prints ``ASSERTION pool_room:`` with
the queue or link and its count, and calls ``$stop``, which fails the
case. A queue count may legally stay above a limit that management has
just lowered, so the check must not flag a count that no admission
raised.

Engine to pool: verdicts
------------------------

The decision stage issues one verdict per descriptor, from flip-flops except
for the room compare. The pool registers the verdict and acts on it a cycle
later, but it updates the room of the verdict's queue from a count and limit
read ahead, so the room shows the verdict two cycles after it. Verdicts are
at least three cycles apart, and the engine takes ``queue_room`` for the
next verdict one cycle before that verdict, three cycles after the last
one, so it always sees the one before.

Admission sets nothing aside for a frame in flight, and this timing is all
that keeps two admissions from overfilling a queue or a link. No register
may be added between ``vd_queue`` (and ``vd_unit_count``) and the pool's
count read. If that path limits, the queue and the unit count may be
presented a cycle earlier from flops (the queue from the cycle-5 select
register, the count from the descriptor), as long as the count read moves
with them.

=================  =====  =====================================================
Signal             Width  Meaning
=================  =====  =====================================================
vd_valid           1      the pool never stalls a verdict
vd_link            1      1: link the units into ``vd_queue``, 0: free them
vd_refused         1      with ``vd_link``: mark the capsule refused (kind 1)
vd_queue           6
vd_unit_first      10
vd_unit_last       10
vd_unit_count      5      zero means nothing to do
queue_room         576    per queue, 9 bits: units that may still be admitted,
                          min(limit minus count, 444 minus link count), from
                          the pool
=================  =====  =====================================================

Engine to response builders
---------------------------

Every verdict that owes a response on port ``p`` pushes its location to
builder ``p``, and so does a request that claims a CNP for port ``p``:

``resp_push[7:0]``, ``resp_loc[12:0]`` (shared). A push sets bit ``loc`` of
the builder's owed bitmap, which has one bit for each of the 4,112 locations
(4,096 in the table and 16 in the stash). Setting a bit that is already set
changes nothing, so a QP that owes on a port takes one bit however many of
its packets arrive, and the builder never refuses a push. A move pushes its
destination on every port whose owed state it carries, and on the port that
its carried CNP word names while pending, all in one cycle. A
write or an invalidate pushes nothing. It clears the owed state, so a bit
left set for that location finds nothing owed when it is served.

The builder serves the set bits in location order, starting after the one it
served last and wrapping at 4,111, so every owed location is served within
one sweep. It clears a bit in the cycle its ACK read is accepted
(``ackrd_valid`` and ``ackrd_ready``). A push to the same bit in that cycle
wins and leaves the bit set. The bitmap is cleared only by a ``core_clk``
reset. A port reset does not touch it.

The ACK read addresses a location. The engine reads that location like a
management read, matches its result history by location, clears the owed
state of that location on the builder's port and a CNP claimed for that
port, and returns what the frame needs:

=================  =====  =====================================================
Signal             Width  Meaning
=================  =====  =====================================================
ackrd_valid[p]     1      request from builder ``p``
ackrd_ready[p]     1
ackrd_loc[p]       13     location to answer for
ackres_valid       1      shared result bus, one result per request
ackres_hit         8      ``ackres_valid`` decoded by port, one flop a port;
                          builder ``p`` takes its result on bit ``p``
ackres_port        3
ackres_kind        3      0 none owed, 1 ACK, 2 NAK PSN sequence error,
                          3 NAK invalid request, 4 RNR NAK, 5 location not
                          valid
ackres_psn         24     ACK: expected PSN minus one, NAK and RNR: expected PSN
ackres_msn         24
ackres_dqpn        24     remote QPN
ackres_qpn         24     local QPN, the entry's tag (the UDP source port
                          of the response takes its low 14 bits)
ackres_pkey        16     from the P_Key table
ackres_credit      5      AETH credit count code
ackres_dst_mac     48     from the host table
ackres_dst_ip      32
ackres_cnp         1      send a CNP ahead of the frame of ``ackres_kind``,
                          only with kinds 0 to 4 and ECN handling enabled
=================  =====  =====================================================

Congestion notification signals
-------------------------------

The CNP word and its tick counter live in the engine, and the CNP frame is
built by the builder from the same result as the response. The rules are in
the specification, section Congestion notification.

=================  =====  ============  =========================================
Signal             Width  Direction     Meaning
=================  =====  ============  =========================================
ecn_enable         1      to engine     ECN_CONTROL bit 0, as applied
ecn_interval       7      to engine     ECN_INTERVAL as applied, 0 to 124
ecn_dscp           6      to builders   ECN_DSCP as applied, shared
ackres_cnp         1      to builders   on the result bus, see above
ev_cnp             1      from builder  one pulse per CNP sent, event 136 + p
                          ``p``
ev_sent            1      from builder  one pulse per frame sent, CNPs
                          ``p``         included, event 12p + 11
=================  =====  ============  =========================================

The three configuration signals come from the management block in
``core_clk`` and change only at a configuration apply. Each builder also
takes the count of frames in its port's transmit FIFO, kept on the core
side, and issues an ACK read only while the count is two or less. Each parser
gains one event bit, a pulse for each descriptor with ``desc_ecn_ce`` and
status good, wired to event 128 + p.

Management to engine
--------------------

A committed table edit reaches ``core_clk`` as one operation, held stable
until ``mop_done``. ``mop_valid`` stays high until then, so at most one edit
is in the engine's pipeline, and the engine matches an edit against its
result history by location, never by QPN.

=================  =====  =====================================================
Signal             Width  Meaning
=================  =====  =====================================================
mop_valid          1
mop_table          3      0 context, 1 namespace, 2 access row half, 3 host,
                          4 P_Key
mop_code           3      context: 0 read, 1 write, 2 masked write,
                          3 invalidate, 4 move; other tables: 0 read, 1 write
mop_index          13     location, or table index
mop_index2         13     move destination
mop_data           128
mop_mask           128    masked write, 1 selects the new bit, never in
                          [24:0] (valid bit and tag)
mop_done           1      one cycle, the cycle whose ending edge writes
                          the entry of the edit's table
mop_rdata          128
mop_status         2      0 done, 1 ECC corrected, 2 ECC uncorrectable,
                          3 refused (write or move onto a valid entry,
                          masked write of the valid bit or tag, bad
                          index)
=================  =====  =====================================================

Table layouts for ``mop_data``: namespace ``{link[1], valid[0]}`` at index
NSID minus one; access row half ``index = {ns index, half}``, bit ``h`` of half
``k`` is host ``128k + h``; host ``{broadcast[80], ip[79:48], mac[47:0]}`` at
the host index, where ``broadcast`` allows NSID 0xFFFFFFFF;
P_Key ``[15:0]`` at the P_Key index.

Register bus
------------

The SPI slave drives a 32-bit bus in ``mgmt_clk``: ``rb_addr[15:0]`` (word
address), ``rb_wr``, ``rb_rd``, ``rb_wdata``, ``rb_rdata``, ``rb_ack``. A read
completes within 24 ``mgmt_clk`` cycles, which the SPI turnaround byte covers.

Statistics events
-----------------

Blocks report events as one-cycle pulses in ``core_clk`` on
``stat_event[159:0]``, and the statistics block keeps a 32-bit wrapping
counter for each.

=========  =====================================================
Index      Event
=========  =====================================================
12p + 0    port p frame received (good or not)
12p + 1    port p FCS error
12p + 2    port p iCRC error
12p + 3    port p frame ignored (not RoCEv2 for this port)
12p + 4    port p malformed, runt or oversize
12p + 5    port p frame cut off (FIFO overflow or reset)
12p + 6    port p accepted
12p + 7    port p duplicate
12p + 8    port p out of sequence
12p + 9    port p RNR
12p + 10   port p dropped by the engine (P_Key, unknown QP, ECC, invalid)
12p + 11   port p response frame sent, CNPs included
96         unknown QP
97         P_Key mismatch
98         context ECC corrected
99         context ECC uncorrectable
100        capsule refused for namespace access
101        invalid request
102        reserved, never counted
103        pool ECC corrected
104        pool ECC uncorrectable
105        pool empty at allocation, one pulse in a cycle in which at least
           one parser starts to wait (needs a unit, finds its prefetch
           empty and did not wait in the cycle before)
106 + 8l   link l unit frame sent (first send)
107 + 8l   link l unit frame resent
108 + 8l   link l unit returned to the pool (ACK or TRAIN_RESUME)
109 + 8l   link l control word CRC error
110 + 8l   link l NAK received
111 + 8l   link l replay timeout
112 + 8l   link l declared lost
113 + 8l   link l trained
122 + l    link l poisoned unit frame sent, first sends and resends
124 + l    link l lost for want of control words (with 112 + 8l)
126..127   reserved, no event (a counter that stays zero)
128 + p    port p CE-marked descriptor with status good
136 + p    port p CNP sent
144        CNP word with bad parity, any engine operation
145..159   reserved, never counted
=========  =====================================================

Pool ECC flag
-------------

With each event 104 the backend names the word it could not correct, for the
POOL_ECC_FLAG register: ``pool_flag_valid`` (the same cycle as the event),
``pool_flag_unit[9:0]`` and ``pool_flag_word[2:0]`` (the 72-bit word of the
unit, 0 first). The pool reads two 72-bit words (16 bytes) at a time, so a
read with errors in both counts once and names the first of the two. The
statistics side holds the first flag until software clears it, as for
ECC_FLAG.

The same registered outputs of the pool (``ecc_uncorrectable``,
``ecc_flag_unit``, ``ecc_flag_word``), a fixed number of cycles after each
fetch beat, tell the link that a unit is poisoned. The link must not frame a
unit before the last of its reads has reported, so word 1 bit 7 of its frame
is never sent before its value is known. The link keeps the mark with the
unit for every resend.

Unit resets
-----------

Each unit takes its reset from its own ``reset_sync`` fed by the domain's
reset, so that no reset net drives more than one unit and the release comes
a fixed number of edges after the domain's. Every unit of a domain uses the
same depth, so the units of a domain leave reset on the same edge. Datapath
registers that are never read before their valid bit is set carry no reset.

Link unit frame and control words
---------------------------------

A lane carries bit ``4k + t`` of each 32-bit word on lane ``k`` at time ``t``
(``t`` = 0 first), so ``D0`` of lane ``k``'s ODDRX2F is word bit ``4k``.

A full unit frame is 19 words, 76 bytes:

========  ==========================================================
Word      Contents
========  ==========================================================
0         [31:24] 0xD5, [23:12] seq, [11:6] queue, [5:3] kind,
          [2] first, [1] last, [0] message end
1         [31:8] qpn, [7] poison, [6:0] length
2 to 17   64 payload bytes, byte 0 in word 2 [31:24]
18        CRC-32 of words 0 to 17 (register ones' complemented, MSB in
          bit 31)
========  ==========================================================

Kinds: 0 capsule, 1 refused capsule, 2 RETH, 3 write data. A frame carries
only the payload words its length needs, ceil(length / 4) of them, so it is
2 + ceil(length / 4) + 1 words long (4 to 19) and the CRC follows the last
payload word. Bytes beyond ``length`` in the last payload word are zero. Short
frames keep tiny RDMA WRITEs, which take a RETH unit and a data unit each,
inside the links' capacity.

A control word is one word: [31:24] 0xBC, [23:20] type, [19:8] value,
[7:0] CRC-8 (polynomial 0x07, initial zero) over bytes [31:8], most
significant byte first.

=====  ============  ========  ============================================
Type   Name          Sent by   Value
=====  ============  ========  ============================================
1      ACK           ctrl      next expected seq (all older are delivered)
2      CREDIT        ctrl      credit limit (seq below it may be sent)
3      NAK           ctrl      next expected seq, resend from it
4      TRAIN_BASE    FPGA      oldest unacknowledged seq
5      TRAIN_RESUME  ctrl      next expected seq kept across its reboot
6      LANE_TEST     FPGA      0, starts a lane test (0xBC6000E5)
=====  ============  ========  ============================================

The idle word is 0x00000000 and the training word is 0x11111111 (each lane
sends 0001 with the 1 first). Sequence comparisons are modulo 4,096 with a
window of 2,048.

Only ACK and TRAIN_RESUME free units. A NAK only rewinds the transmitter to
its value, because the controller may still hold the units below it in
buffers that its firmware update clears. A TRAIN_RESUME below the oldest
unacknowledged seq or beyond the next seq is a protocol error: it is counted,
the FPGA resumes from its own base and stays in training until a valid one
arrives. The controller repeats ACK and CREDIT at least every 256 words while
the link is up, so a lost CREDIT never stalls an idle link. A side that
receives a run of training words while up drops to training and sends
training words itself, so a link soft reset or core reset alone retrains
both directions.
The controller forwards its clock centre-aligned on the data, and the FPGA
takes each receive lane through a DELAYF with ``DEL_MODE = "ECLK_CENTERED"``.
While the link is up, a control word with a good CRC must arrive at least
every 640 ``core_clk`` cycles, or the link is declared lost and ``rx_enable``
falls for at least 16 cycles.

Lane test signals
-----------------

The lane test is run by the link core in ``core_clk``, by the receive side
in the link's receive word clock and by the transmit side in its transmit
word clock. Every signal below is a level and crosses through a two-flop
synchronizer.

=================  =====  ===================  ==============================================
Signal             Width  From, to             Meaning
=================  =====  ===================  ==============================================
test_active        1      core to receive      rises with the first LANE_TEST written to the
                                               transmit FIFO, falls when the test ends or is
                                               abandoned
rx_prbs_locked     1      receive to core      all eight checkers locked
tx_prbs            1      core to transmit     send PRBS-31, generators start from their
                                               seeds on the rise
link_up            1      core to receive      the delay stepper moves only while it reads 0
lane_waiting       1      core to management   state waiting
lane_counting      1      core to management   state counting
lane_abandoned     1      core to management   state abandoned, held until TEST reads 0
lane_test          1      management to core   LANE_CONTROL TEST of the link
=================  =====  ===================  ==============================================

The receive side takes no control word into the receive FIFO and detects
no training from when it sees ``test_active`` rise until its lanes have
aligned again on training words. Its lane alignment starts again when it
sees ``test_active`` fall. ``rx_enable`` stays high through a test, so the
receive domain runs on.

Receive delay cells
-------------------

Each receive data lane has a ``DELAYF #(.DEL_MODE("ECLK_CENTERED"))``, whose
preset is 11 taps of 128. Its controls are driven from the receive word
clock domain:

=========  =========================================================
Port       Use
=========  =========================================================
LOADN      low reloads the preset, pulsed at every receive-domain
           reset
MOVE       high for one word clock cycle moves the delay by one tap
DIRECTION  0 one tap more delay, 1 one tap less, held for the whole
           MOVE pulse and one cycle either side
CFLAG      high when the delay is at either end of its range
=========  =========================================================

A stepper per lane moves the cell toward ``11 + offset``, clamped to 0 to
127, at most one tap every 4 word clock cycles, only while the synchronized
``link_up`` is 0 and the domain is out of reset. The lanes are not declared
aligned while any stepper still moves. The simulation model
``tb/models/DELAYF.v`` takes the tap as 45.8 ps, the assumption of the
DELAYG model. The trial of run record ``runs/2026-12-21-delayf-trial``
(``make delayf-trial``) placed, routed and packed two such cells on link
0's receive pins with nextpnr 0.11.1 and ecppack, with LOADN, MOVE and
DIRECTION routed from fabric flops and CFLAG read back, and found the same
DEL_VALUE of 11 taps as DELAYG. The tap size and the sense of DIRECTION on
silicon are not checked by it.

Lane registers port
-------------------

The register bus hands word addresses 0x0200 to 0x02FF to the lane
registers, in ``mgmt_clk``:

=================  =====  =====================================================
Signal             Width  Meaning
=================  =====  =====================================================
lane_select        1      a register access in this range
lane_write         1      the access is a write
lane_address       8      address bits [7:0]
lane_write_data    32
lane_read_data     32     valid one ``mgmt_clk`` cycle after the access, never
                          waiting on another clock domain
=================  =====  =====================================================

Injection signals
-----------------

The injection register lives in ``mgmt_clk`` and crosses to ``core_clk``
through a toggle handshake, like a table edit. Toward the link core:

===================  =====  ======================================================
Signal               Width  Meaning
===================  =====  ======================================================
crc_fault_armed      1      level, a link CRC fault is armed on this link
crc_fault_applied    1      one cycle, the fault went into a unit frame's CRC
crc_fault_seq        12     seq of that frame, with ``crc_fault_applied``
===================  =====  ======================================================

The context, pool and CNP faults are applied in the engine's and the pool's
RAM write paths, never to the data that the pipeline's history or bypass
carries.

Request frames
--------------

A parser takes a frame as RoCEv2 for its port when all of these hold:
destination MAC equals the port's MAC, at most one VLAN tag (TPID 0x8100),
EtherType 0x0800, IPv4 with IHL 5, no fragment (MF clear, offset zero),
protocol 17, destination IP equals the port's IP, UDP destination port 4791,
BTH transport version zero. Frames that fail any of these are ignored
(event 3). A frame that passes but has a bad IPv4 header checksum, a UDP
length that disagrees with the IPv4 total length, a payload over 1,024 bytes,
or a length under the headers it needs is malformed (status 4). Frames under
64 bytes or over 1,522 bytes are malformed. The iCRC sits at the end given by
the IPv4 total length, and any Ethernet padding after it is ignored. Pad
bytes (BTH pad count) are stripped from the stored payload and from
``desc_length``.

The iCRC is the CRC-32 of eight 0xFF bytes, then the IPv4 header with the
type-of-service byte, TTL and header checksum set to all ones, the UDP header
with its checksum set to all ones, the BTH with its eight reserved bits after
the P_Key set to all ones, and everything after the BTH up to the iCRC. The
field holds the ones' complement of the register, least significant byte
first.

Response frames
---------------

Every response is 66 bytes with FCS: Ethernet (destination from the host
table, source the port's MAC, EtherType 0x0800), IPv4 (0x45, type of service
0, total length 48, identification 0, flags 0x4000, TTL 64, protocol 17,
checksum, source the port's IP, destination the host's IP), UDP (source port
0xC000 or'ed with the local QPN's low 14 bits, destination 4791, length 28,
checksum 0), BTH (opcode 0x11, SE 0, M 1, pad 0, version 0, P_Key, reserved
zero, destination QP = remote QPN, A 0, PSN), AETH (syndrome, MSN), iCRC.

========  ===================================================
Kind      AETH syndrome
========  ===================================================
ACK       0b000 then the 5-bit credit code
NAK seq   0x60
NAK inv   0x61
RNR NAK   0b001 then the 5-bit RNR timer from its register
========  ===================================================

The credit code is the largest code of the InfiniBand credit table whose
count does not exceed the queue's room in units (code 0 when the room is
zero).

Engine verdict rules
--------------------

For a descriptor with status good, in this order: the QPN must match a valid
entry (else drop, unknown QP); the P_Key must equal the table value at the
entry's P_Key index (else drop). Then, with ``d = (psn - expected) mod 2^24``:
``d`` in 1 to 2^23 - 1 ahead is out of sequence (NAK seq once per episode,
then silent); ``d`` = 0 is new; anything behind is a duplicate (ACK owed,
units freed). A new packet with a bad opcode or opcode sequence or an
oversized capsule owes NAK invalid request once per episode. A new packet
whose units do not fit (``desc_no_unit`` or ``unit_count`` over the queue's
room) owes an RNR NAK. A new capsule failing the namespace
check is accepted refused. NSID 0 names no namespace (admin and Fabrics
commands) and passes the namespace check. NSID 0xFFFFFFFF names every
namespace and passes only when the host's broadcast bit is set. A no-room
verdict for the expected PSN owes an RNR NAK every time, so a host retrying
into a full queue keeps hearing RNR; it also sets NAK sent, so the packets
behind it stay silent. Otherwise it is accepted: the expected PSN
advances by one, the MSN advances at a message end, the NAK-sent flag
clears, and an ACK is owed. Any status other than good drops the frame with
no change. An uncorrectable ECC error in the selected entry drops the frame.
