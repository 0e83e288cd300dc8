Clock and reset plan
====================

The image runs on fifteen fabric clocks and four edge clocks. The 25 MHz
oscillator is the management clock and the reference of three PLLs. PLL A
makes the 125 MHz transmit clock and the 93.75 MHz core clock, and PLL L and
PLL R each make the 300 MHz edge clock of one outbound link. Each RGMII port
brings its own 125 MHz receive clock, and each inbound link brings its own
300 MHz forwarded clock. A CLKDIVF halves every edge clock into the 150 MHz
word clock that the gearboxes and their FIFOs use.

Almost everything runs in ``core_clk``. The other domains hold only what has
to sit next to the pins (the MACs, the gearboxes and word alignment, the SPI
slave and MDIO), and each of them meets ``core_clk`` through a dual-clock FIFO
or a handshake. No two clocks are treated as related, not even the two outputs of
PLL A, and every crossing below is built for unrelated clocks.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 17 10 27 12 34

   * - Clock
     - Frequency
     - Source
     - Network
     - Drives
   * - ``mgmt_clk``
     - 25 MHz
     - ``clk25`` pin B3 (board oscillator)
     - primary
     - SPI slave, register bus, register RAM port A, MDIO, and the reference
       of PLL A, L and R
   * - ``tx_clk``
     - 125 MHz
     - PLL A CLKOP
     - primary
     - eight transmit MACs and their ODDRX1F, read side of the sixteen
       transmit FIFOs
   * - ``core_clk``
     - 93.75 MHz
     - PLL A CLKOS
     - primary
     - parsers, context engine, tables, pool and queues, link cores,
       response builders, statistics, core side of management
   * - ``rx_clk[n]``
     - 125 MHz
     - ``rgmii_rxc[n]`` on a PCLKT pin
     - primary
     - IDDRX1F of port n, receive MAC, write side of the frame FIFO
   * - ``link_tx_eclk[l]``
     - 300 MHz
     - PLL L (link 0) or PLL R (link 1) CLKOP, ECLKSYNCB
     - edge, ECLK0
     - ODDRX2F of the eight lanes and the forwarded clock
   * - ``link_tx_sclk[l]``
     - 150 MHz
     - CLKDIVF of ``link_tx_eclk[l]``
     - primary
     - ODDRX2F word side, word serializer, read side of the transmit FIFO
   * - ``link_rx_eclk[l]``
     - 300 MHz
     - ``link_rx_clk[l]`` on a PCLKT pin, ECLKSYNCB
     - edge, ECLK1
     - IDDRX2F of the eight lanes
   * - ``link_rx_sclk[l]``
     - 150 MHz
     - CLKDIVF of ``link_rx_eclk[l]``
     - primary
     - IDDRX2F word side, word alignment, write side of the receive FIFO,
       activity counter

The primary network carries eight receive clocks, ``tx_clk``, ``core_clk``,
``mgmt_clk`` and the four word clocks, 15 of the 16 that the LFE5U-85F has.
Packing the current RTL for place and route promoted exactly these fifteen
nets and used 15 DCCA, and it put the four edge clocks on ECLK0 and ECLK1 of
banks 6 and 3. One primary clock is therefore spare, and any new clock (an
ECN interval timer, say) must be made from an existing one with a clock
enable.

The modules that work on a word clock (``link_tx_word``, ``link_rx_word``) also
take the edge clock at their ports, as the requirements ask for every port on
a divided clock, although their logic uses only the word clock.

PLLs
----

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 18 36

   * - PLL
     - nextpnr bel
     - VCO
     - Dividers
     - Outputs
   * - PLL A
     - ``X1/Y4/EHXPLL_UL``
     - 750 MHz
     - CLKI 1, CLKFB 5, CLKOP 6, CLKOS 8
     - ``tx_clk`` 125 MHz, ``core_clk`` 93.75 MHz
   * - PLL L
     - ``X2/Y94/EHXPLL_LL``
     - 600 MHz
     - CLKI 1, CLKFB 12, CLKOP 2
     - ``link_tx_eclk[0]`` 300 MHz to bank 6
   * - PLL R
     - ``X124/Y94/EHXPLL_LR``
     - 600 MHz
     - CLKI 1, CLKFB 12, CLKOP 2
     - ``link_tx_eclk[1]`` 300 MHz to bank 3

With feedback from CLKOP, the VCO runs at 25 MHz times CLKFB times the CLKOP
divider (25 x 5 x 6 = 750 MHz for PLL A). The bels are fixed by
attributes in ``rtl/top``, because nextpnr otherwise moves PLL A and PLL L
into the wrong corners. The upper-right PLL is spare. Because ``clk25``
also drives logic, nextpnr promotes it to a global and all three PLLs take their
reference from the primary network rather than from the dedicated pin path of
PLL A. The pin and bank plan explains why that is accepted.

Every PLL lock output is used twice. It holds the reset of the domains it
clocks, and it reaches the STATUS register through a synchronizer.

Resets
------

Every domain has its own reset, asserted asynchronously and released after
three edges of its own clock by a ``reset_sync``. Behind it every unit of
the domain has a ``reset_sync`` of its own, so no reset net spans two units
and the units leave reset together, three edges after the domain. The
synchronizer's process carries a keep attribute, because Yosys otherwise
merges synchronizers with the same clock and input back into one. Its
stages hold the reset high and its output is their inverse. Synthesis puts
an inverter on every active-low reset to drive the flops' LSR, which then
cancels ours, so every LSR of a unit is driven by the last stage itself and
no LUT on a reset net can be placed away from it. In the synthesized image
of 8e10851, 8,722 of the 49,436 flip-flops have an asynchronous reset, on
130 nets (``scripts/reset_fanout.py``). The largest unit reset is the
pool's, which drives 981, then management's with 847 (the lane registers
included), the statistics' 332, each link's receive word clock reset 318
and each parser's 279. At 116d23e the pool's drove 926 of 7,590. Before the unit synchronizers, at fd5777c, the core reset alone
drove 11,637 (run record ``runs/2026-12-20-ooc-mac-parser-mgmt.md``). The rules for what a reset of
one domain alone may do are those of the specification, section Resets.
The table gives the sources of each reset as built.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Reset (instance)
     - Clock
     - Asserted by
     - Reaches
   * - ``mgmt_reset``
     - ``mgmt_clk``
     - ``rst_n``
     - SPI slave, register bus, MDIO, and the ``mgmt_clk`` side of the
       handshakes as a level
   * - ``core_reset``
     - ``core_clk``
     - ``rst_n``, PLL A lock, CONTROL core soft reset
     - the unit resets of ``core_clk`` below, nothing else
   * - ``engine_reset``, ``backend_reset``, ``management_reset``,
       ``statistics_reset``
     - ``core_clk``
     - ``core_rst_n``
     - context engine, backend (pool, queues, link cores), core side of
       management, statistics
   * - ``receive[n].parser_reset``
     - ``core_clk``
     - ``core_rst_n``
     - parser n, read side of frame FIFO n
   * - ``transmit[n].builder_reset``
     - ``core_clk``
     - ``core_rst_n``
     - response builder n with its owed bitmap
   * - ``transmit[n].fifo_core_reset``
     - ``core_clk``
     - ``core_rst_n``
     - write side of both transmit FIFOs of port n
   * - ``tx_reset``
     - ``tx_clk``
     - ``rst_n``, PLL A lock
     - the eight ``transmit[n].mac_reset``, nothing else
   * - ``transmit[n].mac_reset``
     - ``tx_clk``
     - ``tx_rst_n``
     - transmit MAC n, read side of both transmit FIFOs of port n
   * - ``receive[n].rx_reset``
     - ``rx_clk[n]``
     - ``rst_n``, CONTROL port soft reset n
     - receive MAC n, write side of frame FIFO n
   * - ``link_reset_sync`` (two-flop)
     - ``core_clk``
     - CONTROL link soft resets
     - ``link_hold`` of each link core, the register ``tx_fifo_rst_n`` and the
       transmit word clock reset
   * - ``link[l].transmit.sclk_reset``
     - ``link_tx_sclk[l]``
     - the backend's unit reset, PLL L or R lock, link hold
     - word serializer and ODDRX2F, read side of the transmit FIFO
   * - ``link[l].receive.sclk_reset``
     - ``link_rx_sclk[l]``
     - ``rx_enable`` from the link core
     - IDDRX2F, word alignment, write side of the receive FIFO, and from
       release 1.2 the PRBS checkers, delay steppers (LOADN of every
       DELAYF) and scan
   * - ``link[l].receive.monitor_reset``
     - ``link_rx_sclk[l]``
     - the backend's unit reset
     - activity counter only

``rx_enable`` is low while the core is in reset, while the link is held, and
until the clock monitor has seen 256 good ``core_clk`` cycles of activity, so
the receive word clock domain never runs on a clock that has just come back.
From release 1.2 it also falls for at least 16 ``core_clk`` cycles when the
link is lost for want of control words, and it stays high through a lane
test.
The activity counter has its own reset so that it keeps toggling while the
rest of its domain is held, which is what lets the monitor see the clock
return.

Each side of a crossing FIFO takes the far side's reset through a
``reset_sync`` of its own and ANDs it with its own reset, which is already
released in its clock (``fifo_reset``, in both ``frame_fifo`` and
``async_fifo``). No reset then runs into a synchronizer of its own clock,
a path that nextpnr times as ordinary logic. Either reset therefore resets
both pointers, and each side's ready stays low until the other side's
release has crossed back through a two-flop synchronizer. A side whose ready
is low does not move, so the two Gray pointers never disagree. Ready rises one
far-side edge and two near-side edges after the later release (specification,
section Resets), which is what an access in the first cycle after a reset
waits for.

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``mgmt_rst_n`` and ``tx_rst_n`` never fall alone in the built image.
``mgmt_reset`` has only the pin as its source, and ``tx_reset`` has the pin and
PLL A lock, both of which also reset the core. The handshakes and FIFOs are
still built for a lone reset on either side, as the specification's table
requires, and a later soft reset of these domains would need no change to
them.

A port soft reset (CONTROL bit n) resets the receive side of port n alone:
receive MAC n and both sides of frame FIFO n. The parser is not reset. It
sees the FIFO's ready fall, closes the frame with a cut-off mark and frees
its units, as the specification's row for ``rx_clk[n]`` says. Builder n and
transmit port n are not touched, so the responses the port owes and the
frames already read go out as if nothing had happened.

A core soft reset (CONTROL bit 10) resets every FIFO that has a ``core_clk``
side, both link cores (so both links retrain with an empty replay list), the
builders and the statistics, while ``rx_clk`` and ``tx_clk`` logic only waits
for ready. The register bus answers busy to commits and applies and returns
zero for statistics reads, because the core reset reaches ``mgmt_clk`` from
a flop on it (``core_out_of_reset``) through ``management.status_sync``.

A link soft reset (CONTROL bit 8 + l) is synchronized into ``core_clk`` first.
The link core then declares the link lost, ``tx_fifo_rst_n`` resets the
transmit FIFO, the transmit word clock domain is held, and ``rx_enable`` falls,
which holds the receive word clock domain and resets the receive FIFO. Queues
and the replay list stay as they are. Loss of the inbound clock does the same
to the receive side through ``rx_enable``, and loss of PLL L or R lock does it
to the transmit side.

Clock crossings
---------------

Four methods are used, and every crossing is one of them.

- Dual-clock FIFO with Gray pointers. ``async_fifo`` keeps its words in LUT
  RAM and reads them combinationally. ``frame_fifo`` keeps them in a block RAM
  with a registered read. Each side keeps a binary pointer that addresses the
  RAM and a registered Gray copy that crosses through ``sync_bit``. Full and
  empty are decided in each side's own clock from the synchronized Gray
  pointer.
- Two-flop synchronizer (``sync_bit``, or the reset-done stages of each
  FIFO). Both flops carry ``async_reg``, and the first stage feeds
  only the second. It carries levels and single toggles, and Gray pointers.
- Toggle handshake with stable data (``mgmt_handshake``). The source flips its
  toggle once per request and holds the request data until the answer toggle
  has come back. The data itself crosses as a quasi-static path with no
  synchronizer.
- Reset synchronizer (``reset_sync``), three ``async_reg`` stages with
  asynchronous assertion.

Note that the link core registers the receive FIFO's output word in every
cycle (``control_type``, ``control_value``, ``ack_span``, ``credit_step``),
also while the FIFO is empty and the writer may be filling that very slot.
Those registers can then go metastable. This is harmless because they are
used only in the cycle after a read, which ``control_valid`` marks, and the
check does not look for it.

The bound column gives what the design needs from the routed delay. For a
Gray pointer the skew between its bits must stay under one period of the
destination clock, so that a sample never sees two steps at once. For data
read out of a FIFO or held by a handshake, the data must settle before the
pointer or toggle has passed its two synchronizer stages, which gives a bound
of two destination periods. The periods are 8.00 ns (``rx_clk``, ``tx_clk``), 10.67 ns
(``core_clk``), 6.67 ns (word clocks) and 40 ns (``mgmt_clk``). The routed
delay column gives the worst path that nextpnr reports between the two clocks
of the row (see Routed delays below). Instance paths are those of the
flattened netlist, and ``[n]`` and ``[l]`` stand for the eight ports and the
two links.

.. list-table::
   :header-rows: 1
   :widths: 11 11 30 14 20 14

   * - From
     - To
     - Signal or FIFO (instance)
     - Method
     - Bound the design relies on
     - Routed delay
   * - ``rx_clk[n]``
     - ``core_clk``
     - write pointer, ``receive[n].path.frames.wr_to_rd`` (10 bits)
     - Gray FIFO
     - pointer skew under 10.67 ns
     - 1.87 to 2.48 ns
   * - ``core_clk``
     - ``rx_clk[n]``
     - read pointer, ``receive[n].path.frames.rd_to_wr`` (10 bits)
     - Gray FIFO
     - pointer skew under 8.00 ns
     - 2.08 to 3.61 ns
   * - ``rx_clk[n]``
     - ``core_clk``
     - frame words, ``receive[n].path.frames.memory`` read into
       ``out_data`` (512 x 36 block RAM)
     - Gray FIFO
     - a word is read two ``core_clk`` edges or more after its pointer step
     - no fabric path
   * - ``core_clk``
     - ``tx_clk``
     - write pointers, ``transmit[n].path.data_fifo.wr_to_rd`` (10 bits) and
       ``transmit[n].path.token_fifo.wr_to_rd`` (6 bits)
     - Gray FIFO
     - pointer skew under 8.00 ns
     - 4.22 ns
   * - ``tx_clk``
     - ``core_clk``
     - read pointers, ``transmit[n].path.data_fifo.rd_to_wr`` and
       ``transmit[n].path.token_fifo.rd_to_wr``
     - Gray FIFO
     - pointer skew under 10.67 ns
     - 2.34 ns
   * - ``tx_clk``
     - ``core_clk``
     - frames taken by the MAC, ``transmit[n].path.data_fifo.taken_to_wr``
       (6 bits), for the builder's read throttle
     - two-flop synchronizer, Gray count
     - count skew under 10.67 ns
     - 2.12 to 2.20 ns (the pair's worst path, release 1.1)
   * - ``core_clk``
     - ``tx_clk``
     - response words, ``transmit[n].path.data_fifo.memory`` read into
       ``out_data`` (512 x 36 block RAM). The token FIFO's data bit is unused.
     - Gray FIFO
     - as for the frame FIFO
     - no fabric path
   * - ``core_clk``
     - ``link_tx_sclk[l]``
     - write pointer, ``queues_and_links.link[l].transmit.crossing.wr_to_rd``
       (5 bits)
     - Gray FIFO
     - pointer skew under 6.67 ns
     - 4.58 and 5.49 ns
   * - ``link_tx_sclk[l]``
     - ``core_clk``
     - read pointer, ``queues_and_links.link[l].transmit.crossing.rd_to_wr``
     - Gray FIFO
     - pointer skew under 10.67 ns
     - 1.71 and 1.68 ns
   * - ``core_clk``
     - ``link_tx_sclk[l]``
     - link words, ``...transmit.crossing.memory`` (16 x 64 LUT RAM) read into
       ``...transmit.words.word`` and ``low_word``
     - Gray FIFO
     - LUT RAM write to capture under 13.3 ns
     - 4.58 and 5.49 ns
   * - ``link_rx_sclk[l]``
     - ``core_clk``
     - write pointer, ``queues_and_links.link[l].receive.crossing.wr_to_rd``
       (5 bits)
     - Gray FIFO
     - pointer skew under 10.67 ns
     - 1.45 and 1.64 ns
   * - ``core_clk``
     - ``link_rx_sclk[l]``
     - read pointer, ``queues_and_links.link[l].receive.crossing.rd_to_wr``
     - Gray FIFO
     - pointer skew under 6.67 ns
     - 5.19 and 4.47 ns
   * - ``link_rx_sclk[l]``
     - ``core_clk``
     - control words, ``...receive.crossing.memory`` (16 x 32 LUT RAM) read
       into ``queues_and_links.core.link[l].core`` (``control_valid``,
       ``control_type``, ``control_value``, ``ack_span``, ``credit_step``,
       ``events``)
     - Gray FIFO
     - LUT RAM write to capture under 21.3 ns
     - 1.45 and 1.64 ns
   * - both sides
     - both sides
     - reset done of each of the 28 crossing FIFOs,
       ``<fifo>.reset_pair.rd_done_at_wr`` and ``wr_done_at_rd`` (in
       ``async_fifo`` the pair sits directly in the FIFO instance)
     - two-flop synchronizer
     - level, held until the next reset
     - within the pointer rows
   * - both sides
     - both sides
     - resets of each side of the 28 crossing FIFOs,
       ``<fifo>.reset_pair.wr_reset`` and ``rd_reset``
     - reset synchronizer
     - release after three destination edges
     - not timed
   * - ``link_rx_sclk[l]``
     - ``core_clk``
     - activity toggle, training and aligned flags,
       ``queues_and_links.core.link[l].core.status_sync`` (3 bits)
     - two-flop synchronizer
     - toggle level lasts 26.7 ns, over two ``core_clk`` periods
     - 1.45 and 1.64 ns
   * - ``mgmt_clk``
     - ``core_clk``
     - commit, apply and statistics requests,
       ``management.table_handshake.request_sync``,
       ``config_handshake.request_sync``, ``stat_handshake.request_sync``,
       and the ECC flag answer ``ecc_handshake.answer_sync``
     - toggle handshake
     - toggle, held until answered
     - 3.85 ns
   * - ``core_clk``
     - ``mgmt_clk``
     - the matching answers, ``*_handshake.answer_sync``, and the ECC flag
       request ``ecc_handshake.request_sync``
     - toggle handshake
     - toggle, held until answered
     - 2.95 ns
   * - ``mgmt_clk``
     - ``core_clk``
     - staged index, data, mask and configuration words, register RAM
       ``management.ram.memory`` written on port A, read on port B into
       ``management.core``
     - toggle handshake, stable data
     - the bus holds staging and configuration writes (``ram_write_held``)
       while a commit or apply is out
     - no fabric path
   * - ``mgmt_clk``
     - ``core_clk``
     - commit opcode ``management.registers.table_command`` into
       ``management.core.mop_table`` and ``mop_code``
     - toggle handshake, stable data
     - loaded with the request toggle, settled within 21.3 ns
     - 3.85 ns
   * - ``mgmt_clk``
     - ``core_clk``
     - statistics index ``management.registers.stat_index`` into
       ``management.statistics`` (read address of ``totals``, ``clash_1``)
     - toggle handshake, stable data
     - loaded with the request toggle, settled within 21.3 ns
     - 3.85 ns
   * - ``core_clk``
     - ``mgmt_clk``
     - edit result, ``management.core.table_result`` and ``table_executed``
       into ``management.registers.table_status_code`` and
       ``table_aborted``, ``config_executed`` into ``config_aborted``
     - toggle handshake, stable data
     - written before the answer toggle, settled within 80 ns
     - 2.95 ns
   * - ``core_clk``
     - ``mgmt_clk``
     - statistics value ``management.statistics.read_value`` and ECC location
       ``management.ecc_location`` into ``management.registers.rb_rdata``
     - toggle handshake, stable data
     - written with the toggle, settled within 80 ns
     - 2.95 ns
   * - ``core_clk``
     - ``mgmt_clk``
     - edit read data, ``management.ram.memory`` written on port B, read on
       port A (TABLE_RDATA)
     - toggle handshake, stable data
     - written before the answer toggle, read only when BUSY is clear
     - no fabric path
   * - ``core_clk``
     - ``mgmt_clk``
     - core reset and link status, ``management.status_sync`` (core
       ``core_out_of_reset``, ``link_up[1:0]``)
     - two-flop synchronizer
     - levels
     - 2.95 ns
   * - PLL lock
     - ``mgmt_clk``
     - PLL A, L and R lock, ``management.status_sync``
     - two-flop synchronizer
     - levels
     - not timed
   * - ``mgmt_clk``
     - ``core_clk``
     - link soft resets, ``link_reset_sync`` (CONTROL bits 9 and 8)
     - two-flop synchronizer
     - levels
     - 3.85 ns
   * - pins
     - ``mgmt_clk``
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi`` in ``management.spi.pins``,
       ``mdio`` in ``management.mdio.mdio_sync``
     - two-flop synchronizer
     - SCK high and low at least two ``mgmt_clk`` periods (80 ns at 6.25 MHz)
     - not timed
   * - ``rst_n``, PLL lock, ``mgmt_clk``
     - each domain
     - ``mgmt_reset``, ``core_reset``, ``tx_reset``, ``receive[n].rx_reset``
     - reset synchronizer
     - release after three destination edges
     - not timed
   * - ``mgmt_clk``, ``core_clk``
     - ``core_clk``
     - ``receive[n].core_side_reset``
     - reset synchronizer
     - release after three destination edges
     - not timed
   * - ``core_clk``, PLL lock
     - word clocks
     - ``queues_and_links.link[l].transmit.sclk_reset``,
       ``receive.sclk_reset``, ``receive.monitor_reset``
     - reset synchronizer
     - release after three destination edges
     - not timed

The crossings counted one by one, with each port and link apart and each
synchronizer register counted once, come to 292 (``make cdc-check`` at
32fa042), against 256 at 116d23e.

=============================  =====  ==========
Method                         Count  At 116d23e
=============================  =====  ==========
two-flop synchronizer          156    141
reset synchronizer             73     73
dual-clock FIFO read           32     32
quasi-static (handshake data)  31     10
=============================  =====  ==========

The two-flop synchronizers are the 112 pointer and reset-done pairs of the
28 FIFOs (8 frame, 8 transmit data, 8 token, 2 link transmit, 2 link
receive), the 8 frame counts of the transmit data FIFOs, the 10 toggles of the five handshakes (table edit, apply,
statistics read, ECC flag and pool ECC flag), 4 status groups into
``mgmt_clk`` (core status and the three PLL locks), the link soft resets,
4 pins and the 2 link status groups. The reset synchronizers are the FIFO
side resets and the domain resets whose source lies in another domain. A
unit's own synchronizer takes its domain's reset in the same clock and is
not a crossing. The 32 FIFO reads count each capturing register apart (six
for each link receive FIFO).

``table_executed`` and ``config_executed`` are the request toggles of the
last edit or apply that ran. They keep their values through a core reset
and change only when the next request crosses, so a core reset no longer
changes them while the register bus samples them.

Crossings added in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane test, the receive delays, the snapshots and error injection add
the crossings below, named by the signals of the block interfaces page
rather than by instance paths. ``make cdc-check`` at 32fa042 finds
every one of them and judges none unsafe. They account for the 15 new
two-flop synchronizer groups and 21 new quasi-static entries of the table
above. The routed check of seed 1 of f3abec1 found 40 cross-domain paths,
none over one destination period
(``runs/2026-12-21-prefetch-image-f3abec1``).

.. list-table::
   :header-rows: 1
   :widths: 13 13 32 16 26

   * - From
     - To
     - Signal
     - Method
     - Bound the design relies on
   * - ``mgmt_clk``
     - ``core_clk``
     - LANE_CONTROL TEST of link l, into the link core
     - two-flop synchronizer
     - level, kept cleared long enough for the core to see it (interface
       document, Where requests meet)
   * - ``core_clk``
     - ``link_rx_sclk[l]``
     - ``test_active``
     - two-flop synchronizer
     - level for the whole test
   * - ``link_rx_sclk[l]``
     - ``core_clk``
     - ``rx_prbs_locked``
     - two-flop synchronizer
     - level
   * - ``core_clk``
     - ``link_tx_sclk[l]``
     - ``tx_prbs``
     - two-flop synchronizer
     - level, the generators start on its rise
   * - ``core_clk``
     - ``link_rx_sclk[l]``
     - ``link_up``, for the delay steppers
     - two-flop synchronizer
     - level
   * - ``mgmt_clk``
     - ``link_rx_sclk[l]``
     - LANE_DELAY (8 x 8 bits) and SCAN_DWELL (16 bits)
     - toggle handshake, stable data
     - held from the toggle until its answer, so a value is never taken
       half written
   * - ``mgmt_clk``
     - ``link_rx_sclk[l]``
     - scan start (a write of SCAN), and its answer back
     - toggle handshake
     - one toggle per start, no new start until the answer
   * - ``link_rx_sclk[l]``
     - ``mgmt_clk``
     - the scan's busy flag, which SCAN reads back live
     - two-flop synchronizer
     - level
   * - ``mgmt_clk``
     - ``link_rx_sclk[l]``
     - snapshot request
     - toggle handshake
     - toggle, held until answered or given up after 64 ``mgmt_clk``
       cycles
   * - ``link_rx_sclk[l]``
     - ``mgmt_clk``
     - snapshot answer
     - toggle handshake
     - toggle
   * - ``link_rx_sclk[l]``
     - ``mgmt_clk``
     - snapshot holding register (lane counts, word count, locks, scan
       flags, and whether the domain was out of reset)
     - toggle handshake, stable data
     - written before the answer toggle, copied only on the answer,
       settled within 80 ns
   * - ``link_rx_sclk[l]``
     - ``mgmt_clk``
     - scan map, a RAM written in the receive word clock and read in
       ``mgmt_clk``
     - dual-clock RAM
     - read only once a snapshot has shown SCAN_DONE
   * - ``core_clk``
     - ``mgmt_clk``
     - ``lane_waiting``, ``lane_counting``, ``lane_abandoned`` of each link
     - two-flop synchronizer
     - levels
   * - ``mgmt_clk``
     - ``core_clk``
     - injection arm, with TARGET, DOUBLE and INJECT_TARGET beside it
     - toggle handshake, stable data
     - held from the toggle until its answer
   * - ``core_clk``
     - ``mgmt_clk``
     - injection answer, with the fault's state and location
     - toggle handshake, stable data
     - written before the answer toggle, settled within 80 ns

A snapshot differs from the other handshakes in one way. Its far domain
can be in reset, or its clock stopped, for as long as a controller takes to
reboot, so the ``mgmt_clk`` side stops waiting after 64 cycles and keeps
its old copy. An answer that comes after that is dropped, and a request
still out stands for the next snapshot, so the two toggles never pass each
other. A receive domain in reset with its clock running still answers, but
marks the answer as not fresh, and management then keeps its copy and sets
STALE.

The delay cells need no crossing of their own. LOADN, MOVE and DIRECTION
are driven from flops in the receive word clock domain, and every reset of
that domain pulses LOADN.

Checking the crossings
----------------------

The list above comes from ``scripts/check_cdc.py``. It reads the RTL into
Yosys with empty boxes for the ECP5 primitives, runs ``proc``, ``flatten`` and
``memory -nomap``, and works on the JSON netlist. It follows every clock pin
back to a top-level input or to a PLL, ECLKSYNCB or CLKDIVF output, and stops
with an error on a clock that passes through logic. It then traces the data,
enable and reset inputs of every flop, RAM port and I/O register back through
logic to flops, RAMs, PLL lock outputs and pins. A flop whose inputs reach
another domain must be one of these:

- the first stage of a synchronizer: ``async_reg``, its input straight from
  one flop or pin of the other domain, and its output feeding only a second
  ``async_reg`` flop of its own domain,
- a reader of a dual-clock RAM whose read address comes from its own domain
  and whose read and write pointers, within the FIFO's instance, are gated by
  the other side's pointer after a synchronizer,
- a stage of a reset synchronizer, when only its asynchronous reset comes
  from elsewhere, and the chain has at least two stages,
- a destination listed in the script's quasi-static table, whose entry names
  the handshake or condition that keeps the source stable.

Anything else is unsafe. The check prints every crossing with its verdict,
ends with ``cdc: N crossings, M unsafe``, and exits with 1 on any unsafe
crossing and with 2 on a construct it cannot follow (a latch, an unknown
cell, a combinational loop, a gated clock) or on a missing input. On the
full image it takes about 75 s, of which Yosys takes 45 s.

The planted designs in ``tests/cases/cdc`` are each rejected for the reason
named in their ``expect`` line: a register sampling another domain's bus
directly, logic between the two stages of a synchronizer, logic ahead of the
first stage, a first stage that also feeds logic, a FIFO that compares a raw
write pointer, an asynchronous reset taken straight from another domain, a
one-stage reset synchronizer, a gated clock, a snapshot register copied
straight from the receive word clock and a delay cell whose controls come
from two domains. ``ok_common_blocks`` uses
``async_fifo``, ``sync_bit`` and ``reset_sync`` correctly and must pass. The
``--planted`` mode fails unless every case behaves so.

==========================================================  ============================
Command                                                     Result at 32fa042
==========================================================  ============================
``python3 scripts/check_cdc.py``                            292 crossings, 0 unsafe
``python3 scripts/check_cdc.py --planted tests/cases/cdc``  11 cases, 0 not as expected
==========================================================  ============================

Being structural, the check leaves some things to review and test.

- It does not prove that a multi-bit synchronizer carries a Gray code. The
  pointers are registered Gray copies, and the FIFO unit tests exercise them.
- It takes the quasi-static table on trust. Each entry states its condition,
  and the conditions are reasoned in the table above, not checked.
- It does not look at output pins. A forwarded clock or an output driven
  from two domains is therefore not checked here.
- IDDR inputs from pins are source-synchronous captures, and their timing is
  in the I/O budgets of the pin and bank plan.
- Reset release paths (recovery and removal) are not timed by nextpnr.

Routed delays
-------------

The routed delay column comes from the first place and route of the whole
image (run record ``runs/2026-12-20-first-place-route``, report
``build/trial1/seed1/report.json``). That netlist was synthesized from an
early working tree, before the engine, parser and backend benches had fixed
their blocks, so its logic is not the committed logic. The instance names
of the table are the same in both, and the figures must be taken again from
a place and route of the committed tree.

nextpnr gives only the worst path of each ordered pair of clocks, not a path
per crossing. That path bounds every crossing of the pair, so a pair whose
worst path is under one destination period meets the Gray pointer bound for
all its pointers and the two-period bound of its data as well. Where a row
covers several ports or links, the column gives the range over them. Every
pair is well inside its bound, and the largest figure is 5.49 ns from
``core_clk`` into the word clock of link 1 (period 6.67 ns). In most pairs
the worst path ends in a reset synchronizer stage rather than in a pointer
synchronizer.

===================================  ===========  ============================
Pair                                 Worst path   Ends in
===================================  ===========  ============================
``rst_n`` pin to each domain         4.23 to      the first stage of that
                                     6.54 ns      domain's reset synchronizer
``mgmt_clk`` to ``rx_clk[n]``        1.79 to      ``receive[n].rx_reset``
                                     3.09 ns
``mgmt_clk`` to the ``mdio`` pin     6.49 ns      ``mdio`` output enable
===================================  ===========  ============================

These three pairs have no row above. The first two are reset releases,
which are recovery checks that nextpnr does not make, and the last is an
output pin, so the reset synchronizer rows stay "not timed".

``python3 scripts/check_cdc.py --routed REPORT`` prints each cross-domain
path and fails if one exceeds a destination period. Paths that start or end
at a pin are listed as left to the I/O budgets. On the first run's report it
finds 36 clock-pair paths, none over one destination period, and the same
holds on every seed of releases 1.0 and 1.1. On the four seeds of
release 1.1 (runs/2026-12-21-release-1.1-116d23e) the largest is 3.82 to
4.53 ns from ``core_clk`` into ``mgmt_clk`` (period 40 ns), and the
``tx_clk`` to ``core_clk`` pair, which bounds the transmit FIFOs' frame
counts, is 2.12 to 2.20 ns (period 10.67 ns).
