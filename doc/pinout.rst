Pinout
======

The engine sits in an LFE5U-85F, grade 7, in the CABGA554 package, which bonds 259 user balls. We
use 164 of them: 124 ports, plus the negative ball of each of the 40 LVDS pairs. Each flash board's
link has a left or right bank of its own at 2.5 V, so the cards on each edge of the board reach one
side of the chip. The SDRAM and the Ethernet PHY share the top edge at 3.3 V, the PHY control and
the LEDs use the small bottom bank 4, and the configuration flash keeps its dedicated balls in
bank 8. The LPF (``constraints/chilkoot.lpf``) is the only place that assigns a ball, and
``make pinout`` checks it against the Trellis database. Ball names, banks, pair sides and ball
functions all come from that database. The pinout is frozen for the life of the board.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Balls
     - Used
     - Spare
     - Contents
   * - 7
     - left, upper
     - 2.5 V
     - 32
     - 20
     - 12
     - link 0
   * - 6
     - left, lower
     - 2.5 V
     - 48
     - 21
     - 27
     - link 1, ``osc_clk``
   * - 2
     - right, upper
     - 2.5 V
     - 32
     - 20
     - 12
     - link 2
   * - 3
     - right, lower
     - 2.5 V
     - 48
     - 20
     - 28
     - link 3
   * - 0
     - top, left half
     - 3.3 V
     - 32
     - 31
     - 1
     - SDRAM address and command, RGMII, MDIO
   * - 1
     - top, right half
     - 3.3 V
     - 40
     - 40
     - 0
     - SDRAM clock, bank, CKE and data
   * - 4
     - bottom
     - 3.3 V
     - 14
     - 7
     - 7
     - PHY reset and interrupt, LEDs, ``program_n``
   * - 8
     - configuration
     - 3.3 V
     - 13
     - 5
     - 8
     - configuration SPI flash

Banks 2, 3, 6 and 7 carry only LVDS and LVCMOS25. The true LVDS drivers of the return pairs need
2.5 V there, and the 100 ohm input termination exists only in these banks. The top and bottom banks
and bank 8 carry only LVCMOS33. The LPF sets ``CONFIG_IOVOLTAGE=3.3`` to match bank 8, and
``MASTER_SPI_PORT=DISABLE`` so that the design owns the flash balls once configuration is done.

Links
-----

A link is ten LVDS pairs in one bank: eight data inputs, the forwarded clock and the return pair.
Every LVDS port is constrained by its positive ball, which is always the true side (PIO A or C) of
its pair. The negative ball is implied and stays free. The table gives both balls as P / N.

.. list-table::
   :header-rows: 1

   * - Port
     - Link 0, bank 7
     - Link 1, bank 6
     - Link 2, bank 2
     - Link 3, bank 3
   * - ``linkN_clk``
     - N6 / N5
     - H2 / H1
     - N21 / N22
     - H25 / H26
   * - ``linkN_data[0]``
     - K4 / L4
     - H3 / J3
     - K23 / L23
     - H24 / J24
   * - ``linkN_data[1]``
     - K5 / J4
     - K2 / J1
     - K22 / J23
     - K25 / J26
   * - ``linkN_data[2]``
     - M6 / M4
     - K3 / L3
     - M21 / M23
     - K24 / L24
   * - ``linkN_data[3]``
     - J6 / K6
     - L2 / M1
     - J21 / K21
     - L25 / M26
   * - ``linkN_data[4]``
     - H4 / L5
     - K1 / L1
     - H23 / L22
     - K26 / L26
   * - ``linkN_data[5]``
     - F5 / F4
     - N1 / N2
     - F22 / F23
     - N26 / N25
   * - ``linkN_data[6]``
     - H5 / H6
     - N3 / M3
     - H22 / H21
     - N24 / M24
   * - ``linkN_data[7]``
     - E4 / F3
     - P6 / N4
     - E23 / F24
     - P21 / N23
   * - ``linkN_ready``
     - F2 / F1
     - P4 / P5
     - F25 / F26
     - P23 / P22

The layout is the same in all four banks, mirrored between the upper and lower bank of a side:

* The forwarded clock is on the bank's PCLKT\ *n*\ _0 / PCLKC\ *n*\ _0 pair, a C/D pair. The two
  clocks of a side sit on the rows next to the boundary between the banks (rows 44 and 47).
* The data pairs fill the four rows nearest the clock, on both their A/B and C/D pairs. Data 0 is
  on the bank's second PCLK pair (PCLKT\ *n*\ _1), used as a plain input. Data 7 takes the C/D pair
  of the next row.
* The return pair is on the A/B pair of that same row, as an output. Only A/B pairs have a true
  LVDS driver.
* The VREF1 balls of the four banks (H5, N2, H22, N25) carry link data or a negative side. No
  referenced standard is used, so they are ordinary I/O.

Clock and data of a link enter one bank, so the forwarded clock feeds that bank's ECLKSYNC through
the dedicated PCLK path and every IDDRX2F of the link takes an edge clock of the same bank. The
ECLKSYNC input mux of a side takes any of the four PCLKT balls of that side, so the choice between
PCLKT\ *n*\ _0 and PCLKT\ *n*\ _1 does not constrain the edge clock.

Edge clocks and dividers
------------------------

Each of banks 2, 3, 6 and 7 has two edge clocks (ECLK0, ECLK1), each driven by its own ECLKSYNC.
Each side has two CLKDIVF. In the Trellis routing graph CLKDIV0 of a side is fed only by ECLK0 of
either bank of that side, and CLKDIV1 only by ECLK1. A link needs its own divider, because its
IDDRX2F take SCLK from the CLKDIVF of their own ECLK and the four forwarded clocks are independent.
This gives the rule that the checker enforces:

* the eight data balls of a link sit in one left or right bank, whose edge clock feeds all of the
  link's IDDRX2F;
* a side carries at most two links, and they use ECLK0 and ECLK1;
* the link in the upper bank (7, 2) takes ECLK0 and CLKDIV0, and the link in the lower bank
  (6, 3) takes ECLK1 and CLKDIV1.

.. list-table::
   :header-rows: 1

   * - Link
     - Clock ball
     - ECLKSYNC
     - Edge clock
     - Divider
   * - 0
     - N6 (PCLKT7_0)
     - ECLKSYNC0, bank 7
     - bank 7 ECLK0
     - CLKDIV_L0
   * - 1
     - H2 (PCLKT6_0)
     - ECLKSYNC1, bank 6
     - bank 6 ECLK1
     - CLKDIV_L1
   * - 2
     - N21 (PCLKT2_0)
     - ECLKSYNC0, bank 2
     - bank 2 ECLK0
     - CLKDIV_R0
   * - 3
     - H25 (PCLKT3_0)
     - ECLKSYNC1, bank 3
     - bank 3 ECLK1
     - CLKDIV_R1

nextpnr-ecp5 (0.11.1) does not reach this assignment by itself, and no choice of balls changes
that:

* The packer promotes the first edge-clock net used by the IOLOGIC of a bank to that bank's ECLK0
  and a second net to ECLK1. The index follows the order of the nets in a bank, not the balls, and
  the design cannot request one.
* It then places each CLKDIVF on the divider of its side whose index equals the ECLK index, without
  checking that the divider is free.
* With one link per bank, all four links get ECLK0, and packing stops at the second divider of a
  side (``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``).
* An ECLKSYNCB fed through ECLKBRIDGECS is the only exception. The bridge puts it on ECLK1 on the
  left and on ECLK0 on the right, so it can move link 1 but never link 3.

The I/O ring therefore routed only with two nextpnr Python hooks. Before packing they disconnect
the CLKDIVF inputs of links 1 and 3. After packing they move those links' ECLKSYNC, edge-clock
buffer and IOLOGIC clock routes from ECLK0 to ECLK1 of banks 6 and 3, and connect and place the
dividers on CLKDIV_L1 and CLKDIV_R1. The full-chip flow needs the same step, which is still open. The run record "I/O ring place and route" gives the commands and results.

Oscillator
----------

``osc_clk`` (LVCMOS25, 50 MHz) is on W2, the LLC_GPLL0T_IN ball of bank 6. Its complement W3 is
left unused. W2 has a dedicated path only to the reference mux of the lower-left PLL, which is
therefore PLL A. Another PLL can take the oscillator only through general routing, which nextpnr
uses without a warning, or take an output of PLL A. The clock plan settles which.

Top edge
--------

The SDRAM needs 57 balls and the RGMII and MDIO group 14, so the two take 71 of the 72 balls of
banks 0 and 1. RXC has to be on a PCLKT ball, and the top edge has its four PCLKT balls where
the two banks meet (E11 and A12 in bank 0, E13 and D13 in bank 1). The RGMII group therefore sits
in the right end of bank 0, so that the SDRAM keeps the larger bank 1 whole and takes the left end
of bank 0 as well:

* Bank 1 holds the data bus, in byte lanes with their masks, with ``sdram_ck`` between lanes 1 and
  2 and the bank and CKE balls at the end next to the RGMII group.
* Bank 0 holds the row and column address and the four command strobes, 17 balls that fit in the
  18 left there.
* RGMII receive and transmit each take six neighbouring balls, with RXC on A12 (PCLKT0_0) on the
  outer row. MDC and MDIO sit between the transmit group and the SDRAM.

.. list-table::
   :header-rows: 1

   * - Bank
     - Group
     - Balls, in port order
     - Ports
   * - 0
     - SDRAM address
     - A2, A3, B4, A4, D5, C5, E6, D6, C6, B6, A5, A6, A8
     - ``sdram_a[0]`` to ``sdram_a[12]``
   * - 0
     - SDRAM command
     - A9, B8, C8, E8
     - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
   * - 0
     - MDIO
     - D9, C9
     - ``phy_mdc``, ``phy_mdio``
   * - 0
     - RGMII transmit
     - A10, A11, C10, B10, E10, D10
     - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[0]`` to ``rgmii_txd[3]``
   * - 0
     - RGMII receive
     - A12, A13, E11, D11, C11, B11
     - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[0]`` to ``rgmii_rxd[3]``
   * - 1
     - SDRAM bank and CKE
     - E13, E14, D13
     - ``sdram_ba[0]``, ``sdram_ba[1]``, ``sdram_cke``
   * - 1
     - SDRAM byte 0
     - D14, C13, C14, B13, B14, A14, A15, D16, E16
     - ``sdram_dq[0]`` to ``sdram_dq[7]``, ``sdram_dqm[0]``
   * - 1
     - SDRAM byte 1
     - B16, C16, A16, A17, B17, C17, D17, E17, C18
     - ``sdram_dq[8]`` to ``sdram_dq[15]``, ``sdram_dqm[1]``
   * - 1
     - SDRAM clock
     - D18
     - ``sdram_ck``
   * - 1
     - SDRAM byte 2
     - E19, D19, C19, B19, A18, A19, A21, A22, B21
     - ``sdram_dq[16]`` to ``sdram_dq[23]``, ``sdram_dqm[2]``
   * - 1
     - SDRAM byte 3
     - C21, D21, E21, C22, D22, A23, B23, A24, A25
     - ``sdram_dq[24]`` to ``sdram_dq[31]``, ``sdram_dqm[3]``

The SDRAM address and command balls A2/A3 and the byte 3 balls A24/A25 are the ULC and URC
GPLL1 inputs, and E13 and D13 are the PCLKT balls of bank 1. None of them is needed as a clock
input.

Bank 4 and bank 8
-----------------

Bank 4 has 14 balls in this package and none of them is clock-capable. It carries the slow
control signals, and keeps seven balls spare.

.. list-table::
   :header-rows: 1

   * - Ball
     - Port
   * - AA22
     - ``phy_reset_n``
   * - AA23
     - ``phy_int_n``
   * - AB24, AA24, AB25, AA25
     - ``led[0]`` to ``led[3]``
   * - AE25
     - ``program_n`` (open drain, wired to PROGRAMN on the board)

The flash uses the master SPI balls of bank 8. Its clock is the dedicated configuration clock,
driven through USRMCLK, so it has no port and no ball in the LPF.

.. list-table::
   :header-rows: 1

   * - Ball
     - Function
     - Port
   * - AA2
     - CSSPIN
     - ``flash_cs_n``
   * - AE2
     - D0/MOSI
     - ``flash_mosi``
   * - AD2
     - D1/MISO
     - ``flash_miso``
   * - AF2
     - D2
     - ``flash_wp_n``
   * - AE1
     - D3
     - ``flash_hold_n``

I/O settings
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Standard
     - Settings
   * - link clocks and data
     - LVDS
     - ``DIFFRESISTOR=100``
   * - ``linkN_ready``
     - LVDS
     - true LVDS driver at its default current
   * - ``osc_clk``
     - LVCMOS25
     -
   * - SDRAM, RGMII transmit, ``flash_cs_n``, ``flash_mosi``
     - LVCMOS33
     - ``DRIVE=8 SLEWRATE=FAST``
   * - RGMII receive
     - LVCMOS33
     -
   * - ``phy_mdc``, ``phy_reset_n``, ``flash_wp_n``, ``flash_hold_n``
     - LVCMOS33
     - ``DRIVE=4 SLEWRATE=SLOW``
   * - ``phy_mdio``
     - LVCMOS33
     - ``DRIVE=4 SLEWRATE=SLOW PULLMODE=UP``
   * - ``phy_int_n``, ``flash_miso``
     - LVCMOS33
     - ``PULLMODE=UP``
   * - ``led``
     - LVCMOS33
     - ``DRIVE=8 SLEWRATE=SLOW``
   * - ``program_n``
     - LVCMOS33
     - ``OPENDRAIN=ON DRIVE=4 SLEWRATE=SLOW``

The drive and slew values are starting values. No signal-integrity analysis has been done, and
they are the only settings here that can change without touching the board. The LPF also states
the input clock frequencies: 50 MHz on ``osc_clk``, 250 MHz on each ``linkN_clk`` and 125 MHz on
``rgmii_rxc``.

Spare balls
-----------

.. list-table::
   :header-rows: 1

   * - Bank
     - Spare balls
   * - 7
     - C2/C1 (ULC_GPLL0 input), C4/C3, D4/D3, B1/B3, D2/E1, E3/D1
   * - 6
     - rows 74 to 89, all A/B and C/D pairs (R4/T5, R6/T4, V4/U5, U6/U4, W4/V6, W5/W6, T3/U3,
       R3/P3, P2/P1, T2/R1, V1/U2, U1/T1), V3/W1, and W3 (complement of the oscillator ball)
   * - 2
     - C25/C26 (URC_GPLL0 input), C23/C24, D23/D24, B26/B24, D25/E26, E24/D26
   * - 3
     - rows 74 to 92, all A/B and C/D pairs (R23/T22, R21/T23, V23/U22, U21/U23, W23/V21,
       W22/W21, T24/U24, R24/P24, P25/P26, T25/R26, V26/U25, U26/T26, V24/W26, W25/W24 with
       W25 the LRC_GPLL0 input)
   * - 0
     - D8
   * - 1
     - none
   * - 4
     - AD25, AF25, AE26, AD26, AC26, AB26, AA26
   * - 8
     - AA1 (D7), AB1 (D6), AC1 (D5/MISO2), AD1 (D4/MOSI2), AB2 (SN/CSN), AC2 (CS1N), AB3
       (DOUT/CSON), AD3 (WRITEN)

Checks
------

``scripts/check_pinout.py`` reads one or more LPF files (later ones override earlier ones, as in
nextpnr) and the Trellis database, given by ``--db``, else ``TRELLIS_DB``, else
``/usr/local/share/trellis/database``. It exits with 2 if the database or an LPF cannot be read or
an LPF command cannot be parsed, with 1 and one line per violation if a rule fails, and with 0
otherwise, printing the edge-clock plan.

.. list-table::
   :header-rows: 1

   * - Rule
     - Fails when
   * - ``ports``
     - a port of the port table has no ball or no ``IO_TYPE``, or the LPF names a port that is not
       in the table
   * - ``standard``
     - a port's ``IO_TYPE`` differs from the port table, a link input lacks ``DIFFRESISTOR=100``,
       a return pair has one, or ``program_n`` is not open drain
   * - ``ball``
     - a site is not a ball of the LFE5U-85F in CABGA554
   * - ``duplicate``
     - a ball is used twice, counting the negative ball of every LVDS port
   * - ``true-side``
     - an LVDS port is not on PIO A or C, or its negative ball is not bonded
   * - ``link-bank``
     - a port of link 0, 1, 2 or 3 is outside bank 7, 6, 2 or 3
   * - ``forwarded-clock``
     - a link clock is not on the PCLKT side of a PCLKT/PCLKC pair of its own bank
   * - ``return-pair``
     - a return pair is not on PIO A
   * - ``edge-clock``
     - a link's data spans banks or sits outside banks 2, 3, 6 and 7, or a side carries more than
       two links
   * - ``rxc``
     - ``rgmii_rxc`` is not on a PCLKT ball
   * - ``oscillator``
     - ``osc_clk`` is not on a bank 6 PLL input (true side)
   * - ``top-edge``
     - an SDRAM, RGMII or MDIO port is outside banks 0 and 1
   * - ``bank-4``
     - ``phy_reset_n``, ``phy_int_n``, ``led`` or ``program_n`` is outside bank 4
   * - ``flash``
     - a flash port is not on its configuration ball of bank 8 (CSSPIN, D0/MOSI, D1/MISO, D2, D3)
   * - ``vccio``
     - a bank holds a standard of another voltage than its VCCIO in the bank table, or
       ``CONFIG_IOVOLTAGE`` differs from bank 8

``tests/pinout`` runs the checker on the frozen LPF, where it must pass, and on each case in
``tests/cases/pinout``, where it must fail with the expected rule and message. Each case is read
after the frozen LPF and changes a few of its constraints, except the missing-ports case, which is
read alone.

The checker does not look at the design. It does not check simultaneous switching limits per bank,
drive strengths against board loads, or the frequency lines, and it cannot see which ECLK index the
flow gives a link. The I/O ring run is what shows that the four links, the dividers and the
top-edge I/O registers fit this pinout.
