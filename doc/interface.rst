Interface
=========

This note defines what is seen at the engine's pins, in its registers and in the frames that cross
the link and the network. It is written to be verified from. Sizes and rates are derived in the
specification, and the balls are in the pinout.

Byte order
----------

Every multi-byte field that the engine defines is little-endian: byte 0 of a field is its least
significant byte. This holds for the link page, the spill record, and the register and drain
frames. The Ethernet, IPv4 and UDP headers keep network byte order. Signed values are two's
complement.

Top-level ports
---------------

LVDS ports are named by their positive side. The negative ball of each pair is implied and listed
in the pinout.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Clock
     - Use
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS25
     - 50 MHz
     - reference for PLL A and PLL B
   * - ``linkN_clk``
     - in
     - 1
     - LVDS
     - 250 MHz
     - forwarded clock of link N (N = 0 to 3)
   * - ``linkN_data``
     - in
     - 8
     - LVDS
     - 500 Mb/s DDR
     - link N data pairs
   * - ``linkN_ready``
     - out
     - 1
     - LVDS
     - ``ctrl_clk``
     - link N return pair (ready)
   * - ``sdram_ck``
     - out
     - 1
     - LVCMOS33
     - 125 MHz
     - SDRAM clock, the phase-shifted copy of the internal ``sdram_clk``
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - ``sdram_clk``
     - SDRAM command
   * - ``sdram_ba``, ``sdram_a``
     - out
     - 2, 13
     - LVCMOS33
     - ``sdram_clk``
     - SDRAM bank and address
   * - ``sdram_dq``, ``sdram_dqm``
     - inout, out
     - 32, 4
     - LVCMOS33
     - ``sdram_clk``
     - SDRAM data and byte masks
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - LVCMOS33
     - ``eth_tx_clk``
     - RGMII transmit, TXC shifted by 90 degrees
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - LVCMOS33
     - ``eth_rx_clk``
     - RGMII receive
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 1, 1
     - LVCMOS33
     - ``ctrl_clk``
     - PHY management
   * - ``phy_reset_n``, ``phy_int_n``
     - out, in
     - 1, 1
     - LVCMOS33
     - ``ctrl_clk``
     - PHY reset and interrupt
   * - ``led``
     - out
     - 4
     - LVCMOS33
     - ``ctrl_clk``
     - status LEDs
   * - ``program_n``
     - out
     - 1
     - LVCMOS33, open drain
     - ``ctrl_clk``
     - wired to PROGRAMN, pulled low by ``FLASH_COMMAND`` ``REBOOT`` to load the flash again
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``, ``flash_wp_n``, ``flash_hold_n``
     - out, out, in, out, out
     - 1 each
     - LVCMOS33
     - ``ctrl_clk``
     - configuration flash, clocked through USRMCLK

LED 0 is lit while PLL A and PLL B are locked, LED 1 while any scan is active, LED 2 while any link
is up and LED 3 after any abort until STATUS is cleared.

Link
----

Wire format
~~~~~~~~~~~

A link carries one 32-bit word per ``link_clk`` cycle (125 MHz). Pair p carries word bits 4p,
4p+1, 4p+2 and 4p+3, in that order in time. The forwarded clock runs at 250 MHz and is edge
aligned with the data. The receiver centres each pair with its delay tap.

The board sends two kinds of traffic: training idle and pages. Training idle is the repeating
word pair ``IDLE_HIGH`` = 0xFFFFFFFF, ``IDLE_LOW`` = 0x00000000, so every pair sees the 8-bit
pattern 11110000. The receiver uses it to set taps, slip bits and align the pairs to each other.
Between two pages the board sends at least one idle pair (8 bytes) and may send any number of
further idle pairs. While ``linkN_ready`` is low the board sends idle without a break.

Page
~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bytes
     - Field
   * - 0
     - 4
     - start word 0x1ACFFC1D
   * - 1
     - 4
     - ``scan_id`` [15:0], ``row_count`` [31:16]
   * - 2
     - 4
     - ``page_sequence``
   * - 3
     - 4
     - ``end_of_scan`` [0], ``format`` [7:4] = 1, reserved [31:8] and [3:1] zero
   * - 4 to 1027
     - 4,096
     - payload
   * - 1028
     - 4
     - CRC-32

The CRC is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF,
final inversion) over the 4,108 bytes of words 1 to 1027 in byte order. It equals ``zlib.crc32``
of those bytes.

Rows are packed from payload byte 0 and never span a page. A page carries ``row_count`` rows of
the descriptor's row width. Bytes after the last row are ignored. ``page_sequence`` is 0 for the
first page of a scan and increases by one per page. The last page of a scan has ``end_of_scan``
set and may carry zero rows.

The receiver treats a page as follows, in this order of checks:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - link not up, or no scan active on the link
     - ready is low, so no page is expected. A page makes the link go down and train again, with
       no abort and no discard.
   * - CRC fails
     - abort, cause ``CRC``
   * - ``format`` not 1, or reserved bits set
     - abort, cause ``HEADER``
   * - ``scan_id`` differs from the active scan's id
     - page discarded, no abort, counted in ``LINK_DISCARDS``
   * - ``row_count`` above 4,096 divided by the row width
     - abort, cause ``HEADER``
   * - ``page_sequence`` differs from the expected value
     - abort, cause ``SEQUENCE``
   * - otherwise
     - page released to the parser

While a scan is active, a word outside a page that is neither idle nor the start word aborts the
link with cause ``FRAMING``, and so does a start word while no page slot is free. This catches a start word received in error, which would otherwise
leave the scan waiting for a page that has already been sent. Outside a scan the link
goes down and trains again after four bad idle pairs in a row. During a scan a lost alignment is
a ``FRAMING`` abort.

Return pair
~~~~~~~~~~~

``linkN_ready`` is high exactly while all of these hold: the link is up, a scan is active on the
link (from START to its end-of-scan page), and the page slot other than the one being written is
free. The board starts a page only while it sees ready high. Ready falls within the bound given in
the specification after any of them stops holding, including a lost link clock, because it is
driven from ``ctrl_clk``.

Query descriptor
----------------

The host writes the descriptor into registers ``DESC[0]`` to ``DESC[47]`` while the engine is
idle. START copies it into every link that it starts. Fields marked unused must be zero.

Row and key
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``DESC[0]``
     - [8:0]
     - ``row_width`` in bytes, 8 to 256, a multiple of 4
   * - ``DESC[0]``
     - [16]
     - ``key_mode``: 0 seeded hash, 1 direct index on key bits [9:0]
   * - ``DESC[1]``
     - [8k+7:8k]
     - ``key_offset[k]``, byte offset of key field k (k = 0 to 3)
   * - ``DESC[2]``
     - [4k+3:4k]
     - ``key_bytes[k]``, 0 to 8 bytes, 0 if unused; the sum is at most 8
   * - ``DESC[3]``, ``DESC[4]``
     - [31:0]
     - ``seed[0]`` bits [31:0] and [63:32], bank 0 hash seed
   * - ``DESC[5]``, ``DESC[6]``
     - [31:0]
     - ``seed[1]``, bank 1 hash seed

The key is the little-endian concatenation of the key fields, field 0 in the lowest bytes, zero
extended to 64 bits. A field occupies bytes ``key_offset`` to ``key_offset + key_bytes - 1`` of
the row.

Columns
~~~~~~~

Six value columns c0 to c5 and four predicate fields f0 to f3 share one 16-bit field format:
``offset`` [7:0], ``width`` [9:8] (0: 1 byte, 1: 2 bytes, 2: 4 bytes, 3: 8 bytes), ``signed``
[10], and for predicate fields ``compare`` [14:12]. Column cj is in ``DESC[7 + j/2]`` bits
[16(j mod 2)+15 : 16(j mod 2)], and field fk is in ``DESC[10 + k/2]`` likewise. A field must lie
inside the row, and a field of 4 or 8 bytes must start at a multiple of 4 and one of 2 bytes at a
multiple of 2. Key fields have no such rule.

A column's value is its field read as a signed or unsigned integer of its width. An unsigned 8-byte
column therefore ranges up to 2^64 - 1, and a value of 2^63 or more is not read as negative. The
engine carries every column on 65 bits, so a column used as an operand or a slot source is exact
from -2^63 to 2^64 - 1, and a product formed from it is checked against the 72-bit range like any
other. Used as a factor, a value of 2^63 or more is outside the 18-bit range and marks the product.

Predicate
~~~~~~~~~

Comparison k sets bit k of a 4-bit index i when ``fk compare constant[k]`` holds. The row passes
when bit i of ``truth_table`` is set. The comparison is signed when the field is signed.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``DESC[12 + 2k]``, ``DESC[13 + 2k]``
     - [31:0]
     - ``constant[k]`` bits [31:0] and [63:32]
   * - ``DESC[20]``
     - [15:0]
     - ``truth_table``; 0xFFFF passes every row

``compare`` codes: 0 EQ, 1 NE, 2 LT, 3 LE, 4 GT, 5 GE. Codes 6 and 7 are refused at START. All
four comparisons are always made, and an unused field is all zero (byte 0, one byte, EQ 0), so
the truth table must give the same result for both values of an unused comparison's bit. With
one predicate in f0, for example, the table is 0xAAAA.

Multiply stages
~~~~~~~~~~~~~~~

Stage s (0 to 5) forms the product ``p[s] = a * b``, where ``a`` is column cs or the product of
stage s - 1, and ``b`` is an 18-bit factor. The stages form a chain, so a slot's product of several
factors takes consecutive stages and ends in the stage with the slot's own number. Stage s is
described by ``DESC[21 + 2s]`` and ``DESC[22 + 2s]``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``DESC[21 + 2s]``
     - [0]
     - ``enable``
   * - ``DESC[21 + 2s]``
     - [7:4]
     - ``a_source``: s for column cs, or 8 + s - 1 for product p[s - 1] (stages 1 to 5)
   * - ``DESC[21 + 2s]``
     - [9:8]
     - ``b_kind``: 0 constant, 1 column, 2 constant plus column, 3 constant minus column
   * - ``DESC[21 + 2s]``
     - [14:12]
     - ``b_column``, 0 to 5, any column
   * - ``DESC[22 + 2s]``
     - [17:0]
     - ``b_constant``, signed 18 bits

The factor ``b`` is computed exactly and then checked against the 18-bit signed range
[-131072, 131071]. The product of the 72-bit operand and the factor is computed exactly and checked
against [-2^71, 2^71 - 1]. A factor or product out of range marks the product, and a product formed
from a marked product is marked too. A marked product's value is zero. A rescale by 10^k uses
``b_kind`` 0 with ``b_constant`` 10^k for k up to 5 in each stage.

Slots
~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``DESC[33 + t/3]``
     - [10(t mod 3)+2 : 10(t mod 3)]
     - ``operator[t]``: 0 none, 1 SUM, 2 COUNT, 3 MIN, 4 MAX
   * - ``DESC[33 + t/3]``
     - [10(t mod 3)+7 : 10(t mod 3)+4]
     - ``source[t]``: t for column ct, or 8 + t for product p[t]

A slot's contribution is its source value sign-extended to 72 bits, with the mark of its source.
COUNT ignores its source. ``DESC[35]`` to ``DESC[47]`` are reserved for the membership filter and
must be zero.

Column cj is therefore read by stage j's operand, by slot j and by any stage's factor. The same
bytes may be described in two columns. Query 1, for example, describes the price in c1 for its
price sum and again in c2 for the chain ``p[2] = c2 * (100 - c4)``, ``p[3] = p[2] * (100 + c3)``,
whose two products are slots 2 and 3.

Validation at START
~~~~~~~~~~~~~~~~~~~

START is refused with ``STATUS.error`` = ``DESCRIPTOR`` when: ``row_width`` is out of range or not
a multiple of 4, the key bytes add up to more than 8, a used field does not lie inside the row, a
column or predicate field is not aligned as above, a compare code is 6 or 7, an enabled stage has an ``a_source`` other than its own column or the
product of the stage before it, names that product while the stage before it is disabled, or has a
``b_column`` above 5, a SUM, MIN or MAX slot has a ``source`` other than its own column or its own
stage's product, or names that product while the stage is disabled, or an operator code is above
4. The host library gives the same errors before any register is written, and also rejects what
the hardware cannot see: a negative rescale exponent, a query whose products do not fit the chain,
a constant outside its port's range, and a nonzero field that the descriptor does not use (the
source of a COUNT or NONE slot, the words of a disabled stage, the constant of a column factor and
the column of a constant factor).

The host library builds a slot's chain from its base column, then the query's own factors in
order, then the rescale by 10^5 steps and the remainder. A slot that starts from another slot's
value takes that value before the other slot's rescale.

Aggregation results
-------------------

Each lane keeps 1,024 entries in two banks. An entry holds a valid bit, the key, a spare bit and
six slots, each a 72-bit value and a sticky overflow flag (504 bits).

.. list-table::
   :header-rows: 1

   * - Operator
     - New entry
     - Update
   * - SUM
     - contribution
     - value + contribution, exact
   * - COUNT
     - 1
     - value + 1
   * - MIN
     - contribution
     - minimum
   * - MAX
     - contribution
     - maximum

A marked contribution has the value zero, so it adds nothing to SUM and takes part in MIN and MAX
as zero, and it sets the slot's flag. When a SUM or COUNT result would leave
[-2^71, 2^71 - 1], the lane writes out the old entry as a record with reason ``OVERFLOW`` and
starts the entry again from this row alone. Every partial is therefore exact. A NONE slot's
value and flag are zero in every record.

Hash and index
~~~~~~~~~~~~~~

In seeded mode bank b's index is bits [8:0] of ``mix(key XOR seed[b])``, where ``mix`` is the
64-bit shift-add hash below, taken modulo 2^64 at every step. No key bit is dropped before the
seed is applied.

::

   x = (~x) + (x << 21)
   x = x ^ (x >> 24)
   x = x + (x << 3) + (x << 8)
   x = x ^ (x >> 14)
   x = x + (x << 2) + (x << 4)
   x = x ^ (x >> 28)
   x = x + (x << 31)

A key has one candidate entry in each bank. In direct mode the only candidate is bank ``key[0]``,
index ``key[9:1]``, and the replacement bit is neither used nor changed.

Replacement
~~~~~~~~~~~

An update whose key matches a valid candidate updates it. Otherwise it fills an invalid candidate,
bank 0 first. Otherwise it evicts the candidate in the bank named by the lane's replacement bit,
writes the old entry out with reason ``EVICT``, and the bit toggles. The replacement bit is cleared
at START. Back-to-back updates to one group are forwarded and never stall.

Host merge
~~~~~~~~~~

The host adds every record of a link's scan that was not aborted, across lanes and links, by key.
SUM and COUNT add exactly, and MIN and MAX take the minimum and maximum. A merged slot's flag is set when its exact total lies
outside [-2^71, 2^71 - 1] or any record's flag for that slot is set. The reason code never sets it.
AVG is SUM divided by COUNT.

Spill record
------------

A record is 80 bytes (20 words). The spill log stores it as written and the drain sends it
unchanged.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - ``key``
   * - 8 + 9t to 16 + 9t
     - ``value[t]``, 72-bit signed, t = 0 to 5
   * - 62
     - ``flags`` [5:0], slot t's overflow flag in bit t
   * - 63
     - ``link`` [1:0], ``reason`` [5:4]
   * - 64 to 65
     - ``scan_id``
   * - 66 to 67
     - zero
   * - 68 to 71
     - ``record_sequence``
   * - 72 to 79
     - zero

``reason`` codes: 0 ``EVICT``, 1 ``OVERFLOW``, 2 ``FLUSH``, 3 ``END``. After a link's end-of-scan
page the lane flushes every valid entry, index 0 to 511 and bank 0 before bank 1 at each index,
then writes one ``END`` record whose key, values and flags
are zero. ``record_sequence`` counts every record written to the log, across links, from zero after
power-up and modulo 2^32. An aborted link writes no ``END`` record.

Register bus
------------

Registers are 32 bits wide at byte addresses. Undefined addresses read zero and ignore writes,
with status ``ADDRESS`` in the reply. A write to an RO register is refused with status
``READ_ONLY`` and changes nothing, and a read of a WO register (``CONTROL``, ``SOFT_RESET``,
``STATS_CONTROL``, ``FLASH_COMMAND``) returns 0 with status ``OK``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x43484B41
   * - 0x0004
     - ``VERSION``
     - RO
     - major [31:24], minor [23:16], build [15:0]
   * - 0x0008
     - ``SCRATCH``
     - RW
     - no effect
   * - 0x0010
     - ``CONTROL``
     - WO
     - ``start`` [0], ``clear_status`` [1], ``abort`` [7:4] one bit per link
   * - 0x0014
     - ``STATUS``
     - RO
     - ``busy`` [0], ``error`` [7:4], ``pll_locked`` [9:8], ``abort_seen`` [10], ``pll_a_lost`` [11]
   * - 0x0018
     - ``SCAN_ID``
     - RW
     - id of the next scan [15:0], [31:16] read 0
   * - 0x001C
     - ``SOFT_RESET``
     - WO
     - one pulse per bit: ``core`` [0], ``sdram`` [1], ``eth_tx`` [2], ``eth_rx`` [3], ``ctrl`` [4],
       link N [8+N]
   * - 0x0020 + 4N
     - ``LINK_STATUS[N]``
     - RO
     - ``up`` [0], ``state`` [6:4], ``cause`` [11:8], ``relocks`` [31:16]: the times the link
       has come up again since the last ``ctrl_clk`` reset, not counting the first
   * - 0x0030 + 4N
     - ``LINK_DISCARDS[N]``
     - RO
     - pages discarded for a foreign scan id since the last ``ctrl_clk`` reset. START and
       ``STATS_CONTROL.clear`` do not clear it.
   * - 0x0040
     - ``LOG_WRITE``
     - RO
     - next ``record_sequence`` to be written
   * - 0x0044
     - ``LOG_ACKED``
     - RO
     - oldest unacknowledged ``record_sequence``
   * - 0x0048
     - ``DRAIN_IDLE``
     - RW
     - short-frame idle time in ``sdram_clk`` cycles, default 2,500 (20 us). Any value is taken,
       and with 0 a short frame leaves as soon as a record waits.
   * - 0x004C
     - ``DRAIN_TIMEOUT``
     - RW
     - resend timeout in ``sdram_clk`` cycles, default 125,000 (1 ms). It must be at least 3. With
       0, 1 or 2 the resend timer falls due again before a frame can start, and the drain stops
       with the scan busy. A timeout shorter than an acknowledgement's round trip resends frames
       whose acknowledgement is on its way.
   * - 0x0050, 0x0054
     - ``MAC_LOW``, ``MAC_HIGH``
     - RW
     - card MAC address, default 02:43:48:4B:00:01. ``MAC_HIGH`` [15:0] holds the first two bytes
       on the wire, the first in [15:8], and ``MAC_LOW`` the other four, the last in [7:0]
       (defaults 0x0243 and 0x484B0001)
   * - 0x0058
     - ``IP_ADDRESS``
     - RW
     - card IPv4 address, first byte on the wire in [31:24], default 192.168.50.2 (0xC0A83202)
   * - 0x005C
     - ``UDP_PORTS``
     - RW
     - register port [15:0], default 5000, drain port [31:16], default 5001
   * - 0x0060
     - ``MDIO_COMMAND``
     - RW
     - ``data`` [15:0], ``register`` [20:16], ``phy`` [25:21], ``write`` [26]. A write starts one
       Clause 22 frame, and is refused with status ``BUSY`` while ``MDIO_STATUS.busy`` is 1. A read
       returns the last command accepted.
   * - 0x0064
     - ``MDIO_STATUS``
     - RO
     - ``read_data`` [15:0] of the last read frame, ``busy`` [16], ``interrupt`` [17] (``phy_int_n``
       low), ``phy_in_reset`` [18] (``phy_reset_n`` low), ``link`` [19] (bit 2 of the PHY's register
       1 at the last poll), ``poll_valid`` [20] (a poll has finished since the last reset),
       ``no_answer`` [21] (no PHY drove the turnaround of the last read frame)
   * - 0x0068
     - ``PHY_CONTROL``
     - RW
     - ``reset`` [0]: a write of 1 starts a PHY reset pulse of 2^19 cycles (10.5 ms) 4,096 cycles
       after the write, and the bit reads 1 until the pulse ends. ``poll`` [1], default 1, reads
       register 1 of PHY ``poll_phy`` every 2^20 cycles (21 ms). ``poll_phy`` [6:2], default 0.
   * - 0x0100 + 4w
     - ``DESC[w]``
     - RW
     - descriptor word w, w = 0 to 47
   * - 0x0200
     - ``STATS_CONTROL``
     - WO
     - ``clear`` [0]: every counter and ``LOG_HIGH_WATER`` to zero
   * - 0x0204
     - ``STATS_HIGH``
     - RO
     - bits [47:32] of the counter whose low word was read last, as they were at that read, in
       [15:0]
   * - 0x0208
     - ``LOG_HIGH_WATER``
     - RO
     - highest ``LOG_WRITE`` - ``LOG_ACKED`` (records in the log) since the last clear or reset of
       ``ctrl_clk`` or ``sdram_clk``
   * - 0x020C
     - ``CLOCK_STATUS``
     - RO
     - link N clock present [N], link N clock stable [4+N], RXC present [8], PLL A locked [12],
       PLL B locked [13]
   * - 0x0300
     - ``FLASH_COMMAND``
     - WO
     - ``operation`` [3:0]: 1 ``ERASE``, 2 ``PROGRAM``, 3 ``READ``, 4 ``CHECK``, 5 ``COMMIT``,
       6 ``IDENTIFY``, 7 ``REBOOT``. Refused with status ``BUSY`` while ``FLASH_STATUS.busy`` is 1,
       and ``REBOOT`` also while ``STATUS.busy`` is 1. Every other write sets the buffer pointer
       to 0.
   * - 0x0304
     - ``FLASH_ADDRESS``
     - RW
     - byte address [23:0]
   * - 0x0308
     - ``FLASH_LENGTH``
     - RW
     - byte count [23:0] for ``CHECK``
   * - 0x030C
     - ``FLASH_CRC``
     - RW
     - expected CRC-32 for ``CHECK``
   * - 0x0310
     - ``FLASH_STATUS``
     - RO
     - ``busy`` [0], ``outcome`` [3:1] of the last operation, ``bootable`` [8]
   * - 0x0314
     - ``FLASH_RESULT``
     - RO
     - CRC-32 of the last ``CHECK``, or the JEDEC id read by ``IDENTIFY``
   * - 0x0318
     - ``FLASH_DATA``
     - RW
     - page buffer port, one 32-bit word at the buffer pointer, which then advances
   * - 0x0400 to 0x07FC
     - ``MEMBERSHIP``
     - none
     - reserved for the membership filter. Until the field upgrade it holds no register, so every
       access is answered with status ``ADDRESS`` and reads zero.
   * - 0x0800 + 8i
     - ``COUNTER[i]`` low
     - RO
     - bits [31:0] of counter i, i = 0 to 79. The read also latches bits [47:32] into
       ``STATS_HIGH``.
   * - 0x0804 + 8i
     - ``COUNTER[i]`` high
     - RO
     - ``STATS_HIGH``, so a host reads the low word and then the high word

A register access to a unit whose domain is in reset is answered with status ``BUSY`` and changes
nothing.

The MDIO master (0x060 to 0x06C), the statistics unit (0x200 to 0x20C and 0x800 to 0xA7C) and the
flash updater (0x300 to 0x33C) each answer the accesses in their own window, and an address in a
window that names no register is refused with status ``ADDRESS`` by the unit. Every unit answers
within 64 ``ctrl_clk`` cycles. No unit waits on the bus for a transfer on its pins: an MDIO
frame or a flash operation starts on a write and is polled through a status register. All three
units run on ``ctrl_clk``, so none of them is in reset while the register file answers. As a
guard against a fault, an access that a unit has not answered after 128 cycles is answered with
status ``BUSY`` and withdrawn. Addresses 0x210 to 0x2FC, 0x340 to 0x7FC and 0xA80 to 0xFFC
hold no register.

``LINK_STATUS.state`` codes: 0 ``IDLE``, 1 ``ACTIVE``, 2 ``FLUSHING``, 3 ``DRAINING`` (``END``
written, waiting for its acknowledgement), 4 ``DONE``, 5 ``ABORTED``, 6 ``NOT_STARTED``.
``LINK_STATUS.cause`` codes: 0 none, 1 ``CRC``, 2 ``SEQUENCE``, 3 ``HEADER``, 4 ``CLOCK``,
5 ``FRAMING``, 6 ``HOST``, 7 ``DOMAIN_RESET``. ``STATUS.error`` codes: 0 none, 1 ``BUSY``,
2 ``DESCRIPTOR``. ``STATUS.error`` gives the outcome of the last START, 0 when it was carried out,
and ``clear_status`` also clears it. A START refused for ``BUSY`` is answered with status
``BUSY``, and one refused for ``DESCRIPTOR`` with ``OK``. ``STATUS.abort_seen`` is set by every
abort, those of a ``ctrl_clk`` reset included, and is cleared only by configuration and
``clear_status``.

The engine is busy while any link is ``ACTIVE``, ``FLUSHING`` or ``DRAINING``. START while busy, or while any
shared domain is in reset, is refused with error ``BUSY``. START while idle clears every lane, starts every link that is up with
``SCAN_ID`` and sets it ``ACTIVE``, and sets every link that is down to ``NOT_STARTED``. A write
to ``DESC`` or ``SCAN_ID`` while busy is refused with status ``BUSY`` and changes nothing. An abort
bit ends that link's scan with cause ``HOST``, and is ignored for a link that is not ``ACTIVE`` or
``FLUSHING``. A ``SOFT_RESET`` of a link, or a reset of a shared domain (``core_clk``,
``sdram_clk``, ``ctrl_clk``, ``eth_tx_clk`` or ``eth_rx_clk``), ends every busy scan it touches
with cause ``DOMAIN_RESET``.

``SOFT_RESET.ctrl`` resets ``ctrl_clk`` alone. While ``FLASH_STATUS.busy`` is 1, a write that sets
it is refused with status ``BUSY`` and changes nothing, its other bits included, so that the reset
never cuts a flash operation such as COMMIT. Otherwise the write is answered like any other,
and the reset follows 4,096 ``ctrl_clk`` cycles (82 us) later, so that the reply to the frame that
carries it has left the card. From that write until the reset, every other access is refused with
status ``BUSY`` and changes nothing, the rest of the same frame included. While the reset is held,
and for a few cycles after it, request frames are dropped without a reply and the host repeats
them. The card forgets its stored reply, so if the reply to the frame that carried
``SOFT_RESET.ctrl`` is lost, the repeated frame resets ``ctrl_clk`` once more. After the reset:

* every scan that was ``ACTIVE``, ``FLUSHING`` or ``DRAINING`` is ``ABORTED`` with cause
  ``DOMAIN_RESET``, and every link trains again;
* ``SCRATCH``, ``SCAN_ID``, ``DESC``, ``STATUS.error``, the MDIO and flash registers and the
  statistics are back at their defaults, and the host loads the descriptor again before START;
* ``MAC_LOW``, ``MAC_HIGH``, ``IP_ADDRESS``, ``UDP_PORTS``, ``DRAIN_IDLE`` and ``DRAIN_TIMEOUT``
  keep their values, so the host still reaches the card where it was;
* the drain destination is forgotten, so drain frames are dropped until the next START sets one,
  and the log sends its records again after ``DRAIN_TIMEOUT``.

The six settings in the third item take their defaults only at configuration. No reset, a loss of
PLL A's lock included, changes them. A PHY reset pulse that ``PHY_CONTROL.reset`` has started also
runs to its end through the reset.

``STATUS.pll_a_lost`` is set when PLL A loses its lock after having locked once, and is cleared
only by configuration and by a write of ``CONTROL.clear_status``. The loss resets ``ctrl_clk``, and
the bit is kept through that reset, so the host can see afterwards why the registers returned to
their defaults. ``SOFT_RESET.ctrl`` does not set it. The clear takes effect within 0.2 us of the
write, and a loss shorter than 40 ns can be missed.

Statistics
~~~~~~~~~~

The statistics unit keeps 80 counters of 48 bits, of which 70 are used. Each counts from zero after
configuration, after a reset of ``ctrl_clk`` and after ``STATS_CONTROL.clear``, and wraps at 2^48.
A reset of any other domain does not clear a counter, and no event is counted in a domain while it
is in reset, because none can happen there. A counter is read as ``COUNTER[i]`` low and then
``COUNTER[i]`` high (or ``STATS_HIGH``), and the two halves belong to one value, whatever is
counted between the reads.

.. list-table::
   :header-rows: 1

   * - i
     - Counter
     - Counted in
   * - 16N
     - link N pages released to the parser, counted at the first word of each page
     - ``core_clk``
   * - 16N + 1
     - link N pages discarded for a foreign scan id, the events of ``LINK_DISCARDS[N]``
     - ``ctrl_clk``
   * - 16N + 2
     - link N rows received, the sum of ``row_count`` of the released pages
     - ``core_clk``
   * - 16N + 3
     - link N rows that passed the filter (the parser's outputs that are rows, not end markers)
     - ``core_clk``
   * - 16N + 4 + r
     - link N records written to the log with ``reason`` r (``EVICT``, ``OVERFLOW``, ``FLUSH``,
       ``END``)
     - ``sdram_clk``
   * - 16N + 7 + c
     - link N aborts with cause c, c = 1 (``CRC``) to 7 (``DOMAIN_RESET``). 16N + 8 counts CRC
       errors, since a failed CRC always aborts.
     - ``ctrl_clk``
   * - 16N + 15
     - link N clock losses
     - ``ctrl_clk``
   * - 64
     - records written to the log, every link and reason
     - ``sdram_clk``
   * - 65
     - drain frames whose first record is H (sent for the first time)
     - ``sdram_clk``
   * - 66
     - drain frames whose first record is below H (sent again after a timeout or a reset of
       ``eth_tx_clk``)
     - ``sdram_clk``
   * - 67
     - RXC losses
     - ``ctrl_clk``
   * - 68
     - PLL B lock losses
     - ``ctrl_clk``
   * - 69
     - acknowledgements ignored by the drain (Drain frames)
     - ``sdram_clk``
   * - 70 to 79
     - reserved, read zero
     -

An abort is counted when the link's ``LINK_STATUS.state`` becomes ``ABORTED``, under the cause
shown with it. The aborts made by a reset of ``ctrl_clk`` are not counted, because that reset
clears the counters. A clock loss is counted when ``CLOCK_STATUS`` shows a present clock as no
longer present. While a link trains again after an abort, its edge clock is stopped and its clock
monitor restarted, and its present bit is held through that time, so only a clock that really
goes is counted. A drain frame is counted when it is complete in the transmit FIFO. An
acknowledgement is counted in 69 when the drain controller compares it and leaves A where it was.
Acknowledgements from another source never reach it and are not counted. PLL A drives
``ctrl_clk``, so a loss of its lock resets ``ctrl_clk`` and clears the counters, and it is seen
only in ``CLOCK_STATUS``, ``STATUS.pll_locked`` and ``STATUS.pll_a_lost``.

A counter is exact once its events have stopped: a read 10 us (500 ``ctrl_clk`` cycles) or more
after the last event returns every event since the last clear. A read during traffic returns a
count that is at most 2.5 us old.

``STATS_CONTROL.clear`` sets every counter and ``LOG_HIGH_WATER`` to zero. Counters read zero from
the reply to the clear on. The clear reaches each counter within 2 us of the write, and an event in
that time may be counted or not. ``LOG_HIGH_WATER`` is cleared within 0.3 us, and a read in that
time can still return the old value. After a reset of ``sdram_clk``, ``LOG_HIGH_WATER`` is zero and
counts from the emptied log.

``CLOCK_STATUS`` shows each clock monitor's state at the read. A link clock or RXC is present
while the monitor's last window of 64 ``ctrl_clk`` cycles found it within 10 % of 125 MHz (18 to
22 edges of the clock divided by 8) and no edge has been missing for 8 cycles since. A link clock
is stable after four such windows in a row. After a reset of ``ctrl_clk`` every monitor starts again, so the
present and stable bits read 0 for up to 1.3 us and 5.1 us.

.. list-table:: Statistics requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter read while the unit adds to that counter
     - the read waits one cycle and returns the sum
   * - Counter read during a clear
     - zero, or the events counted since the clear reached that counter
   * - Event in the cycle its domain's reset asserts
     - counted or not; the reset cuts the event
   * - Clear and an event in the same cycle
     - the event may be counted or not, as for any event within 2 us of the clear

PHY management
~~~~~~~~~~~~~~

The MDIO master reads and writes the PHY's management registers with IEEE 802.3 Clause 22 frames
on ``phy_mdc`` and ``phy_mdio``, and between the host's frames it polls the PHY's link status. It
runs on ``ctrl_clk``. The host writes ``MDIO_COMMAND`` to start one frame and reads
``MDIO_STATUS`` until ``busy`` is 0.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Field
     - Value on MDIO
   * - 0 to 31
     - preamble
     - 1, driven by the card
   * - 32, 33
     - ST
     - 0, 1
   * - 34, 35
     - OP
     - 1, 0 for a read and 0, 1 for a write
   * - 36 to 40
     - PHYAD
     - ``phy``, most significant bit first
   * - 41 to 45
     - REGAD
     - ``register``, most significant bit first
   * - 46, 47
     - TA
     - 1, 0 from the card for a write. For a read the card releases MDIO and the PHY drives 0 in
       bit 47, which the card samples for ``no_answer``.
   * - 48 to 63
     - data
     - most significant bit first, from the card for a write and from the PHY for a read
   * - 64
     - idle
     - released

MDC is ``ctrl_clk`` divided by 22, which is 2.27 MHz with 220 ns high and 220 ns low. We divide
by 22 rather than 20 so that an oscillator running above its nominal frequency never takes MDC
past the 2.5 MHz of Clause 22. MDC runs only during a frame and is low between frames. A frame
takes 65 MDC periods (1,430 ``ctrl_clk`` cycles, 28.6 us).

Each bit starts on a falling edge of MDC. The card changes MDIO and its output enable on the
``ctrl_clk`` edge that drives MDC low, so MDIO is stable for 220 ns on each side of the rising
edge at which the PHY samples it. A bit from the PHY is sampled on the ``ctrl_clk`` edge one
cycle before the one that drives MDC high, 420 ns after the rising edge on which the PHY
launched it. The idle bit leaves the PHY time to release MDIO after a read before the card drives
the next preamble. ``phy_mdio`` has a pull-up, so a released line reads 1. The margins of these
paths are derived in the specification (External interfaces, PHY management).

Host frames
^^^^^^^^^^^

* A write to ``MDIO_COMMAND`` while ``busy`` is 0 is accepted and sets ``busy``. The frame starts
  in the next cycle, or when a poll frame or the release frame after a reset ends. ``busy``
  returns to 0 when the frame's idle bit ends, 1,431 cycles after the write, or at most 2,861
  cycles after it when another frame was in progress.
* For a read frame, ``read_data`` takes the PHY's 16 bits and ``no_answer`` the second TA bit
  (frame bit 47) on the same edge that clears ``busy``. A write frame leaves both as they were.
* A write to ``MDIO_COMMAND`` while ``busy`` is 1 is refused with status ``BUSY``. Neither the
  stored command nor the frame in progress changes.
* A read of ``MDIO_COMMAND`` returns the last accepted command, with bits 31 to 27 zero.
* A write to ``MDIO_STATUS`` is refused with status ``READ_ONLY``, and 0x06C, the last word of
  the window, holds no register.

Link polling
^^^^^^^^^^^^

* While ``PHY_CONTROL.poll`` is 1, a read of register 1 (the basic status register) of PHY
  ``poll_phy`` falls due every 2^20 ``ctrl_clk`` cycles (20.97 ms), counted from the end of a
  ``ctrl_clk`` reset. The first poll therefore comes after the PHY's 10 ms power-up reset.
* A due poll runs as soon as no frame is running and no host command is waiting. A command
  accepted while a poll is due goes first. A poll that falls due while the previous one still
  waits is merged with it.
* At the end of a poll frame ``link`` takes bit 2 of the data, or 0 when the PHY did not drive
  TA, ``no_answer`` takes the second TA bit and ``poll_valid`` is set. A poll never changes
  ``read_data`` or ``busy``.
* Clearing ``poll`` drops a due poll, and a poll frame that is already running finishes and
  updates ``link``. A new ``poll_phy`` applies from the next poll.
* A due poll waits while ``phy_reset_n`` is low or ``PHY_CONTROL.reset`` reads 1, because a PHY in
  reset does not answer and a pending reset would cut the frame.
* A PHY that does not answer (no PHY at that address, or one in reset) leaves MDIO released, so
  the second TA bit and the data read 1. ``no_answer`` is then 1, a host read still returns
  0xFFFF in ``read_data``, and a poll sets ``link`` to 0.

PHY reset and interrupt
^^^^^^^^^^^^^^^^^^^^^^^

``phy_reset_n`` is low while the power-up reset or a reset pulse asked for by the host is running.
The power-up reset lasts 10 ms from configuration and is not repeated by a later ``ctrl_clk``
reset. A write of 1 to ``PHY_CONTROL.reset`` starts a pulse that drives ``phy_reset_n`` low from
4,096 cycles (82 us) after the write for 2^19 cycles (10.49 ms). The delay lets the reply to the
write leave through the PHY before the PHY stops, and the pulse ends by itself, so the host never
has to reach a PHY in reset to release it. ``PHY_CONTROL.reset`` reads 1 from the write until the
pulse ends. A write of 1 while it reads 1 changes nothing, and a write of 0 never cuts a pulse. The
pulse is timed in flip-flops that a ``ctrl_clk`` reset does not clear, so it always runs its full
length. ``MDIO_STATUS.phy_in_reset`` is 1 while ``phy_reset_n`` is low. Polls wait while the PHY is
in reset or a pulse is pending, and host frames are not held back.

While the PHY is in reset RXC stops and the host cannot reach the card. After the pulse the PHY
needs its own start-up time before it links and answers (assumed to be given by its data sheet),
so the host waits for the card to answer again before it sets the PHY up.

``phy_int_n`` passes through two ``ctrl_clk`` flip-flops (``x_phy_interrupt`` in the
specification). ``MDIO_STATUS.interrupt`` is 1 while the synchronized pin is low. It follows the
pin and is not latched, so the host clears it by reading the PHY's own interrupt status over
MDIO.

Reset
^^^^^

A ``ctrl_clk`` reset stops a frame at once. MDC goes low and MDIO is released, so the MDC pulse in
progress may be shorter than the 160 ns minimum of Clause 22 and the next period shorter than
400 ns. The cut frame is not repeated. The registers return to their defaults:
``MDIO_COMMAND``, ``read_data``, ``link``, ``poll_valid`` and ``no_answer`` are 0,
``PHY_CONTROL`` is 0x00000002 (poll on, PHY 0), and no poll is due. ``PHY_CONTROL.reset`` still
reads 1 while a pulse started before the reset is pending or running.

A PHY does not notice that the card has stopped, and it takes the next bits on MDIO as the rest
of the cut frame. The first frame after a reset is therefore a release frame of 65 MDC periods
with MDIO released. A PHY that was answering a read finishes its answer there without driving
against the card, and the next frame starts with a whole preamble. A command written after the
reset waits for the release frame, within the bound on ``busy`` given above. A write frame that
was cut is finished by the PHY with the ones of the release frame. If the cut came in the data,
the register takes the data bits sent before the reset followed by ones. If it came in PHYAD or
REGAD, another register, or another PHY's register, can be written with 0xFFFF. After a
``ctrl_clk`` reset during a write the host must therefore write 1 to ``PHY_CONTROL.reset``, wait
until the card answers again (at least the 10.6 ms of delay and pulse, plus the PHY's start-up
time) and set the PHY up again. A PHY register that sets the RGMII delays must never be written,
because the card reaches the PHY only through the receive path that those delays govern
(specification, External interfaces, RGMII).

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A command written in the cycle that a poll starts
     - accepted, and it runs after the poll frame
   * - A command written in the cycle that ``busy`` falls
     - refused with ``BUSY``, because the write sees ``busy`` before the edge that clears it
   * - ``MDIO_STATUS`` read as a frame ends
     - ``busy``, ``read_data``, ``link``, ``poll_valid`` and ``no_answer`` change on one edge, so a
       read sees either all old or all new values
   * - ``PHY_CONTROL`` written during a poll frame
     - the frame keeps its PHY address, and the new settings apply from the next poll
   * - ``PHY_CONTROL.reset`` written during a frame
     - the frame finishes, since the pulse starts 4,096 cycles later. A frame that is still
       running then (a host frame written after the reset bit) is cut by the PHY's reset and reads
       with ``no_answer`` 1

Flash updater
~~~~~~~~~~~~~

The flash updater erases, programs, reads and checks the configuration flash on ``ctrl_clk``, one
operation at a time. A write of an operation code to ``FLASH_COMMAND`` starts an operation,
``FLASH_STATUS.busy`` stays 1 while it runs, and ``FLASH_STATUS.outcome`` then gives its result.
The host polls ``FLASH_STATUS`` and is never held on the bus by the flash. The flash map, the
protected range and the reason for the commit rule are in the specification (Configuration flash
and field update).

Operations
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Refused at once, with nothing sent (outcome)
     - Commands sent after the wait for WIP 0
     - Result
   * - 1
     - ``ERASE``
     - ``FLASH_ADDRESS`` [15:0] not 0 (``ALIGNMENT``), then ``FLASH_ADDRESS`` at or above
       0x800000 (``REFUSED_GOLDEN``), then an address other than 0 while the install is not open
       (``SEQUENCE``)
     - 0x06, then 0xD8 with the address, then status polls until WIP is 0
     - the 64 KB sector reads 0xFF
   * - 2
     - ``PROGRAM``
     - ``FLASH_ADDRESS`` [7:0] not 0 (``ALIGNMENT``), then at or above 0x800000
       (``REFUSED_GOLDEN``), then ``FLASH_ADDRESS`` 0, the boot page (``NOT_CHECKED``), then the
       install not open (``SEQUENCE``)
     - 0x06, then 0x02 with the address and buffer bytes 0 to 255, then status polls until WIP
       is 0
     - the page holds the buffer
   * - 3
     - ``READ``
     - ``FLASH_ADDRESS`` [7:0] not 0 (``ALIGNMENT``)
     - 0x03 with the address, then 256 bytes in
     - the buffer holds the page
   * - 4
     - ``CHECK``
     - ``FLASH_ADDRESS`` + ``FLASH_LENGTH`` above 0x1000000 (``ALIGNMENT``)
     - 0x03 with the address, then ``FLASH_LENGTH`` bytes in
     - ``FLASH_RESULT`` holds the CRC-32, and the outcome is ``CRC_MISMATCH`` if it differs from
       ``FLASH_CRC``
   * - 5
     - ``COMMIT``
     - COMMIT not armed (``NOT_CHECKED``)
     - 0x06, then 0x02 with address 0 and buffer bytes 0 to 255, then status polls until WIP is 0
     - ``bootable`` is set
   * - 6
     - ``IDENTIFY``
     - never
     - 0x9F, then 3 bytes in
     - ``FLASH_RESULT`` holds the manufacturer in [23:16], the memory type in [15:8] and the
       capacity in [7:0], with [31:24] zero
   * - 7
     - ``REBOOT``
     - never. The write itself is refused with status ``BUSY`` while ``STATUS.busy`` is 1.
     - nothing. ``program_n`` is low from 4,096 cycles after the poll that reads WIP 0, for
       1,024 cycles (20.5 us).
     - the device loads its image again. If it does not, ``busy`` falls when ``program_n`` is
       released, with outcome 0.
   * - 0, 8 to 15
     - none
     - not applicable
     - nothing
     - the buffer pointer is reset, and nothing else changes

An operation that is not refused first polls the status register (0x05, one byte in) until WIP
(bit 0) is 0, and only then sends its commands. Every address is sent as 3 bytes, most
significant first. ``outcome`` codes are 0 done, 1 ``REFUSED_GOLDEN``, 2 ``ALIGNMENT``,
3 ``CRC_MISMATCH``, 4 ``NOT_CHECKED``, 5 ``TIMEOUT`` and 6 ``SEQUENCE``.

* The install is open once an ERASE of address 0 (sector 0, with the boot page) has ended with
  outcome 0. A ``ctrl_clk`` reset closes it, and so does every COMMIT that starts. While it is
  closed, PROGRAM and ERASE of any sector but 0 are refused with ``SEQUENCE``, so nothing is
  written into an image that is loadable or was committed, and an install always starts by
  erasing the boot page.
* The updater does not know the image's length. A CHECK that arms COMMIT must cover the whole
  image, from address 0 with ``FLASH_LENGTH`` the image's length, and choosing that length is the
  host's responsibility. A CHECK of 256 bytes over an erased boot page and an unwritten rest also
  arms COMMIT.

* A status poll that still reads WIP 1 after 2^28 cycles (5.37 s) from the start of its wait ends
  the operation with ``TIMEOUT``. After PROGRAM and COMMIT the limit is 2^19 cycles (10.49 ms).
  ``TIMEOUT`` leaves the flash possibly still busy, and the next operation waits for it.
* CHECK computes the CRC-32 of ``zlib.crc32`` (reflected polynomial 0xEDB88320, initial value and
  final XOR 0xFFFFFFFF) over the bytes in flash order. When ``FLASH_ADDRESS`` is 0, each of the
  first 256 bytes is taken as the buffer byte AND the flash byte, which is what the boot page
  holds after COMMIT. ``FLASH_LENGTH`` 0 gives a CRC of 0.
* ``FLASH_RESULT`` is written only when a CHECK or IDENTIFY ends after reading its last byte, on
  the edge that clears ``busy``.
* A CHECK that ends with outcome 0, ``FLASH_ADDRESS`` 0 and ``FLASH_LENGTH`` of 256 or more arms
  COMMIT. Reset, any write to ``FLASH_DATA`` and every accepted write of codes 1 to 5 disarm it,
  the arming CHECK's own write included. COMMIT uses the arming up.
* ``bootable`` is set when a COMMIT ends with outcome 0. It is cleared by reset and when an
  ERASE, PROGRAM or COMMIT starts. A refused operation leaves it as it was.
* REBOOT waits like every operation for WIP 0, so that an erase or program left running never
  meets the configuration logic's read of the flash, and its poll limit is the 2^28 cycles above.
  The 4,096 cycles let the reply to the write leave the card first. The refusal while
  ``STATUS.busy`` is 1 protects a running scan. START is not refused while REBOOT runs, so the host
  must not write START until the card has rebooted. The low time of 20.5 us is far above
  the PROGRAMN pulse that the device needs (assumed, see the specification, Boot and
  fallback).

Registers and buffer
^^^^^^^^^^^^^^^^^^^^

* A write to ``FLASH_COMMAND`` while ``busy`` is refused with status ``BUSY`` and changes
  nothing, and so is a write of code 7 while ``STATUS.busy`` is 1. Any other write to it resets
  the buffer pointer to 0. For codes 1 to 6, a refused operation sets ``outcome`` in the same
  cycle and ``busy`` stays 0. An operation of codes 1 to 7 that starts sets ``busy`` and sets
  ``outcome`` to 0 until it ends.
* While ``busy``, writes to ``FLASH_ADDRESS``, ``FLASH_LENGTH`` and ``FLASH_CRC`` and every
  access to ``FLASH_DATA`` are refused with ``BUSY``, change nothing and leave the pointer where
  it was. A refused read of ``FLASH_DATA`` returns 0. The other registers can be read at any
  time.
* ``FLASH_STATUS`` and ``FLASH_RESULT`` refuse writes with ``READ_ONLY``. ``FLASH_COMMAND`` reads
  as 0. ``FLASH_ADDRESS`` and ``FLASH_LENGTH`` keep bits [23:0] and read 0 in [31:24]. The words
  0x031C to 0x033C hold no register and answer ``ADDRESS``.
* Buffer word w holds bytes 4w to 4w + 3 of the page, byte 4w in bits [7:0]. PROGRAM and COMMIT
  send bytes 0 to 255 in that order. The pointer counts words and wraps from 63 to 0. The buffer
  is not cleared by reset.

SPI transactions
^^^^^^^^^^^^^^^^

The flash is driven in SPI mode 0, SCK idle low, at ``ctrl_clk`` / 2 (25 MHz), with every byte
most significant bit first. For a transaction of n bits, counted in ``ctrl_clk`` cycles from the
cycle in which CS falls:

* Bit k is on MOSI in cycles 2k and 2k + 1, and SCK is high in cycle 2k + 1, so MOSI changes on
  the ``ctrl_clk`` edge that drives SCK low and 20 ns before each rising edge.
* The flash's bit k is sampled at the end of cycle 2k + 1, on the edge that drives SCK low, one
  SCK period (40 ns) after the falling edge that launched it. MOSI is 0 while bytes are read in.
* SCK is low in cycle 2n and CS rises at the end of it. After a CHECK, CS rises up to 8 cycles
  later, while the last byte enters the CRC. CS then stays high for at least 5 cycles (100 ns)
  before the next transaction.

``flash_wp_n`` is always 0 and ``flash_hold_n`` always 1. The timing budget of these pins is in
the specification (External interfaces, Configuration flash).

Reset
^^^^^

A ``ctrl_clk`` reset drops the operation at once: CS goes high, SCK and MOSI low, and
``program_n`` is released. ``busy``, ``outcome``, ``bootable``, the arming, the open install, the
pointer, ``FLASH_ADDRESS``, ``FLASH_LENGTH``, ``FLASH_CRC`` and ``FLASH_RESULT`` return to 0. The buffer keeps its contents. An erase or page
program that the flash had already taken runs on inside the flash, and the next operation waits for
it. A page program cut in the middle of a byte is ignored by the flash, and one cut between bytes
programs the bytes sent (assumed flash behaviour).

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``FLASH_COMMAND`` written in the cycle that ``busy`` falls
     - refused with ``BUSY``, because the write sees ``busy`` before the edge that clears it
   * - ``FLASH_STATUS`` read as an operation ends
     - ``busy``, ``outcome`` and ``bootable`` change on one edge, and ``FLASH_RESULT`` on the same
       edge, so a read that sees ``busy`` 0 sees the final values
   * - ``FLASH_DATA`` written between CHECK and COMMIT
     - the arming is cleared, so COMMIT is refused with ``NOT_CHECKED``
   * - ``SOFT_RESET.ctrl`` while ``busy`` is 1
     - refused with ``BUSY``, so the operation finishes. In one frame, COMMIT followed by
       ``SOFT_RESET.ctrl`` leaves the reset refused.
   * - REBOOT and START in one frame, either order
     - a START that starts a link makes ``STATUS.busy`` 1 first, and REBOOT is refused with
       ``BUSY``. REBOOT first is accepted and START is carried out, and the reboot then cuts the
       scan
   * - ``ctrl_clk`` reset during COMMIT
     - ``bootable`` is 0, and the boot page is either still erased, incomplete or whole as checked
   * - ``ctrl_clk`` reset during ERASE or PROGRAM, then a new operation
     - the new operation's commands wait until the flash reports WIP 0

Register frames
---------------

The host sends a request to the register port and the card answers from that port to the
request's source address and port. Both have a 12-byte header followed by 1 to 32 operations of
8 bytes. The card takes untagged Ethernet II frames addressed to its MAC address or to the
broadcast address, carrying ARP or IPv4 without options or fragments, and drops any other frame.
A UDP datagram whose checksum is nonzero and wrong is dropped too.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic 0x4B43 (ASCII "CK")
   * - 2
     - version, 1
   * - 3
     - type: 1 request, 2 reply
   * - 4 to 7
     - ``request_sequence``
   * - 8
     - operation count, 1 to 32
   * - 9 to 11
     - zero
   * - 12 + 8i to 15 + 8i
     - address [23:0], code [31:24]
   * - 16 + 8i to 19 + 8i
     - data

In a request the code is 0 for a read and 1 for a write. In the reply it is the status: 0 ``OK``,
1 ``BUSY``, 2 ``ADDRESS``, 3 ``READ_ONLY``. A read returns the data, and a write returns the data
written. Operations are carried out in order. A frame that is malformed (wrong magic, version or
type, a count of 0 or above 32, or a length that does not match the count) is dropped without a
reply.

The card remembers the sequence number and reply of the last request it carried out. A request
with that sequence number is answered with the stored reply and is not carried out again. Any other
sequence number is carried out, so the host must not reuse the last one for a new request. A reply
that is lost is recovered by repeating the request unchanged. The reply to a write of
``MAC_LOW``, ``MAC_HIGH``, ``IP_ADDRESS`` or ``UDP_PORTS`` may leave from the new address and
port, so a host that misses it repeats the request to the new address and gets the stored reply.

The request that carries START also sets the drain destination: its source MAC address, IPv4
address and UDP port receive every drain frame until the next START.

Drain frames
------------

Drain frames go from the drain port to the drain destination. Acknowledgements come back to the
drain port.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic 0x4B43
   * - 2
     - version, 1
   * - 3
     - type: 3 drain, 4 acknowledgement
   * - 4 to 7
     - ``frame_sequence`` (drain) or ``next_record`` (acknowledgement)
   * - 8 to 11
     - ``first_record``, the ``record_sequence`` of the first record (drain)
   * - 12
     - record count, 0 to 18 (drain)
   * - 13
     - ``link_done`` [3:0], ``link_aborted`` [7:4] (drain)
   * - 14 to 15
     - zero
   * - 16 + 80r to 95 + 80r
     - record r (drain)

An acknowledgement is 16 bytes, with bytes 8 to 15 zero. ``next_record`` says that the host holds
every record before it. ``frame_sequence`` increases by one for every drain frame sent, resends
included. A frame built while there is no drain destination is dropped, but it is counted in
``COUNTER[65]`` or ``COUNTER[66]`` and takes a ``frame_sequence``.

The card keeps three record pointers: write (``W``), acknowledged (``A``) and next to send (``S``),
and the highest record ever sent plus one (``H``), with A <= S <= H <= W. Records from A to W occupy
the log.

* A frame is sent whenever W - S is at least 18, with the 18 records from S.
* A short frame with the W - S records from S is sent once W - S is between 1 and 17 and no record
  has been written for ``DRAIN_IDLE`` cycles.
* An acknowledgement is taken only from the drain destination's IPv4 address and UDP port, and
  only between frames, never while a frame is being read from the log. One that arrives while an
  earlier one waits replaces it, and the earlier one is neither compared nor counted in
  ``COUNTER[69]``.
* An acknowledgement with A < ``next_record`` <= H sets A to ``next_record`` and raises S to A if S
  is below it. Any other acknowledgement, repeated, late or ahead of H, is counted in
  ``COUNTER[69]`` and ignored.
* When A < H and ``DRAIN_TIMEOUT`` cycles have passed since A last moved, since A last equalled H
  and since the last resend, S returns to A and sending resumes from there.
* When W - A equals the log's capacity, no record is written until an acknowledgement frees space.
  The eviction FIFOs then fill and the lanes stop taking updates.

A link's ``DRAINING`` state ends in ``DONE`` when A passes its ``END`` record. A reset of
``sdram_clk`` sets A, S and H to W, and W is cleared only at configuration, so no
``record_sequence`` is used twice. After a ``DOMAIN_RESET`` abort the host takes its next expected
record from ``LOG_ACKED``. The host accepts
records in sequence: a frame whose ``first_record`` is above the host's next expected record is
dropped, and records below it are duplicates. Sorting by ``record_sequence`` is never needed. The
host acknowledges every drain frame it receives, dropped and duplicate ones too, with its next
expected record.

A link's records are complete at the host when the host accepts that link's ``END`` record. The
scan is over when ``STATUS.busy`` reads 0, and ``LINK_STATUS`` then gives each link's outcome. The
``link_done`` and ``link_aborted`` bits of a drain frame are a hint only, because after the last
acknowledgement no further frame need be sent to carry them.

Outcomes of requests that meet
------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back updates to one group
     - each sees the result of the one before, one update per cycle, no stall
   * - An eviction in flight and a younger update to the evicted key
     - the younger update misses, because forwarding by bank and index shows it the new occupant,
       and it takes a candidate as any other miss; the evicted partial and the new one are both
       exact, and the host adds them
   * - START in the cycle a link's end-of-scan page completes
     - the engine is busy, so START is refused with ``BUSY``
   * - START and a link abort in the same cycle
     - the engine is busy, so START is refused; the abort takes effect
   * - Host abort and the link's own abort cause in the same cycle
     - the link's own cause is reported
   * - Descriptor write during a scan
     - refused with status ``BUSY``, descriptor unchanged
   * - Repeated register request
     - stored reply resent, not carried out again
   * - Drain frame lost
     - no acknowledgement moves A, so after ``DRAIN_TIMEOUT`` the card resends from A
   * - Drain frame repeated or late
     - the host keeps only records at or above its next expected record
   * - Acknowledgement lost
     - a later acknowledgement covers it, or the timeout resends and the host acknowledges again
   * - Acknowledgement repeated or late
     - ignored unless it moves A forward within H
   * - Records of two links in one frame
     - allowed; records are in log order, and each carries its link
