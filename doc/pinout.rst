Pin and bank plan
=================

The image uses 179 of the 365 user pins of the LFE5U-85F-8 in CABGA756,
counting both pins of every LVDS pair. Three RGMII ports sit on the top side,
five on the left and right sides, and each backend link keeps its eight
transmit pairs, eight receive pairs and two clock pairs together in one
64-pin bank (bank 6 for link 0 on the left, bank 3 for link 1 on the right).
Every RGMII receive clock and every forwarded link clock enters on a PCLKT pin
whose dedicated path nextpnr actually routes. The SPI port and the resets are
alone in the 3.3 V bank 4, and the 25 MHz oscillator sits on the dedicated
reference input of the upper-left PLL. The pins are in
``constraints/nvmeof.lpf`` and ``scripts/check_pinout.py`` checks them against
the Trellis package data.

The plan is frozen. Board layout starts from it, so any later change of a pin
is added to the deviation list at the end of this page with its reason.

Banks
-----

Used pins count both pins of an LVDS pair. The package bonds no bank 5 pins,
and bank 8, the configuration bank, is left alone.

====  ======  =====  =========  ============================================
Bank  Side    VCCIO  Used       Contents
====  ======  =====  =========  ============================================
0     top     2.5 V  27 of 56   RGMII ports 0 and 1, MDC, MDIO, ``clk25``
1     top     2.5 V  12 of 48   RGMII port 2
2     right   2.5 V  24 of 48   RGMII ports 6 and 7
3     right   2.5 V  48 of 64   link 1 (transmit and receive), RGMII port 3
4     bottom  3.3 V  8 of 24    SPI, ``rst_n``, ``phy_rst_n``, ``ctrl_rst_n``
6     left    2.5 V  36 of 64   link 0 (transmit and receive)
7     left    2.5 V  24 of 48   RGMII ports 4 and 5
====  ======  =====  =========  ============================================

The ``BANK`` lines of the LPF record these supplies for the board. nextpnr
ignores them and derives each bank's VCCIO from the IO types, and the checker
makes sure the two agree.

Clock inputs
------------

==================  =========  ===================  =========================================
Clock               Pin        Function             Path in the routed trial
==================  =========  ===================  =========================================
``clk25``           B3         ULC_GPLL1T_IN        fabric entry to a left DCC (see below)
``rgmii_rxc[0]``    C17        PCLKT0_0             dedicated, G_JPCLKT00 to TDCC2
``rgmii_rxc[1]``    A17        PCLKT0_1             dedicated, G_JPCLKT01 to TDCC4
``rgmii_rxc[2]``    A18        PCLKT1_0             dedicated, G_JPCLKT10 to TDCC1
``rgmii_rxc[3]``    P28        PCLKT3_1             dedicated, G_JPCLKT31 to RDCC3
``rgmii_rxc[4]``    P6         PCLKT7_0             dedicated, G_JPCLKT70 to LDCC2
``rgmii_rxc[5]``    N6         PCLKT7_1             dedicated, G_JPCLKT71 to LDCC3
``rgmii_rxc[6]``    P27        PCLKT2_0             dedicated, G_JPCLKT20 to RDCC0
``rgmii_rxc[7]``    N27        PCLKT2_1             dedicated, G_JPCLKT21 to RDCC6
``link_rx_clk[0]``  R7 / T7    PCLKT6_0 / PCLKC6_0  dedicated, G_JPCLKT60 to bank 6 ECLKSYNC1
``link_rx_clk[1]``  R26 / T26  PCLKT3_0 / PCLKC3_0  dedicated, G_JPCLKT30 to bank 3 ECLKSYNC1
==================  =========  ===================  =========================================

The DCC of each receive clock is chosen by nextpnr and can change between
runs. The dedicated pin path is what matters, because it fixes the clock
insertion delay that the receive budget below relies on.

The top side has four PCLKT pins, but in the nextpnr 0.11.1 chip database the
pad of PCLKT1_1 (E17) has no connection to its clock input wire, so a clock on
E17 always reaches the primary network through fabric routing. For this reason
port 3 was moved to the right side and the top holds three ports.

B3 has a dedicated path to the reference mux of the upper-left PLL
(``X4/Y0/JPADDIA_PIO`` to ``X1/Y4/JREFCLK0_4``), and nextpnr uses it when
``clk25`` drives PLL A alone. Because ``clk25`` is also ``mgmt_clk`` and feeds
PLL L and PLL R, nextpnr promotes it to a global. It then enters the primary
network through fabric (B3 is not a PCLK pin) and all three PLLs take their
reference from the global. This is harmless at 25 MHz for the management logic.
If a cleaner PLL reference is wanted later, ``mgmt_clk`` and the PLL L and R
references can be taken from PLL A outputs, which changes no pin.

PLLs and edge clocks
--------------------

=======  ======================  ============  =================================
PLL      nextpnr bel             Reference     Outputs
=======  ======================  ============  =================================
PLL A    ``X1/Y4/EHXPLL_UL``     ``clk25``     ``tx_clk`` 125 MHz, ``core_clk``
                                               93.75 MHz
PLL L    ``X2/Y94/EHXPLL_LL``    ``clk25``     300 MHz to bank 6 ECLKSYNC0
PLL R    ``X124/Y94/EHXPLL_LR``  ``clk25``     300 MHz to bank 3 ECLKSYNC0
=======  ======================  ============  =================================

The upper-right PLL is spare. nextpnr places an EHXPLLL that has no ``BEL``
attribute at the free PLL nearest the pin that drives it, so with all three
fed from B3 it put PLL A in the lower-left corner and PLL L in the upper-left
one. The three EHXPLLL instances in ``rtl/top`` must therefore carry the
``BEL`` attributes of the table. Yosys passes a parameter through to such an
attribute, so one ``pll_link`` module can serve both sides.

The edge clock muxes of the Trellis database (tiles ECLK_L and ECLK_R) let
either PLL of a side, and any of the four PCLKT pins of that side, drive an
ECLKSYNCB of either bank on that side. The limit is elsewhere. Each side has
only two CLKDIVF, and CLKDIV0 divides only the ECLK0 of bank 6 or 7 (bank 2 or
3 on the right) while CLKDIV1 divides only ECLK1. nextpnr hands out ECLK0 to
the first edge clock of each bank, so a link with its transmit data in one
bank and its receive data in the other gets ECLK0 twice and fails in packing
(``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI`` in our first
trial). With both directions in one bank they get ECLK0 and ECLK1, and the
routed trial gave the following.

======  ======  =================================  ========  =====================
Bank    ECLK    Source                             Divider   Word clock
======  ======  =================================  ========  =====================
6       ECLK0   PLL L CLKOP (G_JLLCPLL0CLKOP)      CLKDIV0   ``link_tx_sclk[0]``
6       ECLK1   PCLKT6_0 (G_JPCLKT60)              CLKDIV1   ``link_rx_sclk[0]``
3       ECLK0   PLL R CLKOP (G_JLRCPLL0CLKOP)      CLKDIV0   ``link_tx_sclk[1]``
3       ECLK1   PCLKT3_0 (G_JPCLKT30)              CLKDIV1   ``link_rx_sclk[1]``
======  ======  =================================  ========  =====================

The order of ECLK0 and ECLK1 within a bank does not matter. The primary network
carries 15 clocks in the trial (eight receive clocks, ``tx_clk``, ``core_clk``,
``clk25`` and the four word clocks), one under the limit of 16. nextpnr derives
the PLL, ECLK and CLKDIVF frequencies itself, so the LPF sets ``FREQUENCY``
only on the three kinds of clock pin.

RGMII pins
----------

RXD and TXD are listed bit 0 first. Port ``p`` uses ``rgmii_rxd[4p+3:4p]`` and
``rgmii_txd[4p+3:4p]``. All twelve pins of a port share one bank.

====  ====  ====  ======  ===============  ====  ======  ===============
Port  Bank  RXC   RX_CTL  RXD              TXC   TX_CTL  TXD
====  ====  ====  ======  ===============  ====  ======  ===============
0     0     C17   D17     D16 C16 B16 A16  F16   E16     C15 A15 F15 D15
1     0     A17   B17     B14 A14 D14 C14  F14   E14     C13 A13 F13 D13
2     1     A18   C18     D18 F18 A19 B19  C19   D19     E19 F19 A20 C20
3     3     P28   P29     R27 T27 U29 W30  Y30   V32     W32 Y28 W28 AB26
4     7     P6    P7      L7 L6 N3 N4      K6    K7      K5 L4 H6 H5
5     7     N6    N7      L2 L3 J4 K4      K2    J1      K1 L1 H2 H3
6     2     P27   P26     L26 L27 N30 N29  K27   K26     K28 L29 H27 H28
7     2     N27   N26     L31 L30 J29 K29  K31   J32     K32 L32 H31 H30
====  ====  ====  ======  ===============  ====  ======  ===============

Link pins
---------

Each entry is the true pin and its complement. Only the true pin is a port of
``nvmeof_top``. Lane ``k`` of link ``l`` is ``link_tx_data[8l+k]`` and
``link_rx_data[8l+k]``. Transmit pairs are A/B pairs, each forwarded transmit
clock sits in the middle of its lanes, and the receive lanes sit next to their
clock.

=====  ==================  ==================  ==================  ==================
Lane   Link 0 transmit     Link 0 receive      Link 1 transmit     Link 1 receive
=====  ==================  ==================  ==================  ==================
0      R1 / T2             U6 / U7             R32 / T31           U27 / U26
1      T1 / U1             R4 / T5             T32 / U32           R29 / T28
2      Y7 / Y6             T4 / U5             Y26 / Y27           T29 / U28
3      Y4 / W4             V6 / V7             Y29 / W29           V27 / V26
4      AD6 / AE6           P2 / P3             AD27 / AE27         P31 / P30
5      AB3 / AB4           R3 / T3             AB30 / AB29         R30 / T30
6      W2 / Y1             N1 / P1             W31 / Y32           N32 / P32
7      AC3 / AB2           U2 / U3             AC30 / AB31         U31 / U30
clock  AB5 / AB6           R7 / T7             AB28 / AB27         R26 / T26
=====  ==================  ==================  ==================  ==================

Management, resets and oscillator
---------------------------------

=================  ====  ====  ========  ==============================
Port               Pin   Bank  Standard  Settings
=================  ====  ====  ========  ==============================
``clk25``          B3    0     LVCMOS25  no pull
``mdc``            B11   0     LVCMOS25  slow slew
``mdio``           A11   0     LVCMOS25  slow slew, pull-up
``spi_sck``        AL28  4     LVCMOS33  pull-down (mode 0 idles low)
``spi_cs_n``       AK28  4     LVCMOS33  pull-up
``spi_mosi``       AK32  4     LVCMOS33  pull-down
``spi_miso``       AJ32  4     LVCMOS33  8 mA, slow slew
``rst_n``          AM28  4     LVCMOS33  pull-up
``phy_rst_n``      AM30  4     LVCMOS33  4 mA, slow slew
``ctrl_rst_n[0]``  AK31  4     LVCMOS33  4 mA, slow slew
``ctrl_rst_n[1]``  AJ31  4     LVCMOS33  4 mA, slow slew
=================  ====  ====  ========  ==============================

Electrical choices
------------------

RGMII inputs are LVCMOS25 with no pull, since the PHY always drives them. RGMII
outputs are LVCMOS25 with fast slew at the default drive strength, which we
take as 8 mA (A). Trellis can set ``DRIVE`` only on 3.3 V pins, and nextpnr
warns and ignores it on a 2.5 V pin, so the LPF sets it on bank 4 alone. We
assume a series resistor of about 33 ohm near each FPGA output on the board
(A). MDIO carries the board's pull-up as well as the weak internal one.

The link outputs use the true LVDS drivers of the left and right banks, which
need VCCIO 2.5 V. The receiver at the controller terminates them with
100 ohm. The link inputs use the on-chip 100 ohm differential termination
(``DIFFRESISTOR=100``), so the board carries no resistor at the FPGA. nextpnr
accepts this setting and the trial bitstream sets ``DIFFRESISTOR 100`` on all
18 input pairs. Note that nextpnr does not stop a single-ended signal from
being placed on the complement pin of an LVDS pair, or an LVDS output from
being placed on a C/D pair (it writes ``OUTPUT_LVDS`` there without a word).
The checker rejects both.

``phy_rst_n`` and ``ctrl_rst_n`` leave bank 4 at 3.3 V. We assume the reset
inputs of the PHYs and controllers tolerate 3.3 V. If a PHY has its reset on a
2.5 V supply, the board needs a level translator.

RGMII timing budget
-------------------

nextpnr does not time I/O paths, so these budgets are worked by hand. Figures
marked (A) are assumptions that the PHY, board or FPGA data sheets must
confirm. At 125 MHz each DDR bit lasts 4.0 ns.

The PHYs are strapped for RGMII internal delay in both directions, so receive
data arrives centre-aligned with RXC about 2 ns after each RXD change.

=====================================================  ===========  =========
Receive item                                           Setup        Hold
=====================================================  ===========  =========
PHY output window around RXC at its pins (A)           1.2 ns       1.2 ns
RXC to RXD board skew (A)                              -0.1 ns      -0.1 ns
window at the FPGA pins                                1.1 ns       1.1 ns
ECP5 undelayed input on a primary clock (A)            -1.9 ns      2.7 ns
=====================================================  ===========  =========

The 2.7 ns hold requirement stands for the ECP5 and ECP5-5G Family Data
Sheet's figure for an input register clocked from a primary clock pin with
no input delay (external switching characteristics). It comes from the clock
insertion delay, and it is marked assumed because the data sheet was not at
hand to check it. The -1.9 ns setup requirement takes the capture
window as 0.8 ns (A). RXC crosses the primary network while RXD and RX_CTL go
straight into the IDDRX1F, so each data pin passes a DELAYG of ``Td`` first.
The setup requirement becomes ``Td - 1.9 ns`` and the hold requirement
``2.7 ns - Td``, and both fit the 1.1 ns window when ``Td`` lies between
1.6 ns and 3.0 ns.

As built, ``rgmii_rx_io`` sets ``DEL_MODE="SCLK_ZEROHOLD"`` on all five
receive pins of a port, the preset that delays the data by the clock
insertion so that the hold requirement becomes zero. ``DEL_VALUE`` is left
unset, because nextpnr lets any ``DEL_VALUE`` override the mode. nextpnr
turns the preset into a fixed tap count, and the trial bitstream shows 59
taps on every RGMII input. If the preset equals the 2.7 ns insertion (A),
``Td`` is 2.7 ns and the setup requirement 0.8 ns against the 1.1 ns
available, which leaves 0.3 ns of setup margin and 1.1 ns of hold margin.
nextpnr has no model of the tap size, so the delay in nanoseconds stays an
assumption until the data sheet confirms it. ``USER_DEFINED`` with a
``DEL_VALUE`` near 2.3 ns, the middle of the range, is the fallback if it
does not. The simulation model of DELAYG takes the 59 taps as 2.7 ns.

Transmit data, TX_CTL and TXC all leave through ODDRX1F cells on ``tx_clk``,
with TXC made from the constant pattern 1, 0, so TXC is edge-aligned with the
data at the pins and the PHY adds the delay.

=====================================================  ===========  =========
Transmit item                                          Setup        Hold
=====================================================  ===========  =========
PHY TXC delay 1.7 to 2.3 ns (A)                        1.7 ns       1.7 ns
ODDR pin-to-pin skew within one bank (A)               -0.3 ns      -0.3 ns
board skew (A)                                         -0.1 ns      -0.1 ns
window at the PHY                                      1.3 ns       1.3 ns
PHY requirement (A)                                    1.0 ns       1.0 ns
margin                                                 0.3 ns       0.3 ns
=====================================================  ===========  =========

Here the setup column uses the smallest delay and the hold column the
remainder of the 4.0 ns bit after the largest delay (4.0 - 2.3 = 1.7 ns).

Link timing budget
------------------

A lane runs at 600 Mb/s, so one bit lasts 1.667 ns. The forwarded clock is
300 MHz, with one data bit on each edge.

On transmit, the eight data lanes and the clock lane come from ODDRX2F cells on
the same ECLK and word clock, and the clock lane sends the pattern 1, 0, 1, 0.
The FPGA therefore forwards its transmit clock edge-aligned with the data,
and the controller centres it.

On receive, the clock cannot be shifted on our side. Lattice's usual scheme
delays an edge-aligned clock by a quarter period in a DLLDELD steered by a
DDRDLLA, but nextpnr 0.11.1 stops with ``cell type 'DLLDELD' is unsupported``.
It has DLLDEL sites at the PCLKT pins and packs the DDRDLLA, but its timing
model lacks the DLLDELD cell. The controller therefore forwards its clock
centre-aligned, a quarter period (0.83 ns) after each data change at its
pins (A, a rule of the controller design). The clock reaches the IDDRX2F
through the dedicated PCLKT to ECLKSYNC path, and each receive lane goes
through a DELAYF with ``DEL_MODE="ECLK_CENTERED"``, which matches the edge
clock insertion. The DELAYG of release 1.1 appeared as 11 taps in the trial
bitstream, and the DELAYF trial of run record
``runs/2026-12-21-delayf-trial`` gives the same 11 taps at its preset.

From release 1.2 management can move each receive lane's delay from that
preset (LANE_DELAY), and the eye scan measures each lane's eye across all
128 taps on a real board. The tap size is assumed to be 2.7 ns / 59 =
45.8 ps (A), the figure of the DELAYG simulation model, because nextpnr has
no model of it and the data sheet was not at hand. On that assumption the
preset is 0.50 ns and the range 0 to 5.81 ns (127 taps), 3.5 bit times. The
budget below holds at the preset. Once firmware has centred a lane from its scan,
the lane's margins are the ones the scan shows, and the (A) figures of its
receive column are replaced by that measurement.

===============================================  =========  =========
Item, either direction                           Transmit   Receive
===============================================  =========  =========
bit time                                         1.667 ns   1.667 ns
clock to data skew at the sending pins (A)       ±0.20 ns   ±0.20 ns
board skew within a link, matched lengths (A)    ±0.05 ns   ±0.05 ns
clock jitter (A)                                 0.10 ns    0.10 ns
eye left at the receiving flops                  1.07 ns    1.07 ns
===============================================  =========  =========

The eye is 1.667 - 2 x (0.20 + 0.05) - 0.10 = 1.07 ns. The ±0.20 ns at our
transmit pins is rounded up from the ±0.16 ns that the ECP5 and ECP5-5G
High-Speed I/O Interface technical note gives for an aligned GDDRX2 transmit
interface at 400 MHz (section 5.13 of version 1.3, the example of its
clock-to-out constraints). The same section gives 0.32 ns of setup and
0.32 ns of hold for a centred GDDRX2 receive interface at 400 MHz,
so our receiver needs 0.64 ns of the 1.07 ns eye and keeps 0.21 ns on each
side. Both are the note's figures at its maximum speed, which we take to hold
at 300 MHz, and the data sheet's external switching characteristics are the
final word (A). The controller's receiver must also need less than 1.07 ns
(A, a rule of the controller design).

Management and reset timing
---------------------------

The SPI slave, MDIO and the resets are slow next to ``mgmt_clk``, so the
design samples or drives them from ``mgmt_clk`` and no I/O register is used.
nextpnr times none of these pins. It times the paths from the first
synchronizer flop on, and the budgets below are by hand. The pin to flop
routing skew between two pins of one port is taken as at most 3 ns (A).

SPI, mode 0, with ``spi_sck`` up to 6.25 MHz (160 ns period) and a duty cycle
of 40 to 60 % (A). ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` pass one
three-bit two-flop synchronizer, so all three are sampled at the same
``mgmt_clk`` edge. The slave takes MOSI from the same sample that first shows
SCK high, which comes 0 to 40 ns after the rising edge at the pin. MISO is
loaded two ``mgmt_clk`` edges after that sample, so it changes 80 to 120 ns
after the rising edge that the master has just used.

=============================================  =========  ========  ========
Item                                           Needed     Has       Margin
=============================================  =========  ========  ========
MOSI hold after SCK rise (master changes it    43 ns      64 ns     21 ns
on the falling edge, 40 % of 160 ns)
MOSI setup before SCK rise                     3 ns       64 ns     61 ns
CS_N fall to first SCK rise                    43 ns      master    (A)
last SCK rise to CS_N rise                     43 ns      master    (A)
CS_N high between frames                       80 ns      master    (A)
MISO valid at the next SCK rise: 160 ns less   138 ns     160 ns    22 ns
120 ns, 8 ns output delay (A), 1 ns board
(A) and a master setup of 9 ns (A)
MISO hold after SCK rise, master needs 10 ns   10 ns      80 ns     70 ns
(A)
=============================================  =========  ========  ========

The three rows marked "master" are requirements on the management
controller's SPI master. The 22 ns of MISO margin shrinks as SCK speeds up,
and SCK may not exceed 6.25 MHz for this reason.

MDIO runs at ``mgmt_clk`` / 16, so MDC is 1.5625 MHz (640 ns). A bit slot is
16 ``mgmt_clk`` cycles. MDIO changes at the start of phase 1 and MDC rises
at the start of phase 8, which gives the PHY 280 ns of setup and 360 ns of
hold against the 10 ns and 10 ns of IEEE 802.3 clause 22. On a read the PHY
drives MDIO up to 300 ns after a rising MDC edge (clause 22). The design
samples the pin through a two-flop synchronizer at phase 8 of the next slot,
so the value it uses is the pin at phase 6 or 7, 520 to 560 ns after that
edge. That leaves 220 ns for the board's pull-up, the bus capacitance of
eight PHYs and the synchronizer's 40 ns of uncertainty. The rise time with
the pull-up must stay under 200 ns (A, a board rule).

``rst_n`` is asynchronous. It clears every reset synchronizer at once, and
each domain leaves reset three of its own edges after the pin rises, so the
pin needs no setup or hold to any clock. A low pulse must last at least
100 ns (A) so that every synchronizer sees it. ``phy_rst_n`` and
``ctrl_rst_n`` are register bits in ``mgmt_clk``, with no timing beyond the
pulse length that software holds (the PHY's and controller's data sheets,
A).

Checks
------

``make pinout-check`` runs ``scripts/check_pinout.py`` on the LPF and then on
every bad copy in ``tests/cases/pinout``. It reads the port list from the
header of ``rtl/top/nvmeof_top.v`` (its own list only if that file is absent),
the pins, banks and pin functions from the Trellis ``iodb.json`` of the
LFE5U-85F, and the edge clock sources from the ECLK_L and ECLK_R tiles. A
missing database file or an LPF statement it cannot parse fails the run. Its
13 checks are the following.

1. Every port of ``nvmeof_top`` is located exactly once and has an IO_TYPE.
2. Every site is a CABGA756 pin.
3. No pin is used twice, counting the complement pin of each LVDS pair, and
   no LVDS port sits on a complement pin.
4. Each bank's IO types agree with each other, with its ``BANK`` line and with
   the supplies of the table above.
5. Every RGMII receive clock is on a PCLKT pin other than PCLKT1_1.
6. RGMII and MDIO pins are LVCMOS25 on the top, left or right side.
7. LVDS outputs are on the A pin of an A/B pair in banks 2, 3, 6 or 7.
8. LVDS inputs have ``DIFFRESISTOR=100``.
9. Each forwarded link clock is on a PCLKT pin in the bank of its data.
10. Each link has both directions in one left or right bank, on the side of
    its PLL, with its clock pin among that side's edge clock sources, and the
    two links use different sides.
11. SPI and the resets are LVCMOS33 in one 3.3 V bank.
12. ``clk25`` is on the true input of an upper-left GPLL pin on the top side.
13. ``clk25``, every RXC and every forwarded link clock has its FREQUENCY.

Each bad copy names in an ``# expect:`` line the check that must fail on it,
and the planted run passes only if every copy fails that check.

==============================  ===============================================  ======
Bad copy                        Planted fault                                    Result
==============================  ===============================================  ======
``rxc_off_pclk.lpf``            RXC of port 2 on D18, a GR_PCLK pin              caught
``rxc_on_pclkt1_1.lpf``         RXC of port 2 on E17 (PCLKT1_1)                  caught
``lvds_out_on_cd.lpf``          link 0 lane 3 output on a C/D pair               caught
``lvcmos33_in_2v5_bank.lpf``    LVCMOS33 on an RGMII pin of bank 0               caught
``lvds_complement_reused.lpf``  RGMII pin on the complement of an LVDS input     caught
``rx_clock_not_pclk.lpf``       link 0 forwarded clock on a plain pair           caught
``tx_split_banks.lpf``          link 0 lane 7 output moved into bank 7           caught
``spi_out_of_bank4.lpf``        SPI MISO moved to bank 0                         caught
``clk25_on_complement.lpf``     oscillator on the GPLL complement pin B4         caught
``port_missing.lpf``            LOCATE of ``spi_sck`` removed                    caught
``garbled_statement.lpf``       misspelt SITE keyword                            caught
==============================  ===============================================  ======

On the good LPF the checker reports ``pinout: 13 checks passed, 0 failed``.
For comparison, nextpnr itself packs the ``lvds_out_on_cd``,
``lvds_complement_reused``, ``tx_split_banks`` and ``rxc_off_pclk`` copies
without complaint and rejects ``lvcmos33_in_2v5_bank`` only when it writes the
bitstream configuration.

Trial place and route
---------------------

The plan was proven on a throwaway design with every port of ``nvmeof_top``,
the project's ``pll_core`` and ``pll_link`` with the ``BEL`` attributes above,
an ECLKSYNCB and CLKDIVF per link direction, ODDRX2F and IDDRX2F with DELAYG
(ECLK_CENTERED) on the link lanes, and DELAYG (SCLK_ZEROHOLD) with IDDRX1F and
ODDRX1F on every RGMII pin. It went through Yosys ``synth_ecp5 -nowidelut``,
nextpnr-ecp5 0.11.1 (``--85k --package CABGA756 --speed 8 --placer static``,
seed 1) and ecppack with no warning. It routed with all 15 clocks met, placed
the PLLs at UL, LL and LR, used 15 DCCs, and produced the clock paths given in
the tables above. A variant with a DDRDLLA and a DLLDELD on each forwarded
clock failed with the DLLDELD error quoted above. This trial does not check
I/O timing, which no tool here models.

The first place and route of the whole image (run record
``runs/2026-12-20-first-place-route``) packed with these pins, 15 primary
clocks, three PLLs and four edge clock syncs and dividers, and wrote a
configuration.

Deviations
----------

The architecture's pin and bank plan put the forwarded clocks of the links on
PCLKT7_0 and PCLKT2_0 with both link directions spread over the two banks of a
side, and ports 0 to 3 on the top. This plan differs in two places, before the
freeze, for the reasons given above.

* Each link keeps both directions in one bank (6 and 3), with its forwarded
  clock on PCLKT6_0 and PCLKT3_0, because of the CLKDIVF index limit.
* RGMII port 3 is on PCLKT3_1 in bank 3 instead of PCLKT1_1 on the top,
  because nextpnr has no dedicated route from E17.

No pin has changed since the freeze.
