Management registers
====================

The management controller reaches every table and setting through an SPI
slave. The slave turns each SPI frame into one access of a 32-bit register
bus in ``mgmt_clk`` (25 MHz). Control and status registers sit in flops, and
the table staging words and every configuration word sit in a small register
RAM that the core side reads through its own port. Nothing that management
writes reaches the traffic path directly: a table edit and a configuration
change each cross to ``core_clk`` through a toggle handshake, while the
staged words stay still, and take effect in one step.

SPI frames
----------

The slave works in mode 0 (SCK idle low, both sides sample on the rising
edge) with SCK up to 6.25 MHz. It oversamples SCK, CS_N and MOSI in
``mgmt_clk`` through a two-flop synchronizer, so CS_N must fall at least
80 ns before the first rising SCK edge and SCK must stay high and low for at
least 80 ns each. A frame starts with CS_N falling and is, MSB first:

======================  ====  =============================================
Part                    Bits  Contents
======================  ====  =============================================
command                 8     0x02 write, 0x03 read, others are ignored
address                 16    word address
write data              32    write frames only
turnaround              8     read frames only, MOSI is ignored
read data               32    read frames only, on MISO
======================  ====  =============================================

MISO changes 80 to 120 ns after each rising SCK edge, so the master has at
least 40 ns of setup at 6.25 MHz. MISO is driven low outside the read data
(the pin is never tri-stated). A write is carried out when CS_N stays low for
43 ns after its 56th rising edge, as the pin and bank plan requires of the
master, while a read whose CS_N rises before the data is dropped. Each frame
carries one access, and further clocks are ignored until CS_N rises. The
turnaround byte covers the longest read, a statistics counter, which takes at
most 16 ``mgmt_clk`` cycles.

For example, to release the PHYs and both controllers we write 0x00003800 to
CONTROL (address 0x0003). MOSI carries the seven bytes 02 00 03 00 00 38 00.
To read ID, MOSI carries 03 00 00 and then eight more clocks of anything,
and during the last 32 clocks MISO returns 4E 56 4D 46.

Register map
------------

Addresses are word addresses. Unused addresses read zero and ignore writes,
and so do unused bits. The reset column gives the value after the FPGA is
configured. Which reset restores what is given under "Resets" below.

=====================  =================  ======  ==========  ===================================
Address                Name               Access  Reset       Contents
=====================  =================  ======  ==========  ===================================
0x0000                 ID                 RO      0x4E564D46  "NVMF"
0x0001                 VERSION            RO      0x00010100  register map version 1.1
0x0002                 SCRATCH            RW      0x00000000  free for software
0x0003                 CONTROL            RW      0x00000000  resets, see below
0x0004                 STATUS             RO      --          locks, links, core reset
0x0010                 TABLE_COMMAND      RW      0x00000000  a write commits the staged edit
0x0011                 TABLE_STATUS       RO      0x00000000  busy and result of the last edit
0x0012                 TABLE_INDEX        RW      0x00000000  [12:0] location or table index
0x0013                 TABLE_INDEX2       RW      0x00000000  [12:0] move destination
0x0014 to 0x0017       TABLE_DATA0 to 3   RW      0x00000000  data bits [31:0] to [127:96]
0x0018 to 0x001B       TABLE_MASK0 to 3   RW      0x00000000  mask bits [31:0] to [127:96]
0x001C to 0x001F       TABLE_RDATA0 to 3  RO      0x00000000  read data bits [31:0] to [127:96]
0x0020                 CONFIG_APPLY       RW      0x00000000  a write applies the configuration
0x0021                 ECC_FLAG           RW1C    0x00000000  context entry with an ECC error
0x0022                 MDIO_COMMAND       RW      0x00000000  a write starts an MDIO frame
0x0023                 MDIO_STATUS        RO      0x00000000  busy and read data
0x0024                 POOL_ECC_FLAG      RW1C    0x00000000  pool word with an ECC error
0x0025                 INJECT_CONTROL     RW      0x00000000  arms a fault, shows its state
0x0026                 INJECT_TARGET      RW      0x00000000  location, QPN or link of the fault
0x0027                 INJECT_LOCATION    RO      0x00000000  where the fault was applied
0x0040 + 4p            PORT_MAC_LO(p)     RW      0x00000000  MAC bits [31:0] of port p
0x0041 + 4p            PORT_MAC_HI(p)     RW      0x00000000  [15:0] MAC bits [47:32] of port p
0x0042 + 4p            PORT_IP(p)         RW      0x00000000  IPv4 address of port p
0x0060                 RNR_TIMER          RW      0x00000005  [4:0] RNR NAK timer code
0x0061                 ECN_CONTROL        RW      0x00000000  [0] ENABLE, 1 sends CNPs
0x0062                 ECN_INTERVAL       RW      0x00000012  [6:0] CNP interval in ticks
0x0063                 ECN_DSCP           RW      0x00000030  [5:0] DSCP of the CNP
0x0080 + q             QUEUE_LIMIT(q)     RW      0x000001BC  [8:0] unit limit of queue q (444)
0x0100 + n             STAT(n)            RO      0x00000000  event counter n, see below
0x0200 + l             LANE_CONTROL(l)    RW      0x00000000  lane test and scan of link l
0x0202                 SCAN_DWELL         RW      0x00000400  [15:0] words counted at each tap
0x0204 + l             LANE_STATUS(l)     RO      0x00000000  lane test state of link l
0x0206 + l             LANE_SNAPSHOT(l)   RW      0x00000000  takes a snapshot of link l's counts
0x0210 + 8l + k        LANE_DELAY(l,k)    RW      0x00000000  [7:0] tap offset of receive lane k
0x0220 + 8l + k        LANE_ERRORS(l,k)   RO      0x00000000  [15:0] bit errors of receive lane k
0x0230 + l             LANE_WORDS(l)      RO      0x00000000  words checked on link l
0x0240 + 32l + 4k + w  LANE_MAP(l,k,w)    RO      0x00000000  taps 32w to 32w + 31 of lane k
=====================  =================  ======  ==========  ===================================

Ports are numbered 0 to 7 and queues 0 to 63. A MAC address is written with
its first byte on the wire as the most significant byte, so 02:00:5E:10:20:35
is PORT_MAC_HI = 0x0200 and PORT_MAC_LO = 0x5E102035.

CONTROL holds the soft resets. They are levels in ``mgmt_clk``, and the top
level synchronizes each into the domain it resets. The PHYs and the storage
controllers stay in reset after configuration until software releases them,
so that the tables and addresses can be loaded first.

A port soft reset stops at the receive side. The parser of the port is not
reset, and it closes a frame that the reset cuts off with a cut-off mark.
The response builder, its owed bitmap, the transmit FIFO and the transmit
MAC of the port are not reset either, so the responses and CNPs that the
port owes still go out.

=======  =============  ========================================================
Bits     Name           Meaning
=======  =============  ========================================================
[7:0]    PORT_SOFT_RST  1 holds the receive side of port p (receive MAC,
                        frame FIFO) in reset
[9:8]    LINK_SOFT_RST  1 holds backend link l in reset
[10]     CORE_SOFT_RST  1 holds the whole ``core_clk`` domain in reset
[11]     PHY_RST_N      drives the PHY reset pin, 0 holds the PHYs in reset
[13:12]  CTRL_RST_N     drives the controller reset pins, 0 holds them in reset
=======  =============  ========================================================

STATUS shows ``pll_lock`` in bits [2:0] (core PLL, then link PLLs 0 and 1 in
the top level's order), ``link_up`` in bits [4:3] and, in bit [5], that the
core is in reset. All of them are synchronized into ``mgmt_clk``.

Table edits
-----------

A table edit is staged in TABLE_INDEX, TABLE_INDEX2, TABLE_DATA and
TABLE_MASK and committed by one write to TABLE_COMMAND. The core side then
reads the staged words, presents them as one operation on the ``mop_*``
port and writes the engine's read data to TABLE_RDATA. The engine sees the
whole edit at once, so a lookup never meets half an entry. The codes and
the layouts of ``mop_data`` are those of "Block interfaces", section
"Management to engine".

=======  ======  ==========================================================
Bits     Name    Meaning
=======  ======  ==========================================================
[2:0]    CODE    context: 0 read, 1 write, 2 masked write, 3 invalidate,
                 4 move; other tables: 0 read, 1 write
[6:4]    TABLE   0 context, 1 namespace, 2 access row half, 3 host, 4 P_Key
=======  ======  ==========================================================

TABLE_STATUS tells software when the edit is done and how it went:

=======  ========  ========================================================
Bits     Name      Meaning
=======  ========  ========================================================
[0]      BUSY      an edit is out, or the core is in reset
[1]      REFUSED   the last write to TABLE_COMMAND came while BUSY was set
                   and was not carried out
[2]      ABORTED   a core reset came before the engine finished the edit,
                   which then did not take effect
[5:4]    RESULT    ``mop_status`` of the last edit: 0 done, 1 ECC corrected,
                   2 ECC uncorrectable, 3 refused by the engine
=======  ========  ========================================================

For example, a masked write that sets the queue of the context entry at
location 0x0ABC to 5 (bits [114:109]) stages TABLE_INDEX = 0x0ABC,
TABLE_DATA3 = 0x0000A000, TABLE_MASK3 = 0x0007E000 with the other data and
mask words zero, writes 0x00000002 to TABLE_COMMAND and polls TABLE_STATUS
until BUSY is clear. An edit takes well under 1 µs when the engine answers
at once, so the first poll normally finds it done.

Writes to the staging words wait on the bus while an edit is out, so the
staged words never change under the core. TABLE_RDATA is valid once BUSY is
clear and ABORTED is not set. Writes to it are ignored. What an edit that
meets a core reset reports is given in the specification, section Resets.

Configuration
-------------

PORT_MAC, PORT_IP, RNR_TIMER, the three ECN registers and QUEUE_LIMIT are
written into the register RAM first and reach the traffic path only when
CONFIG_APPLY is written. The core side then copies all 128 configuration
words into a staging copy, about 2.8 µs, and moves the whole copy to its
outputs in one ``core_clk`` cycle. A port therefore never sees half a MAC
address, and several ports can be changed together. Reading CONFIG_APPLY returns:

=======  ========  ========================================================
Bits     Name      Meaning
=======  ========  ========================================================
[0]      BUSY      an apply is out, or the core is in reset
[1]      REFUSED   the last apply came while BUSY was set and did nothing
[2]      ABORTED   a core reset came before the apply was done, and the
                   outputs kept their old values
=======  ========  ========================================================

The queue limit resets to 444, which is the number of units one link may
hold. The admission rule already caps each link at 444 units, so with this
value a lone busy queue can use its whole link, which is what a 4 KB write
burst needs (68 units at the 1,024-byte path MTU). Software lowers the
limits when several queues share a link and need a fair share.

The RNR timer resets to code 5 (0.06 ms). A link that is full drains its 444
units of 76 bytes in 444 x 76 B / 600 MB/s = 56 µs, so a host that was told
to wait finds room on its retry.

The ECN registers set how congestion notification packets (CNPs) are sent.
The rule that decides when a QP is owed a CNP is given in the specification,
section "Congestion notification". ECN handling is off after configuration.

============  ======  ========  ==============================================
Register      Bits    Name      Meaning
============  ======  ========  ==============================================
ECN_CONTROL   [0]     ENABLE    1 lets CE-marked requests claim CNPs and lets
                                the ACK reads send them
ECN_INTERVAL  [6:0]   INTERVAL  shortest spacing of two CNPs of one QP, in
                                ticks of 256 ``core_clk`` cycles (2.731 µs),
                                0 to 124
ECN_DSCP      [5:0]   DSCP      DSCP field of the CNP's IPv4 header
============  ======  ========  ==============================================

A write of any value above 124 to ECN_INTERVAL is stored as 124, and reads
back as 124, because the interval plus the guard of 3 ticks must stay below
the 128-tick wrap of the tick counter. The whole 32-bit value is compared,
so 0x00000100 is stored as 124 too. The default of 18 ticks is 49.2 µs. A new interval
applies from the first due check after the apply, and a new DSCP to the
next CNP built.

Other registers
---------------

ECC_FLAG holds the location of the first context entry that the engine
found uncorrectable since the flag was last cleared. Writing it with bit 31
set clears it and lets the next flag in. Flags that arrive while one is
held are lost, but each is counted in STAT(99).

=======  ========  ========================================================
Bits     Name      Meaning
=======  ========  ========================================================
[12:0]   LOCATION  location of the entry, valid with VALID
[31]     VALID     a flag is held
=======  ========  ========================================================

POOL_ECC_FLAG works the same way for the command pool. It holds the first
72-bit pool word that the backend found uncorrectable since it was last
cleared, and further flags are counted in STAT(104) only. The unit goes to
its link with the poison mark, so the controller completes its command with
an error, and the flag tells software which unit it was. For example, VALID
with 0x00000C05 names word 3 of unit 5.

=======  ========  ========================================================
Bits     Name      Meaning
=======  ========  ========================================================
[9:0]    UNIT      pool unit, valid with VALID
[12:10]  WORD      72-bit word of the unit, 0 first
[31]     VALID     a flag is held
=======  ========  ========================================================

MDIO_COMMAND starts a clause 22 frame on the shared MDIO bus when it is
written while MDIO_STATUS shows the master idle. MDC runs at 1.5625 MHz
(``mgmt_clk`` / 16) and a frame, with its 32-bit preamble, takes 41 µs.

=========  ==========  ===================================================
Register   Bits        Meaning
=========  ==========  ===================================================
COMMAND    [15:0]      write data
COMMAND    [20:16]     register address
COMMAND    [25:21]     PHY address
COMMAND    [26]        1 read, 0 write
STATUS     [15:0]      data of the last read
STATUS     [31]        busy
=========  ==========  ===================================================

Error injection
---------------

Management arms a one-shot fault with INJECT_CONTROL, against the target
written in INJECT_TARGET beforehand. The targets, where each fault lands
and how it shows are given in the specification, section Error injection.

=======  ========  ============================================================
Bits     Name      Meaning
=======  ========  ============================================================
[1:0]    TARGET    0 context entry, 1 pool word, 2 CNP word, 3 link CRC
[2]      DOUBLE    two bits instead of one, targets 0 and 1 only
[5:4]    STATE     read only: 0 idle, 1 armed, 2 applied, 3 overwritten
[6]      REFUSED   read only: the last write was refused and did nothing
[31]     ARM       write only: 1 arms the fault of TARGET and DOUBLE, 0
                   disarms a fault that is armed and not yet applied
=======  ========  ============================================================

An arm is refused for target 0 or 2 with a location of 4,096 or more (a
stash slot or no location at all) and for DOUBLE with target 2 or 3. Any
write of INJECT_CONTROL is refused while the core is in reset, or while the
previous one is still crossing to the core, which takes a few ``mgmt_clk``
cycles. A refused write leaves STATE as it was. A new arm replaces a fault
that is armed and not applied, and an arm after applied or overwritten
starts anew. TARGET and DOUBLE read back the last arm that was
taken. INJECT_TARGET must not change while a fault is armed.

===============  =======  ======================================================
Register         Bits     Meaning
===============  =======  ======================================================
INJECT_TARGET    [12:0]   table location, targets 0 and 2
INJECT_TARGET    [23:0]   QPN, target 1
INJECT_TARGET    [0]      link, target 3
INJECT_LOCATION  [12:0]   location, targets 0 and 2
INJECT_LOCATION  [9:0]    unit, target 1
INJECT_LOCATION  [12:10]  72-bit word of the unit as in POOL_ECC_FLAG, target 1
INJECT_LOCATION  [11:0]   seq of the unit frame, target 3
===============  =======  ======================================================

INJECT_LOCATION is latched when the fault is applied and keeps its value
until the next fault is applied. For example, to have QP 0x000777, which
writes to a scratch namespace, send one poisoned capsule, software writes
0x00000777 to INJECT_TARGET and 0x80000005 to INJECT_CONTROL (pool word,
DOUBLE, ARM). The read returns 0x00000015 until the QP's next frame is
written, then 0x00000025. STAT(104) and POOL_ECC_FLAG then name the same
unit and word as INJECT_LOCATION, and the unit is sent poisoned.

Lane test and eye scan
----------------------

Each link has its own lane test registers, and SCAN_DWELL is shared. The
test, the receive delays and the scan are described in the specification,
and the PRBS and the controller's part in the interface document.

=============  ======  =========  ==================================================
Register       Bits    Name       Meaning
=============  ======  =========  ==================================================
LANE_CONTROL   [0]     TEST       1 runs a lane test on the link, 0 ends it
LANE_CONTROL   [1]     SCAN       write 1 to start a scan while the test is
                                  counting, reads 1 while the scan runs
SCAN_DWELL     [15:0]  DWELL      words counted at each tap, 0 taken as 1
LANE_STATUS    [0]     WAITING    LANE_TEST repeated, checkers not yet locked
LANE_STATUS    [1]     COUNTING   both sides send PRBS-31, errors counted
LANE_STATUS    [2]     ABANDONED  the test failed to lock or was cut short by a
                                  loss, held until TEST is cleared
LANE_STATUS    [3]     SCAN_BUSY  a scan runs, from the last snapshot
LANE_STATUS    [4]     SCAN_DONE  the map is complete, from the last snapshot
LANE_STATUS    [15:8]  LOCKED     checker of lane k locked, from the last snapshot
LANE_STATUS    [31]    STALE      the last snapshot got no fresh answer
LANE_SNAPSHOT  [0]     BUSY       read only: a snapshot is out
LANE_SNAPSHOT  [1]     STALE      read only: as in LANE_STATUS
LANE_DELAY     [7:0]   OFFSET     signed tap offset from the preset of 11 taps
LANE_ERRORS    [15:0]  ERRORS     bit errors of the lane, saturating at 65,535
LANE_WORDS     [31:0]  WORDS      words checked, saturating at 2^32 - 1
LANE_MAP       [31:0]  MAP        bit b is tap 32w + b: 1 errors seen or no lock
=============  ======  =========  ==================================================

WAITING, COUNTING and ABANDONED come from the link core through a
synchronizer and are always current. All three read 0 while no test runs.
Every write of LANE_CONTROL writes TEST, so software starts a scan with 3
to keep the test running. SCAN_DONE is cleared by the next scan start or
test start. While a scan runs, LANE_ERRORS and LANE_WORDS keep the values
from before it, and they count on after it.

The counts, locks, scan flags and the map live in the link's receive word
clock domain, whose clock stops while the controller reboots. Software
therefore reads them through a snapshot. A write of any value to
LANE_SNAPSHOT(l) asks link l's receive domain to copy them into a holding
register, and BUSY reads 1 until the answer has come back, at most 64
``mgmt_clk`` cycles (2.56 µs). With no answer by then the registers keep
their previous values and STALE is set, until a later snapshot completes.
While the receive domain is in reset with its clock running, the answer
comes at once but marked stale, with the same outcome. A write while a
request is out sends no second request. The one that is out stands for it,
and BUSY then waits up to 64 cycles from the later write. An answer that
comes after BUSY has cleared is dropped. No register read, and no
statistics read, ever waits for a snapshot. LANE_MAP is read straight from
the scan's map RAM and is valid once a snapshot shows SCAN_DONE.

The delay of lane ``k`` is 11 + OFFSET taps, clamped to 0 to 127. OFFSET 0,
the reset value, keeps the preset of release 1.1. A new value is applied at
the next training, or at once in a lane test. With the tap assumed to be
45.8 ps, OFFSET 0x12 (18) delays the lane by about 0.82 ns, half a bit time,
more than the preset, and 0xF5 (-11) takes the delay to tap 0.

For example, a scan of link 0 at the default dwell runs as follows:

1. Write 1 to LANE_CONTROL(0) (0x0200) and read LANE_STATUS(0) (0x0204)
   until COUNTING is set. This needs no snapshot.
2. Write 3 to LANE_CONTROL(0) to start the scan.
3. About 1 ms later, write LANE_SNAPSHOT(0) (0x0206), wait until its BUSY
   is clear, and repeat until LANE_STATUS(0) shows SCAN_DONE with STALE
   clear.
4. Read LANE_MAP(0,k,w) at 0x0240 + 4k + w. For lane 3, taps 32 to 63 are
   at 0x024D.
5. Write each lane's chosen offset to LANE_DELAY(0,k) at 0x0210 + k and
   write 0 to LANE_CONTROL(0). The link retrains with the new delays.

Statistics counters
-------------------

STAT(n) is a 32-bit wrapping count of pulses on ``stat_event[n]``, for n
from 0 to 159. The counters are kept in ``core_clk`` and read through their
own handshake. A read returns the total at most 173 ``core_clk`` cycles
(1.85 µs) old, because each index has a small prescaler in flops that is
added to its total once every 165 cycles. Every index may pulse in every
cycle. While the core is in reset a counter reads zero and events are not
counted. After a core reset the counters start again from zero, although a
read in the first 1.85 µs may still return the total from before the reset.
Indices 145 to 159 have no counter and always read zero.

================  ==============================================================
Address           Counter
================  ==============================================================
0x0100 + 12p      port p frames received (good or not)
0x0101 + 12p      port p FCS errors
0x0102 + 12p      port p iCRC errors
0x0103 + 12p      port p frames ignored (not RoCEv2 for this port)
0x0104 + 12p      port p malformed, runt or oversize frames
0x0105 + 12p      port p frames cut off (FIFO overflow or reset)
0x0106 + 12p      port p packets accepted
0x0107 + 12p      port p duplicates
0x0108 + 12p      port p out of sequence
0x0109 + 12p      port p RNR
0x010A + 12p      port p dropped by the engine (P_Key, unknown QP, ECC, invalid)
0x010B + 12p      port p response frames sent, CNPs included
0x0160            unknown QP
0x0161            P_Key mismatch
0x0162            context ECC corrected
0x0163            context ECC uncorrectable
0x0164            capsules refused for namespace access
0x0165            invalid requests
0x0166            reserved, never counted (reads zero)
0x0167            pool ECC corrected
0x0168            pool ECC uncorrectable
0x0169            pool empty at allocation (a parser found its prefetch empty)
0x016A + 8l       link l unit frames sent (first send)
0x016B + 8l       link l unit frames resent
0x016C + 8l       link l units returned to the pool, by an ACK or a TRAIN_RESUME
0x016D + 8l       link l control word CRC errors
0x016E + 8l       link l NAKs received
0x016F + 8l       link l replay timeouts
0x0170 + 8l       link l declared lost
0x0171 + 8l       link l trained
0x017A + l        link l poisoned unit frames sent, resends included
0x017C + l        link l lost for want of control words
0x017E to 0x017F  reserved indices 126 and 127, no event, read zero
0x0180 + p        port p CE-marked requests with good status (FCS, iCRC, format)
0x0188 + p        port p CNPs sent
0x0190            CNP word parity errors
0x0191 to 0x019F  reserved indices 145 to 159, never counted (read zero)
================  ==============================================================

Here p is the port (0 to 7) and l the link (0 or 1), so for example the
response frames sent by port 2 are at 0x0100 + 24 + 11 = 0x0123, and the
CNPs sent by port 2 at 0x018A. A CE-marked request is counted by its parser
when its descriptor goes to the engine, whatever the engine decides. A CNP
is counted both at 0x0188 + p and among the response frames of its port.
A unit frame counts at 0x016A + 8l or 0x016B + 8l when the link fetches its
unit from the pool for sending. A unit fetched just before a loss therefore
counts as sent although it never reached the lanes, and counts again as
resent after the training.

Resets
------

A reset of one domain leaves the other domain's work intact, and a request
that is out when a reset comes runs once or not at all.

==========================  ======================  =========================
Item                        Management reset        Core reset
==========================  ======================  =========================
SCRATCH, CONTROL, flags     reset values            kept
register RAM (staging,      kept                    kept
configuration words)
configuration outputs       kept                    kept
statistics counters         kept                    cleared, not counting
                                                    while in reset
edit or apply that is out   carried out once, its   finished with its status
                            status is lost          if the engine had answered,
                                                    otherwise dropped with
                                                    ABORTED set
ECC flags that are held     cleared                 kept
LANE_CONTROL, SCAN_DWELL,   kept                    kept
LANE_DELAY
lane test                   runs on                 stopped, state off, a
                                                    TEST left set starts
                                                    nothing until cleared
snapshot copies (bits       reset values            kept
[31] and [15:3] of
LANE_STATUS, LANE_ERRORS,
LANE_WORDS, LANE_MAP)
the injection registers     reset values            an armed fault disarmed
                            (the core reset that    (STATE idle), an applied
                            comes with it disarms   or overwritten one and
                            the fault)              INJECT_LOCATION kept
==========================  ======================  =========================

Commits and applies written while the core is in reset are refused (BUSY
reads 1), and so are arms of an injection fault (REFUSED reads 1). The
register RAM, the configuration outputs and the lane test settings take
their reset values only when the FPGA is configured. A management reset
never comes alone in the built image, because its only source, ``rst_n``,
resets the core too.

A link's receive domain is reset whenever the link is lost or held. Its
checkers then lose their lock and a scan stops (SCAN_BUSY clear), but the
counts, SCAN_DONE and the map keep their values until the next test start.
LANE_DELAY keeps its values, and the delay cells return to them at the next
training.

Clock crossings
---------------

Six toggle handshakes cross between ``mgmt_clk`` and ``core_clk``: table
edit, configuration apply, statistics read and injection arm toward the
core, the context and pool ECC flags back. The injection handshake also
brings the fault's state and location back to ``mgmt_clk``. Each link has
a snapshot handshake between ``mgmt_clk`` and its receive word clock, whose
answer may never come, so its ``mgmt_clk`` side gives up after 64 cycles. Each toggle goes through a two-flop synchronizer. The source toggle is
never reset, and a destination in reset copies the synchronized source
toggle, so a reset release never makes an edge. The data beside each toggle
is held still from the toggle until its answer and is read without a
synchronizer:

======================================  ================  ================
Signals                                 From              Held while
======================================  ================  ================
TABLE_COMMAND code and table            ``mgmt_clk``      edit is out
statistics index                        ``mgmt_clk``      read is out
statistics value, edit result,          ``core_clk``      until the next
"done" flags of edit and apply                            request
ECC flag locations                      ``core_clk``      flag is held
register RAM port B                     dual-clock RAM    --
======================================  ================  ================

STATUS inputs and the lane test states are synchronized bit by bit.
LANE_CONTROL, SCAN_DWELL and LANE_DELAY reach the link domains with their
own synchronization, not through CONFIG_APPLY. The clock and reset plan
lists every crossing. The register RAM is one
dual-clock block RAM, port A in ``mgmt_clk`` and port B in ``core_clk``, and
the two sides never write the same word.
