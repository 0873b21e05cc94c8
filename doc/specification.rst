Specification
=============

The engine takes one source-synchronous LVDS link from each of four flash boards and folds every
row that passes the query's predicate into a table of partial aggregates. Each link has its own
path from the pins to its own aggregation lane, so nothing is shared until partials leave the
lanes. A partial leaves a lane when a new group takes its entry, when a SUM or COUNT would leave
the 72-bit range, or when the lane flushes at the end of a scan. Every partial goes into one spill
log in SDRAM. The drain sends the log to the host over gigabit Ethernet, and the host merges the
partials by key and computes each average as SUM over COUNT. The operator set, the
register-selected key and value fields and the Query 1-shaped workload follow "Processing
Aggregation Queries using Interconnected Multiple FPGA Boards", section 4.

Ports, formats and registers are defined in the Interface note. This note derives the sizes, rates
and margins, states the rules behind them, and is the only place that gives those figures.

::

   link pins -> receiver -> page buffer -> parser and filter -> expression -> lane -> eviction FIFO --+  (x4)
                                                                                                     |
                          host <- Ethernet drain <- spill log in SDRAM <- spill engine <-------------+
   host -> Ethernet -> register bus -> descriptor -> every link, parser, expression unit and lane

Normal operation
----------------

Link
~~~~

A link carries one 32-bit word per ``link_clk`` cycle. A page is 1,029 words on the wire, and the
board leaves at least one idle pair (two words) between pages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Raw rate
     - 500 MB/s
     - 8 pairs at 500 Mb/s, one 32-bit word per 125 MHz cycle
   * - Page on the wire
     - 1,029 words
     - start word, 3 header words, 1,024 payload words, CRC
   * - Page with minimum idle
     - 1,031 cycles, 4,124 B, 8.248 us
     - 1,029 + 2 words
   * - Pages per link
     - 121,242 /s
     - 125 MHz / 1,031
   * - Payload per link
     - 496.6 MB/s
     - 4,096 B x 121,242 /s, against the required 480 MB/s
   * - Rows per link at 8 B
     - 62.08 M/s
     - 512 rows x 121,242 /s
   * - Lane occupancy at 8 B
     - 82.8 %
     - 62.08 M / 75 MHz
   * - Engine rate at 8 B
     - 248.3 M rows/s
     - four links, against the target of 240 M rows/s

Rows never span a page, so a page holds floor(4,096 / width) rows.

.. list-table::
   :header-rows: 1

   * - Row width
     - Rows a page
     - Rows per link
     - Lane occupancy
   * - 8 B
     - 512
     - 62.08 M/s
     - 82.8 %
   * - 12 B
     - 341
     - 41.34 M/s
     - 55.1 %
   * - 16 B
     - 256
     - 31.04 M/s
     - 41.4 %
   * - 32 B
     - 128
     - 15.52 M/s
     - 20.7 %
   * - 64 B
     - 64
     - 7.76 M/s
     - 10.3 %
   * - 256 B
     - 16
     - 1.94 M/s
     - 2.6 %

Each data pair passes through DELAYF into IDDRX2F on ``link_eclk`` (250 MHz), which delivers four
bits a pair and 32 bits a link per ``link_clk`` cycle. The receiver trains on the idle pattern,
frames pages, checks the CRC and writes the payload into the page buffer.

Page buffer and ready
~~~~~~~~~~~~~~~~~~~~~

The page buffer has two 4 KB slots. Slot s is a pair of DP16KD (512 x 36, 32 bits used) holding
the even and odd payload words, so it is written 32 bits a ``link_clk`` cycle and read 64 bits a
``core_clk`` cycle. The slot's header (``row_count``, ``end_of_scan`` and a discard flag) is held
in ``link_clk`` registers that are stable while the slot is full. The parser reads a page in 512
core cycles (6.83 us), against 8.248 us for a page to arrive, so it keeps up with 1.42 us to spare.

Three page counters, each 2 bits wide and Gray coded, describe the slots:

* ``started`` (``link_clk``) counts accepted start words during a scan.
* ``committed`` (``link_clk``) counts pages whose checks have passed or that are marked for
  discard. The parser sees a slot only after its ``committed`` count crosses into ``core_clk``,
  so a page that fails its CRC never reaches a lane.
* ``consumed`` (``core_clk``) counts pages that the parser has read, or dropped unread when they
  are marked for discard.

The return pair is computed in ``ctrl_clk`` from synchronized copies of ``started`` and
``consumed``, registered and driven out:

``ready = up and scan_active and not reset and (started - consumed <= 1)``

During a page, ``started - consumed <= 1`` means that the slot other than the one being written is
free. Between pages it means that at least one slot is free. ``scan_active`` rises only after the
link side has acknowledged the scan's start, and falls at the end-of-scan page, at any abort and
at the link's reset.

.. list-table:: Ready fall at the pin
   :header-rows: 1

   * - Cause
     - Path
     - Bound
   * - Lost link clock
     - clock monitor: tick edge 3 ctrl cycles through its synchronizer, 16 ctrl cycles without an
       edge, 1 output register
     - 400 ns
   * - Page start (slot taken)
     - ``started`` 2 link cycles to its synchronizer, 3 ctrl cycles, 1 output register
     - 96 ns
   * - CRC, header, sequence or framing abort, end-of-scan page
     - link event handshake, 3 ctrl cycles, 1 output register, plus 2 link cycles
     - 96 ns
   * - Host abort, ``SOFT_RESET``, domain reset
     - ctrl logic, 1 output register
     - 20 ns

With the output buffer (10 ns, assumed), ready is low at the pin within 0.5 us of any cause. This
is the bound that the testbench checks.

We assume that the board acts on ready within 0.5 us of its pin (assumed). The ready that the
board acts on therefore describes the slots as they were at most 0.61 us earlier (96 ns to the
register, 10 ns to the pin, 0.5 us in the board). A stale ready cannot overrun a slot:

* The board starts page n + 1 only after it has finished page n, which lasts 1,031 link cycles
  (8.248 us) from its start word.
* The ready it reads then is at most 0.61 us old, so it already counts page n.
* If it is high, at that moment at most one slot was taken, by page n, and the other was free.
* Only the board takes slots, and the parser only frees them, so page n + 1 still finds that slot
  free.

The margin is 8.248 - 0.61 = 7.6 us.

Ready rises again when the parser frees a slot. Page n is committed at the end of its CRC word.
The parser sees it 3 core cycles later, reads it in 512 cycles, frees it 4 cycles after that, and
ready rises 4 ctrl cycles later, 7.0 us after the commit. The board decides on page n + 2 when page
n + 1 ends, 8.248 us after the commit. A link therefore runs without gaps only if the board acts on
ready within 1.25 us, and the assumed 0.5 us leaves 0.75 us. A slower board loses rate in
proportion.

A start word that finds ``started - consumed`` already at 2 (the board ignored ready) aborts the
link with cause ``FRAMING``. The ``consumed`` count crosses into ``link_clk`` in 3 link cycles,
far faster than the ready round trip, so this check never fires on a board that obeys ready.

Parser, filter and expression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser reads a released page 8 bytes a core cycle and emits at most one row a cycle. After
the last word of an end-of-scan page it takes no word for one cycle, so its end marker never
meets a row. A
column or predicate field of 4 or 8 bytes starts at a multiple of 4, and one of 2 bytes at a
multiple of 2. Rows are a multiple of 4 bytes wide, so such a field starts at byte 0 of a 4-byte
half word of the row (byte 0 or 2 for 2 bytes). The parser builds each field from two half words,
each taken whole from the low or the high half of the current page word, and only bytes 0 and 1
move inside their half. A row that starts mid-word has its first half word in the high half of
the last word of the row before, and the parser captures it in that row's last beat. No row ends
in the beat before, so the stage that holds whole rows is empty then. It takes the row before's
captures on the same edge and keeps them through its next advance, and no earlier page word is
kept. Key bytes are taken from the current page word in the same way. A field at any byte offset
needed a full 8-way byte rotation, 192 LUT4, for each of the ten fields of a parser. We added the
alignment rule when the chip with the stage chain still did not place (see the design review,
DR-27), and the parser fell from 5,865 to 4,655 TRELLIS_COMB out of context. Taking every capture
from the current word brought it to 3,140. Key fields keep any
byte offset, because keys are often codes packed side by side, such as Query 1's two flag bytes.

The expression unit has six multiply stages, each a 72-bit by 18-bit signed product on four
MULT18X18D, so the four units use 96 multipliers. A rescale by 10^5 needs the factor 100,000, which
fits the 18-bit port (at most 131,071), so one stage covers five decades. Query 1 needs two stages
because the second slot starts from the first slot's product. Factor and product ranges and the
marking of a contribution are defined in the Interface note.

The stages form a fixed chain. Stage s multiplies column cs or the product of stage s - 1, and
slot t takes column ct or product p[t], while a factor may still read any column. Every 72-bit
operand and slot source is then a two-way choice, and the unit carries each value only as far as
its one reader. We chose this after the first whole-chip synthesis, in which any operand and any
slot could take any column or product. That selection network cost about 6,300 LUT4 a unit, and
the chip needed 81,399 LUT positions and 1,368 distributed RAMs against the device's 83,640 (see
the design review, DR-26). The chain keeps every query the architecture names: a slot whose
value takes m stages is placed so that its chain ends at its own stage, and a column that two
readers need in different places is described twice. A query that cannot be laid out this way
in six stages and six columns is refused by the host library.

The key and the six slot values wait for the output in 14 DP16KD per unit, read through their
output registers, and the shorter stage operand lanes stay in distributed RAM. A TRELLIS_DPR16X4
takes about six LUT positions, so the block RAMs save about 750 positions a unit. The four units
then use 56 DP16KD that the budget table does not give them, and the chip uses 193 of 208 before
the field upgrade's four.

Each MULT18X18D holds its partial product in its own output register, enabled by the unit's
advance, so a stage keeps only its operands, factor and marks in flip-flops. A product is written
into its slot's lane in the step in which its adders finish it. Only the last stage's product,
which is finished after the lanes are read, waits one step in flip-flops.

Aggregation lane
~~~~~~~~~~~~~~~~

A lane runs on ``core_clk`` (75 MHz) and accepts one update a cycle: a row's key, the key's
candidate index in each bank, six 72-bit contributions and six marks. Each of its two banks is 512 entries of 504 bits in 14 DP16KD
configured 512 by 36, with one read and one write port. The entry layout is valid [0], key [64:1],
spare [65], and for slot t the value [66 + 73t +: 72] and flag [138 + 73t]. In seeded mode a key
has one candidate in each bank at the hashed index. In direct mode its only candidate is bank
``key[0]`` at index ``key[9:1]``.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - H1 to H3
     - Hash of all 64 key bits under each bank's seed, giving each bank's index. These stages run
       in the expression unit, in its steps 1 to 3, so the index reaches the lane with the
       update and the lane carries no update while it waits for a hash.
   * - S1 READ
     - Admission (below), then both banks are read at their candidate index.
   * - S2 FETCH
     - The RAM data pass through the output register of each DP16KD (``REGMODE`` ``OUTREG``).
       The update compares its indices and key with those of the four updates ahead of it.
   * - S3 MATCH
     - RAM data arrive. The key half (valid and key) of each candidate is forwarded by bank and
       index, youngest first, from S4, S5, S6, S7, else the RAM. A hit is a valid candidate with
       an equal key. Otherwise the update fills an invalid candidate, bank 0 first, or else evicts
       the candidate in the bank named by the lane's replacement bit, which then toggles. The
       target bank and index and the new key half are settled here. The target's value half is
       pre-selected from S5, S6, S7 or the RAM with the same priority.
   * - S4 ALU
     - The value half is taken from S5 if S5 targets the same bank and index, else from the S3
       pre-selection. The six operators are applied. If the exact result of any SUM or COUNT slot
       would leave [-2^71, 2^71 - 1], the old entry becomes a victim with reason ``OVERFLOW`` and
       the entry restarts from this row alone. A miss that evicts makes the old entry a victim with
       reason ``EVICT``. An update makes at most one victim.
   * - S5 WRITE
     - The new entry is written into the target bank at its index, and the victim, if any, is
       pushed into the victim buffer.
   * - S6, S7
     - Write-behind registers, used only for forwarding.

The output register is there for timing. Without it a DP16KD's data arrive about 5 ns after the
clock, and the key compare, forwarding and target choice that follow them do not fit in a cycle at
a third above ``core_clk``. With it they arrive 0.8 ns after the clock, one cycle later.

S6 and S7 are needed because a DP16KD read in the same cycle as a write to the same address on the
other port returns the old data. The update in S3 read its RAM data at the edge that ended its S1,
where the update now in S7 wrote, and the update now in S6 wrote one edge later. Both writes are
therefore taken from the write-behind registers. The RTL selects the value half from the raw RAM
data at the head of S4 rather than in S3, so it keeps a third copy (S8) for what S3 would have
taken from S7. Forwarding matches on bank and index and never on key, so an entry that is being
evicted is hidden from younger updates by its new occupant.

The key half is settled one stage before the value half, so the tightest loop is one update's ALU
result feeding the next update's ALU through a 2:1 select (ALU, register, select, ALU).
Back-to-back updates to one group are forwarded and never stall.

**Victim buffer.** The lane holds up to 8 victims of 504 bits. An update is admitted only when the
free entries number at least the updates in S1 to S5 plus one. Otherwise S1 holds a bubble and the
input waits. Each update in flight makes at most one victim, so the pipeline never stalls halfway.
The depth follows from that rule:

* At most 5 updates are in S1 to S5, so an empty buffer needs 6 free entries to admit at full rate.
* The other 2 entries let a burst of up to 2 stored victims pass without a bubble.
* The buffer drains into the eviction FIFO at one 36-bit word a cycle, 14 cycles a record, which is
  5.36 M records/s. That is ten times a lane's share of the spill rate (0.547 M/s, below), so the
  buffer holds the lane only when the eviction FIFO is full, that is when the spill path is the
  limit.

In a victim the valid bit carries ``reason[0]`` and the spare bit carries ``reason[1]``.

**Eviction FIFO.** Each lane has one DP16KD, 512 by 36, written in ``core_clk`` and read in
``sdram_clk``. It holds 32 records in slots of 16 words, of which 14 are used (word j holds entry
bits [36j + 35 : 36j]). Its read and write pointers count whole records (5 bits and a wrap bit,
Gray coded), so a record is visible to the reader only when all 14 words are written. A lane reset
in the middle of a record therefore leaves no partial record behind. 32 records are 58 us of a
lane's spill share.

**Flush.** After the link's end-of-scan page, once the pipeline is empty, the lane walks index 0 to
511, reads both banks, pushes each valid entry as a ``FLUSH`` record (one push a cycle, subject to
victim-buffer room) and writes it invalid. It then pushes one ``END`` record with zero key, values
and flags. The 14-cycle drain of the victim buffer paces the flush, so a full lane flushes in at
most 1,025 x 14 = 14,350 core cycles (191 us).

**Clear.** At START, and after an abort, every entry of both banks is written invalid (512 cycles,
6.83 us), the replacement bit is cleared, and no update is admitted until the clear ends.

**Scan id of a record.** The spill engine stamps each record with the link's scan id, which it
holds in ``sdram_clk`` and loads at START. A link's abort resets both sides of its eviction FIFO,
and the spill engine drops a record of that link that it has only partly copied, so no record of
the aborted scan is left to take the next scan's id. START is accepted only while the engine is
idle, and then every eviction FIFO is empty, because a normal end waits for the acknowledgement of
the link's ``END`` record and an abort empties the FIFO.

Spill, log and drain
~~~~~~~~~~~~~~~~~~~~

The spill engine runs on ``sdram_clk``. It takes records from the four eviction FIFOs round-robin,
one record at a time, turns each 504-bit entry into an 80-byte record with its link, scan id,
reason and ``record_sequence``, and writes it to the log. The drain controller also runs on
``sdram_clk`` and holds the pointers W, A, S and H. Its idle and resend timers count
``sdram_clk`` cycles (125 MHz, as the Interface note's ``eth_tx_clk`` counts). It reads records for
a frame from the log and passes the frame to the Ethernet transmitter through a dual-clock FIFO
of one DP16KD (512 words). The transmitter starts a frame only when the whole frame (at most 364
words) is in the FIFO, because an Ethernet frame cannot pause. The next frame then needs 364 - 148
= 216 words of room, which the current frame frees in 6.9 us of its 11.6 us, so frames leave back to
back. The drain rules (frames, acknowledgements, resend and full log) are those of the Interface
note. A reset of ``sdram_clk`` empties the log without reusing a ``record_sequence`` (Resets), and
the drain model (Model checking) covers loss, repetition, a full log and link aborts.

The SDRAM serves writes and reads in runs to keep its efficiency up. A write run takes every
complete record waiting, up to 16 (320 words), but ends after its current record when a read frame
is waiting (SDRAM efficiency). A read run takes one drain frame, up to 18 records (360 words).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - SDRAM peak
     - 500 MB/s
     - 32 bits at 125 MHz
   * - SDRAM usable
     - 350 MB/s
     - 70 %, the requirement's figure
   * - Spill into SDRAM
     - 2.19 M records/s
     - half of 350 MB/s for writes, 80 B a record
   * - Drain frame
     - 1,456 B UDP payload, 1,522 B on the wire
     - 16 B header + 18 x 80 B, then UDP 8, IPv4 20, Ethernet 14, FCS 4, preamble 8, gap 12
   * - Drain rate
     - 82,129 frames/s, 1.478 M records/s
     - 125 MB/s / 1,522 B, 18 records a frame
   * - SDRAM reads for the drain
     - 118 MB/s
     - 1.478 M x 80 B, within its half of 350 MB/s
   * - Log capacity
     - 838,860 records
     - 64 MiB / 80 B (16,777,200 of 16,777,216 words used)
   * - Log absorbs spill over drain for
     - 1.18 s
     - 838,860 / (2.19 M - 1.48 M) /s
   * - Full log drains in
     - 0.57 s
     - 838,860 / 1.478 M /s

The log holds 838,860 slots, which is not a power of two, so the engine keeps a slot pointer that
wraps at 838,860 beside ``record_sequence``, which wraps at 2^32. A record occupies 20 words at
word address 20 x slot.

**SDRAM efficiency.** The part is 16M x 32 at 125 MHz with CAS latency 3, 4 banks, 8,192 rows and
512 columns, so a row holds 2 KB. We use bursts of 4 words, so a record is exactly 5 bursts, and
map the word address as column [8:0], bank [10:9], row [23:11]. Consecutive 2 KB runs then fall in
different banks, and the controller opens the next bank's row while it bursts in the current one.
The assumed timings are tRP = tRCD = 3 cycles (24 ns), tRAS = 6 cycles (48 ns), tRC = 8 cycles
(64 ns), tWR = 2 cycles and tRFC = 9 cycles (72 ns), all assumed.

The controller issues at most one command every two cycles and a READ or WRITE every 4 cycles, so
a run of bursts moves one word a cycle. Every access moves 4 words, so the efficiency is 4 over the
mean spacing of accesses, and each loss below is counted in cycles of spacing beyond 4. The cycles
come from the controller and spill engine RTL, and the SDRAM efficiency bench (``make
sdram-bench``) measures them with both units driven by fixed traffic.

.. list-table::
   :header-rows: 1

   * - Loss
     - Cycles
     - Derivation
     - Measured
   * - Refresh
     - 16 every 976 cycles, 1.64 %
     - the next access comes 20 cycles after the last: PRECHARGE ALL 5 cycles after a WRITE (burst
       and tWR), then tRP, tRFC and tRCD
     - 15.6 to 16.3
   * - Read to write turn
     - 4
     - a WRITE waits 8 cycles after a READ (CAS latency 3, burst 4, one turnaround cycle). The three
       bus cycles of CAS latency at a write to read turn fall inside this spacing
     - 4.00
   * - Write to read turn, read row open
     - 0
     - a burst whose row differs from the burst before waits one cycle for its registered row
       compare, but the arbiter's read setup cycle already delays the READ burst by that cycle
     - 0.05
   * - Write to read turn, read row closed by the writes
     - 6, or 7 in the bank just written
     - PRECHARGE after the row compare, tRP, ACTIVE, tRCD, and tWR in the bank just written
     - 2.53 on average at the drain's pace
   * - Next record of a write run
     - 2
     - the spill engine promotes a record only once the one before is built and committed
     - 2.00

A waiting read frame is taken as soon as the record being written is committed, because the next
record is staged only after that. Under a waiting read a write run is therefore one record, and the
limit of 16 records never applies.

.. list-table:: Efficiency with refresh
   :header-rows: 1

   * - Traffic
     - Derived
     - Measured
   * - One stream, no gap between bursts
     - 98.4 %
     - not run
   * - Writes only, records back to back
     - 89.4 %
     - 89.3 %, 5.58 M records/s
   * - Loaded log: writes always waiting, one 18-record read frame every 11.65 us (the drain's pace)
     - 91.3 %
     - 91.2 %, 4.16 M records/s written
   * - Writes and 18-record reads both always waiting
     - 97.3 %
     - 97.3 %, 0.32 M records/s written
   * - 1 record written, 1 read (short frames, light load)
     - 89.4 %
     - 89.3 %

The derived figures take the losses above over one turn pair, for example 360 words read, 4 cycles
at the turn to writes, 2.5 at the turn to reads and 48 records of 22 cycles in each 1,456 cycles
of a loaded log. The measured figures are those of the rate test record (SDRAM efficiency), 400,000
cycles a pattern. Every case is well above the 70 % that the spill figures assume. We keep the
requirement's 70 %, and hence 2.19 M/s, for every stated rate, so those rates are floors.

Statistics
~~~~~~~~~~

The 48-bit totals of the 70 counters live in two DP16KD, one 58-bit word per counter that also
holds the narrow value last added. Each event source keeps a narrow binary counter in its own
domain. The narrow counters of ``core_clk`` and ``sdram_clk`` cross into ``ctrl_clk`` as two
quasi-static buses on toggle handshakes that repeat without pause (``x_stats_core``,
``x_stats_sdram``), so every value seen in ``ctrl_clk`` is one that the counters held together.
A sequencer in ``ctrl_clk`` visits one counter a cycle: it reads the word, adds the narrow
value's distance from the stored one, modulo the narrow counter's width, and writes the word
back. A host read takes the read port for one cycle, and the sweep waits for it.

A narrow counter is wide enough if it cannot wrap between two visits. A sweep is 70 cycles, and
host reads, each of which takes at least seven cycles on the register bus, stretch it. A sweep of
L cycles holds at most ceil(L / 7) host reads, so L = 70 + ceil(L / 7) gives at most 82 cycles.
The handshake's age adds at most 10, so the values used by two visits are at most 92
``ctrl_clk`` cycles (1.84 us) apart.

.. list-table::
   :header-rows: 1

   * - Source
     - Most events in 92 cycles
     - Bits
   * - pages released, one per 512-word page
     - 1 (138 ``core_clk`` cycles)
     - 2
   * - rows received, up to 512 a page
     - 512
     - 10
   * - rows passed, one a ``core_clk`` cycle
     - 138
     - 8
   * - records (per link and reason, and in all), 20 SDRAM words each
     - 12 (230 ``sdram_clk`` cycles)
     - 5
   * - drain frames, each at least one record
     - 12
     - 5
   * - acknowledgements ignored, each taking at least four ``sdram_clk`` cycles of the drain
       controller
     - 58
     - 6
   * - pages discarded (low bits of ``LINK_DISCARDS``)
     - 1
     - 4
   * - aborts of one link, each after a START of at least 12 cycles
     - 8
     - 4
   * - clock losses, each after a present window of 64 cycles
     - 2
     - 2
   * - PLL B lock losses, with the lock changing every cycle
     - 46
     - 6

The crossings belong to the statistics unit and are reset only with ``ctrl_clk``
(``x_stats_reset``), against the rule that both sides of a crossing are reset with either domain.
``core_clk`` and ``sdram_clk`` come from PLL A, as ``ctrl_clk`` does, so their clocks run while
their own domain is held in reset, and the narrow counters then keep their values. An event just
before such a reset is therefore never lost, and the totals stay exact. The event inputs are
registered before they are counted, so an event cut by the asynchronous assertion of its domain's
reset resolves in one flip-flop. A reset of ``ctrl_clk`` clears both sides together, and a clear
restarts the sweep, which writes zero totals and takes each narrow value as its starting point.
Counters that the sweep has not reached read as zero, and a counter is not read in the cycle in
which it is written, because the block RAM's data would be undefined.

``LOG_HIGH_WATER`` is kept in ``sdram_clk`` from W - A, on 20 bits since the log holds fewer than
2^20 records. While ``sdram_clk`` is in reset A is zero, and in the cycle after it A is loaded from
W, so W - A is meaningless then and the high water is held at zero until three cycles after the
release. ``STATS_CONTROL.clear`` reaches it as a toggle in one ``ctrl_clk`` cycle, two to three
``sdram_clk`` cycles of synchronizer and one to clear, and the cleared value is back in
``ctrl_clk`` after at most ten more cycles of handshake age. That is 20 + 24 + 8 + 200 = 252 ns,
within the 0.3 us that the Interface note gives.

Out of context at 66.7 MHz on ``ctrl_clk``, 100 MHz on ``core_clk`` and 166.7 MHz on
``sdram_clk``, the unit uses 784 LUT4 and 155 CCU2C (1,094 LUT positions), 1,050 flip-flops and
2 DP16KD, and meets every clock on seeds 1 to 3 (runs/ooc-stats.md).

Errors and recovery
-------------------

Receiver rules
~~~~~~~~~~~~~~

Outside a page the receiver expects the idle pair. The receiver applies these rules, which settle
the cases where a page is lost or arrives at the wrong time:

* Outside a scan, a page makes the link go down and train again, with no abort and no discard. It
  is up again within the re-lock time.
* While a scan is active, a word outside a page that is neither idle nor a start word aborts the
  link with cause ``FRAMING``. A start word received in error would otherwise leave the scan
  waiting for a page that has already gone by, for ever if it was the end-of-scan page. A bit
  error in an idle word aborts the same way.
* Outside a scan, four idle pairs in a row that do not match the pattern mean that alignment is
  lost. The link goes down and trains again, and a single bit error does not take it down.
* The host can abort any one link with ``CONTROL.abort``, which covers a board that stops sending
  in mid-scan.

While a scan is active a page is checked in this order. The ``scan_id`` check comes before the
``row_count`` check because a page of an earlier scan may carry more rows than the new row width
allows, and must be discarded rather than abort the new scan.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - CRC fails
     - abort, ``CRC``
   * - ``format`` not 1, or reserved bits set
     - abort, ``HEADER``
   * - ``scan_id`` not the active scan's
     - discarded, counted in ``LINK_DISCARDS``, no abort
   * - ``row_count`` above floor(4,096 / ``row_width``)
     - abort, ``HEADER``
   * - ``page_sequence`` not the expected value
     - abort, ``SEQUENCE``
   * - otherwise
     - released to the parser

Ready is low unless a scan is active on the link. A board cannot see an abort, so after one it
keeps its queue of pages of the old scan and sends them when the next scan raises ready. They
carry the old ``scan_id`` and are discarded, so the new scan is not aborted by a sequence gap.

Link errors
~~~~~~~~~~~

There is no page retry, because the return pair carries flow control only and the board keeps no
copy of a sent page. During a scan every bit error aborts the link: in a page it fails the CRC,
the header checks or the sequence, and in an idle or start word it is a framing error. We assume a
bit error rate of 1e-12 per bit (assumed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Errors per link
     - one every 250 s
     - 4e9 bit/s x 1e-12
   * - Aborts across four links
     - one every 62.5 s of scanning
     - 4 x 4e9 x 1e-12
   * - Scan of 1 GB per link (2.01 s)
     - 0.80 % per link, 3.2 % on any link
     - 1 - exp(-2.01 / 250)
   * - Scan of 10 GB per link (20.1 s)
     - 7.7 % per link, 27.5 % on any link
     - 1 - exp(-20.1 / 250)

CRC-32 detects every error burst of up to 32 bits and every pattern of up to 3 bit errors in a
page of 32,864 bits, so an undetected page error needs four errors in one page and is negligible
at this rate.

Re-lock
~~~~~~~

When a link clock returns, the link must report up within 100 us. The clock monitor counts edges
of a toggle that ``link_clk`` inverts every 8 cycles (one edge per 64 ns) in windows of 256
``ctrl_clk`` cycles (5.12 us). The nominal count is 80. A window with 72 to 88 edges is good, and
16 ctrl cycles without an edge mean that the clock is lost. While ready is low the board sends
unbroken idle, so once a page that was under way has ended (8.25 us), training sees only idle.

.. list-table:: Re-lock budget from the clock's return
   :header-rows: 1

   * - Step
     - Iterations
     - Time
   * - Clock good: one partial and two full good windows
     - 3 x 256 ctrl cycles
     - 15.36 us
   * - ECLKSYNCB stop, CLKDIVF reset, restart
     - 16 ctrl cycles
     - 0.32 us
   * - ``link_clk`` reset release and acknowledge
     - 5 ctrl cycles
     - 0.10 us
   * - Tap sweep, all pairs at once, eye edges found on idle
     - 128 taps x 16 link cycles
     - 16.38 us
   * - Return to the centre tap
     - 128 moves x 2 link cycles
     - 2.05 us
   * - Bit slip per pair (offset 0 to 7 in the 8-bit pattern)
     - 8 x 16 link cycles
     - 1.02 us
   * - Word alignment across pairs (which word is ``IDLE_HIGH``)
     - 2 x 16 link cycles
     - 0.26 us
   * - Confirmation, clean idle on every pair
     - 512 link cycles
     - 4.10 us
   * - Link up into ``ctrl_clk``
     - 3 ctrl cycles
     - 0.06 us
   * - Total
     -
     - 39.6 us
   * - Total with one failed training attempt repeated
     -
     - 63.5 us

The margin against 100 us is 36.5 us even with one retry. After an abort without a clock loss
the link's ``link_clk`` reset is held for at least 512 ctrl cycles (10.24 us) after ready falls,
longer than one page and the board's response. Training then sees only idle, because a board that
obeys ready cannot still be sending a page. The budget checked at the top level is 100 us, and the
run records the measured time.

Capacity limits
---------------

Resident capacity
~~~~~~~~~~~~~~~~~

In seeded mode each key has exactly two candidate entries, one per bank, and an entry is never
moved to its other candidate. We treat the lane's 1,024 entries as the vertices of a bipartite
graph (512 per bank) and each key as an edge between its two candidates. A connected component with
v vertices and e edges can keep at most min(e, v) of its keys resident. With ideal placement it
keeps exactly that many, because a component with e >= v contains a spanning subgraph with one
cycle, whose edges can each be given a vertex of their own. The keys that can never be resident
number the excess, the sum over components of max(0, e - v).

We computed the expected excess by Monte Carlo with the engine's hash (``mix`` of key XOR seed,
bits [8:0]). Each of 1,000 trials draws two random seeds and takes either N random 64-bit keys or
the keys 0 to N - 1, builds the graph with union-find and adds up the excess. For 40 trials per row
we also ran the lane's own replacement rule (fill bank 0 first, else evict by the replacement bit)
on 400 x N rows drawn evenly from the N groups, after 100 x N rows of warm-up, and counted
evictions per row. The two key sets give the same figures to within the sampling error, and a
uniform random graph (candidates drawn independently) gives the same figures too (6.15 % at 800),
so the hash behaves as a random function here.

.. list-table:: Excess and evictions per row, N evenly hit groups on one lane
   :header-rows: 1

   * - Groups
     - Mean excess (random keys)
     - Mean excess (keys 0 to N - 1)
     - 95th percentile of excess
     - Evictions per row, replacement rule
   * - 400
     - 0.01 (0.003 %)
     - 0.01 (0.002 %)
     - 0
     - 0 in 40 trials
   * - 500
     - 0.15 (0.031 %)
     - 0.13 (0.026 %)
     - 1 (0.2 %)
     - 0.035 % to 0.055 %
   * - 600
     - 2.77 (0.46 %)
     - 2.64 (0.44 %)
     - 7 to 8 (1.3 %)
     - 0.61 % to 0.65 %
   * - 800
     - 49.2 (6.1 %)
     - 48.3 (6.0 %)
     - 61 to 62 (7.7 %)
     - 5.9 % to 6.1 %
   * - 1,000
     - 150.4 (15.0 %)
     - 150.1 (15.0 %)
     - 165 (16.5 %)
     - 14.9 % to 15.0 %

Paired trial by trial, the replacement rule's evictions per row match excess / N to within 2 %
from 700 groups up, and exceed it by 10 to 20 % of a small figure at 550 and 600 groups. Once every
entry of an overloaded component is full, each row of a non-resident group evicts, so in the long
run excess / N is also a lower bound on the evictions per row.

A lane runs at full rate while its evictions stay within its share of the spill path. At 62.08 M
rows/s the spill write rate allows 0.547 M/s per lane, which is 0.881 % of rows, until the log
fills. The drain allows 0.370 M/s per lane, which is 0.595 % of rows, after that.

.. list-table:: Engine rate with N groups on every lane, 8 B rows
   :header-rows: 1

   * - Groups
     - Evictions per lane at full rate
     - Engine while the log fills (2.19 M/s)
     - Engine once the log is full (1.48 M/s)
   * - 400
     - none
     - 248 M rows/s
     - 248 M rows/s
   * - 500
     - 0.02 M/s
     - 248 M rows/s
     - 248 M rows/s
   * - 600
     - 0.29 to 0.40 M/s
     - 248 M rows/s
     - 248 M rows/s on average, less with 31 % of seeds
   * - 800
     - 3.8 M/s
     - 36 M rows/s
     - 24 M rows/s
   * - 1,000
     - 9.3 M/s
     - 14.6 M rows/s
     - 9.8 M rows/s

The mean excess crosses the drain limit at about 610 groups per lane and the spill limit at about
630. For 95 % of seeds, full rate holds to about 560 groups per lane (at 560, 5.2 % of seeds
exceed the drain limit). The requirement of 1,024 groups per lane is met in entries, and at full
rate in direct mode, where the 1,024 keys that differ in bits [9:0] occupy every entry once and
nothing is evicted. Under the seeded hash it is not met at full rate above about 560 groups, and
the rates above are what a scan gets. This shortfall is a known issue.

The structured key set of 16 stores (byte 0) by 4 products (byte 1) gives no excess with any of
20,000 random seed pairs, because 64 keys on 1,024 entries form almost only trees.

Hot group and overflow eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A SUM restarts its entry when the exact result would leave [-2^71, 2^71 - 1]. If every
contribution satisfies abs(c) <= B, a partial holds at least floor((2^71 - 1) / B) rows before it
overflows, so a lane makes at most 62.08 M / floor((2^71 - 1) / B) overflow evictions a second
whatever its groups are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Lane's share of the spill rate
     - 0.547 M/s
     - 2.19 M/s / 4, the arbiter being round-robin by record
   * - Rows per overflow eviction at full rate
     - at least 114
     - 62.08 M / 0.547 M = 113.5, rounded up
   * - Contribution bound B
     - 20,712,133,696,796,689,533 (2^64.17)
     - floor((2^71 - 1) / 114)
   * - Bound once the log is full
     - 2^63.61
     - drain share 0.370 M/s, at least 168 rows a partial, floor((2^71 - 1) / 168)

Below B a hot group runs at full rate on every link while the log absorbs the excess of spill
over drain. At abs(c) = 2^64 the four lanes make 1.96 M evictions/s, 0.48 M/s more than the drain, so
the log fills after 1.76 s. A longer scan at that magnitude then runs at the drain's pace, and full
rate needs abs(c) <= 2^63.6.

Above the bound the results stay exact and the eviction FIFO, victim buffer and admission rule
slow the lane to its spill share times the rows per partial.

.. list-table:: Hot group on all four links, equal contributions
   :header-rows: 1

   * - abs(c)
     - Rows a partial
     - Evictions demanded a lane
     - Lane rate at 2.19 M/s of spill
     - Engine
   * - 2^64
     - 127
     - 0.489 M/s
     - 62.08 M rows/s
     - 248 M rows/s
   * - 2^65
     - 63
     - 0.985 M/s
     - 34.5 M rows/s
     - 138 M rows/s
   * - 2^66
     - 31
     - 2.00 M/s
     - 17.0 M rows/s
     - 68 M rows/s
   * - 10 x 2^63
     - 25
     - 2.48 M/s
     - 13.7 M rows/s
     - 55 M rows/s

The lane-level run checks 2^64 (full rate) and 2^65 (rate at least the figure above, results
exact). The spill rate actually reached is higher than 2.19 M/s (see SDRAM efficiency), so above
the bound the measured rate may exceed the table, and it never falls below it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``link_eclk[i]``
     - 250 MHz
     - forwarded clock pair on the bank's PCLK pins, ECLKSYNCB
     - IDDRX2F only
   * - ``link_clk[i]``
     - 125 MHz
     - CLKDIVF divide by 2 of ``link_eclk[i]``
     - training, framing, CRC, page buffer write
   * - ``core_clk``
     - 75 MHz
     - PLL A CLKOP, divider 10, also the feedback
     - page buffer read, parsers, expression units, lanes
   * - ``sdram_clk``
     - 125 MHz
     - PLL A CLKOS, divider 6
     - SDRAM controller, spill engine, drain controller
   * - ``sdram_clk`` shifted
     - 125 MHz, 172.5 degrees (3.833 ns)
     - PLL A CLKOS2, divider 6
     - the ODDRX1F that drives the SDRAM clock pin only
   * - ``ctrl_clk``
     - 50 MHz
     - PLL A CLKOS3, divider 15
     - register bus, control, clock monitors, statistics, flash updater, return pairs
   * - ``eth_tx_clk``
     - 125 MHz
     - PLL B CLKOP, divider 5, also the feedback
     - MAC transmit
   * - ``eth_tx_clk`` shifted
     - 125 MHz, 90 degrees (2.0 ns)
     - PLL B CLKOS, divider 5
     - the ODDRX1F that drives TXC only
   * - ``eth_rx_clk``
     - 125 MHz
     - PHY RXC on a PCLK pin
     - MAC receive

PLL A takes the 50 MHz oscillator with input divider 2 (25 MHz at the phase detector) and feedback
divider 3 on CLKOP, so CLKOP is 75 MHz and the VCO is 750 MHz (75 MHz x 10), inside the 400 to
800 MHz range. Its output dividers are 10, 6, 6 and 15. Its phase steps are one VCO cycle (1.333 ns)
coarse and an eighth of that (0.167 ns, 7.5 degrees of 125 MHz) fine. The shifted copy is 2 coarse
and 7 fine steps late. PLL B takes the oscillator with input divider 2 and feedback divider 5 on
CLKOP, so it gives 125 MHz from a 625 MHz VCO, and its 90 degree copy is 1 coarse and 2 fine steps
(1.6 + 0.4 ns) late. The Trellis PLL calculator does not find PLL A's settings (it picks a 600 MHz
VCO, on which 125 MHz is not available), so they are set by hand.

We treat every pair of clocks as asynchronous, including the 125 MHz clocks from one oscillator,
because they leave different PLLs or come from outside. ``link_eclk[i]`` and ``link_clk[i]`` meet
only inside the IDDRX2F gearing, which CLKDIVF keeps in phase. The shifted copies drive only their
output registers.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing is one of three kinds, and each has a routed-delay bound that the implementation
run must check:

* A dual-clock FIFO (or dual-clock RAM with Gray pointers). Each pointer bit's path to the first
  synchronizer flop is at most one source period, so at most one bit of a pointer is in flight.
  The RAM itself is a hard block, and the pointer latency (at least two destination cycles) covers
  its write-to-read time.
* A toggle handshake carrying a quasi-static bus. The bus is stable from one source cycle before
  the toggle until the acknowledgement returns. Each bus bit's path is at most one destination
  period, so the bus has settled before the synchronized toggle is seen.
* A two-flop synchronizer on a single bit. Its path to the first flop is at most one destination
  period. Reset synchronizers are of this kind: they assert asynchronously and release through
  two flops.

Periods: ``link_clk`` 8 ns, ``core_clk`` 13.33 ns, ``sdram_clk`` 8 ns, ``ctrl_clk`` 20 ns,
``eth_tx_clk`` 8 ns, ``eth_rx_clk`` 8 ns.

The implementation run checks every routed path from a flip-flop or RAM of one clock to the
first flip-flop of another against the bound of its crossing, and fails on a path that no
crossing below names. Each figure includes the source's clock-to-output time, every logic cell
and every net, and leaves out the insertion delay and skew of both clocks and the setup time.

.. list-table:: Crossings of link i (i = 0 to 3)
   :header-rows: 1

   * - Name
     - From, to
     - Type
     - Carries
     - Bound
   * - ``x_page_data[i]``
     - ``link_clk[i]``, ``core_clk``
     - dual-clock RAM (4 DP16KD) and slot header registers
     - payload, ``row_count``, ``end_of_scan``, discard flag
     - headers 8 ns
   * - ``x_page_committed[i]``
     - ``link_clk[i]``, ``core_clk``
     - Gray pointer, 2 bits
     - pages committed
     - 8 ns
   * - ``x_page_consumed[i]``
     - ``core_clk``, ``link_clk[i]``
     - Gray pointer, 2 bits
     - pages freed (overrun check)
     - 13.33 ns
   * - ``x_ready_started[i]``
     - ``link_clk[i]``, ``ctrl_clk``
     - Gray pointer, 2 bits
     - pages committed, for the drain of the page buffer before a reset
     - 8 ns
   * - ``x_ready_consumed[i]``
     - ``core_clk``, ``ctrl_clk``
     - Gray pointer, 2 bits
     - pages freed, for the same drain
     - 13.33 ns
   * - ``x_link_ready[i]``
     - ``link_clk[i]``, ``ctrl_clk``
     - two-flop synchronizer
     - the receiver's ready (link up, scan open, target slot free) for the return pair
     - 20 ns
   * - ``x_link_in_reset[i]``
     - ``link_clk[i]``, ``ctrl_clk``
     - two-flop synchronizer
     - the ``link_clk[i]`` logic is in reset, for the reset sequencer
     - 20 ns
   * - ``x_link_up[i]``
     - ``link_clk[i]``, ``ctrl_clk``
     - two-flop synchronizer
     - link up
     - 20 ns
   * - ``x_link_tick[i]``
     - ``link_clk[i]``, ``ctrl_clk``
     - two-flop synchronizer
     - clock monitor toggle
     - 20 ns
   * - ``x_link_event[i]``
     - ``link_clk[i]``, ``ctrl_clk``
     - two-flop synchronizers on the end-of-scan and abort levels and on the discard toggle. The
       cause is a quasi-static bus, set one ``link_clk`` cycle before the abort level rises,
       read one ``ctrl_clk`` cycle after the level is seen, and held until it has been read.
     - end of scan seen, page discarded, abort and cause
     - 20 ns
   * - ``x_link_scan[i]``
     - ``ctrl_clk``, ``link_clk[i]``
     - two-flop synchronizer on the request level. The scan id and the row limit are a
       quasi-static bus, set before the request rises and held while it is high.
     - scan active, ``scan_id``, the row limit from ``row_width``
     - 8 ns
   * - ``x_link_reset[i]``
     - ``ctrl_clk``, ``link_clk[i]``
     - reset synchronizer
     - link i's reset in ``link_clk[i]``
     - 8 ns
   * - ``x_link_clocking[i]``
     - ``ctrl_clk``, ECLKSYNCB and CLKDIVF
     - quasi-static control, sequenced while the clock is stopped
     - STOP, RST
     - 20 ns
   * - ``x_lane_reset[i]``, ``x_lane_reset_ack[i]``
     - ``ctrl_clk``, ``core_clk`` and back
     - two-flop synchronizers
     - link i's reset in ``core_clk`` (synchronous), its acknowledgement
     - 13.33 ns, 20 ns
   * - ``x_spill_reset[i]``
     - ``core_clk``, ``sdram_clk``
     - two-flop synchronizer
     - link i's lane reset into ``sdram_clk`` (synchronous)
     - 8 ns
   * - ``x_evict_data[i]``
     - ``core_clk``, ``sdram_clk``
     - dual-clock RAM (1 DP16KD). Both output enables come from ``sdram_clk``, and nextpnr times
       port A's against the write clock.
     - victims, 14 words each
     - output enable 8 ns, else none in fabric
   * - ``x_evict_written[i]``
     - ``core_clk``, ``sdram_clk``
     - Gray pointer, 6 bits
     - records committed
     - 13.33 ns
   * - ``x_evict_read[i]``
     - ``sdram_clk``, ``core_clk``
     - Gray pointer, 6 bits
     - records read
     - 8 ns
   * - ``x_stamp_scan[i]``
     - ``ctrl_clk``, ``sdram_clk``
     - toggle handshake, quasi-static bus
     - scan id loaded at START
     - 8 ns
   * - ``x_drain_event[i]``
     - ``sdram_clk``, ``ctrl_clk``
     - toggle handshake, quasi-static bus
     - ``END`` written, ``END`` acknowledged
     - 20 ns

.. list-table:: Shared crossings
   :header-rows: 1

   * - Name
     - From, to
     - Type
     - Carries
     - Bound
   * - ``x_descriptor``
     - ``ctrl_clk``, ``core_clk``, acknowledged back
     - toggle handshake, quasi-static bus
     - ``DESC[0]`` to ``DESC[47]``, ``SCAN_ID``, links to start
     - 13.33 ns
   * - ``x_link_flags``
     - ``ctrl_clk``, ``sdram_clk``
     - toggle handshake, quasi-static bus
     - ``link_done`` and ``link_aborted`` bits for drain frames
     - 8 ns
   * - ``x_drain_config``
     - ``ctrl_clk``, ``sdram_clk``
     - toggle handshake, quasi-static bus
     - ``DRAIN_IDLE``, ``DRAIN_TIMEOUT``
     - 8 ns
   * - ``x_log_pointers``
     - ``sdram_clk``, ``ctrl_clk``
     - toggle handshake, quasi-static bus
     - W and A for ``LOG_WRITE`` and ``LOG_ACKED``
     - 20 ns
   * - ``x_drain_frames``
     - ``sdram_clk``, ``eth_tx_clk``
     - dual-clock FIFO, Gray pointers (1 DP16KD)
     - drain frame header and records
     - 8 ns
   * - ``x_drain_ack``
     - ``eth_rx_clk``, ``sdram_clk``
     - toggle handshake, quasi-static bus
     - ``next_record`` of an acknowledgement
     - 8 ns
   * - ``x_register_request``
     - ``eth_rx_clk``, ``ctrl_clk``
     - dual-clock FIFO, Gray pointers, whole frames only
     - register request frames and their source addresses
     - 8 ns
   * - ``x_register_reply``
     - ``ctrl_clk``, ``eth_tx_clk``
     - dual-clock FIFO, Gray pointers
     - register reply frames
     - 20 ns
   * - ``x_net_config_tx``
     - ``ctrl_clk``, ``eth_tx_clk``
     - toggle handshake, quasi-static bus
     - MAC, IP address, ports, drain destination
     - 8 ns
   * - ``x_net_config_rx``
     - ``ctrl_clk``, ``eth_rx_clk``
     - toggle handshake, quasi-static bus
     - MAC, IP address, ports
     - 8 ns
   * - ``x_arp``
     - ``eth_rx_clk``, ``eth_tx_clk``
     - toggle handshake, quasi-static bus
     - requester's MAC and IP address for an ARP reply
     - 8 ns
   * - ``x_stats_core``
     - ``core_clk``, ``ctrl_clk``
     - toggle handshake, quasi-static bus (80 bits)
     - narrow counters of pages, rows received and rows passed, four links
     - 20 ns
   * - ``x_stats_sdram``
     - ``sdram_clk``, ``ctrl_clk``
     - toggle handshake, quasi-static bus (121 bits)
     - narrow counters of records, drain frames and ignored acknowledgements, log high water
     - 20 ns
   * - ``x_stats_clear``
     - ``ctrl_clk``, ``sdram_clk``
     - two-flop synchronizer on a toggle
     - ``STATS_CONTROL.clear`` for the log high water
     - 8 ns
   * - ``x_stats_reset``
     - ``ctrl_clk``, ``core_clk`` and ``sdram_clk``
     - reset synchronizers
     - the statistics crossings' own reset (``ctrl_clk`` only)
     - destination period
   * - ``x_rxc_tick``
     - ``eth_rx_clk``, ``ctrl_clk``
     - two-flop synchronizer
     - RXC monitor toggle
     - 20 ns
   * - ``x_pll_locked``
     - PLL A and PLL B lock, ``ctrl_clk``
     - two-flop synchronizers
     - lock
     - 20 ns
   * - ``x_pll_a_lost``
     - PLL A lock, ``osc_clk``, ``ctrl_clk``
     - the lock through two ``osc_clk`` flip-flops into a sticky flag, the host's clear as a toggle
       through two ``osc_clk`` flip-flops, and the flag through two ``ctrl_clk`` flip-flops
     - ``STATUS.pll_a_lost``
     - 100 ns
   * - ``x_phy_interrupt``
     - pin, ``ctrl_clk``
     - two-flop synchronizer
     - ``phy_int_n``
     - 20 ns
   * - ``x_domain_reset_<domain>``, acknowledgements
     - ``ctrl_clk``, ``core_clk``, ``sdram_clk``, ``eth_tx_clk``, ``eth_rx_clk`` and back
     - reset synchronizers, two-flop acknowledgements
     - domain resets
     - destination period

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop
synchronizer in the domain. The reset sequencer runs in ``ctrl_clk``, whose own reset is released
first, once PLL A reports lock. After power-up it releases the other domains in this order: ``sdram_clk`` (the SDRAM then waits 200 us and is initialized),
``eth_tx_clk`` and ``eth_rx_clk``, ``core_clk``, then each link as its clock monitor reports its
clock good. These rules hold for every reset:

* No port accepts a transfer while the logic behind it is in reset. A valid and ready port holds
  ready low, and a FIFO whose other side is in reset reads as full to its writer and empty to its
  reader. A register access to a unit in reset is answered with status ``BUSY`` and not carried
  out. START while any shared domain is in reset is refused with ``BUSY``.
* In the first cycle after its release a port may accept a transfer, and the top-level cases
  check an access in that cycle.
* The register unit finishes START (every handshake acknowledged) before it carries out the next
  operation, so a descriptor write that follows START in one frame cannot reach a half-taken
  snapshot.

Per-link resets
~~~~~~~~~~~~~~~

``core_clk``, ``sdram_clk`` and ``ctrl_clk`` serve all four links, so each link has its own reset
in each of them as well as in ``link_clk[i]``. A link's abort, whatever its cause, asserts all of
them.

.. list-table::
   :header-rows: 1

   * - Domain
     - Link i's reset clears
   * - ``ctrl_clk``
     - ready (low at once), the scan handshake sender, the event receiver. ``LINK_STATUS`` keeps its
       state and cause, and the clock monitor keeps running.
   * - ``core_clk``
     - the lane (pipeline and victim buffer, then a clear after release), expression unit, parser,
       the page buffer's read side (``consumed``), the eviction FIFO's write side
   * - ``sdram_clk``
     - the link's ``END`` tracking, the eviction FIFO's read side, and any record of the link
       that the spill engine has only partly copied. Records of the aborted scan that are already
       in the log drain as usual, and the host discards them.
   * - ``link_clk[i]``
     - taps, alignment, framing, CRC, the page buffer's write side (``started``, ``committed``),
       the event sender and the scan receiver

The resets are asserted in ``ctrl_clk`` first, then in ``core_clk`` and ``sdram_clk``, and in
``link_clk[i]`` only after ``core_clk`` has acknowledged, by when the ``sdram_clk`` copy, two
``sdram_clk`` cycles behind the lane's reset, has asserted too. They are released from the lane back to the
pins: in ``core_clk`` the lane, expression unit, parser and page buffer read side one cycle apart,
then ``ctrl_clk``, and last ``link_clk[i]``. The ``sdram_clk`` copy is the lane's reset through
two flip-flops, so it releases two ``sdram_clk`` cycles after the lane. That is safe, because the
lane then clears its table for 512 cycles and pushes nothing into the eviction FIFO meanwhile. The last release waits for
the clock monitor to report the clock good and for ready to have been low for 512 ctrl cycles.
Neither side of a crossing is then live while the other is held, and the reader of the page buffer
never sees the writer's counters jump.

The per-link resets are asserted synchronously in ``core_clk``, ``sdram_clk`` and ``ctrl_clk``,
which keep running, and asynchronously only in ``link_clk[i]``, which may have stopped. An
asynchronous assertion in a running shared domain would change the link's outputs at any moment
relative to the clock of logic that is not reset. For example, the eviction FIFO's write side is
reset with the lane, and an asynchronous assertion could cut a push in mid-cycle and commit a
record pointer that the words behind it never reached, while the read side, still running, takes
the record.

A reset of the parser drops every row and end marker that its output has not yet transferred, and
the rows it transferred before the reset are whole. After the release it ignores the rest of a
page cut by the reset up to that page's last word and starts again at the next page's first word,
so nothing of the cut page, its end marker included, comes out.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of a shared domain (``core_clk``, ``sdram_clk``, ``ctrl_clk``, ``eth_tx_clk`` or
``eth_rx_clk``) alone aborts every scan that is ``ACTIVE``, ``FLUSHING`` or ``DRAINING`` with
cause ``DOMAIN_RESET``. It also resets both sides of every crossing that has one side in that
domain. Without this, a reset of ``sdram_clk`` would, for example, clear the log pointers (losing
unacknowledged partials) and rewind each eviction FIFO's read pointer while its write pointer
stayed, so old records would be read again and the scan would still report done with wrong totals.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - What a reset of this domain alone does
   * - ``link_clk[i]``
     - power-up, a lost clock, ``SOFT_RESET`` link i, link i's abort
     - Link i's abort: the per-link resets above. The cause is ``CLOCK`` for a lost clock,
       ``DOMAIN_RESET`` for ``SOFT_RESET`` during a scan, else the abort's own cause. The link
       trains again, and the other links run on.
   * - ``core_clk``
     - power-up, PLL A lock, ``SOFT_RESET.core``
     - Every scan aborted. Every link's per-link resets are asserted, so every link trains again.
       Both sides of the eviction FIFOs are reset and their records dropped, and the spill engine
       drops a record that it has half read. The descriptor handshake is reset. After release
       every lane clears. The log and the drain carry on.
   * - ``sdram_clk``
     - power-up, PLL A lock, ``SOFT_RESET.sdram``
     - Every scan aborted. The eviction FIFOs, the drain frame FIFO and the acknowledgement
       handshake are reset on both sides. The SDRAM is initialized again without the power-up
       wait, except that a reset before the first initialization has ended starts the 200 us
       power-up wait again. The log is emptied by setting A, S and H to W. W is cleared only at power-up, so no
       ``record_sequence`` is reused, and after a ``DOMAIN_RESET`` abort the host takes its next
       expected record from ``LOG_ACKED``.
   * - ``ctrl_clk``
     - power-up, PLL A lock (with ``core_clk`` and ``sdram_clk``), ``SOFT_RESET.ctrl``
     - Every scan aborted, every link's per-link resets asserted, the register file, the MDIO
       master, the flash updater and the statistics back to their defaults, and the stored register
       reply and drain destination forgotten. The card's network and drain settings are kept.
       Both sides of every crossing that has a side in ``ctrl_clk`` are reset. The rest of
       ``core_clk``, ``sdram_clk`` and the Ethernet domains is not reset, so the log keeps
       draining once a START has set a destination. ``LINK_STATUS`` alone is reset synchronously,
       turning every busy state into ``ABORTED`` with cause ``DOMAIN_RESET``, so that the abort
       stays visible.
   * - ``eth_tx_clk``
     - power-up, PLL B lock, ``SOFT_RESET.eth_tx``
     - Every scan aborted. The drain frame FIFO is reset on both sides, and the drain controller
       drops the frame it was building and sets S to A. The reply FIFO, ARP handshake and network
       configuration handshake are reset. The host repeats a lost request and gets the stored
       reply.
   * - ``eth_rx_clk``
     - power-up, ``SOFT_RESET.eth_rx``
     - Every scan aborted. The request FIFO (a half-received frame is dropped), acknowledgement
       handshake, ARP handshake and network configuration handshake are reset. A lost
       acknowledgement is covered by the resend timeout.

The request for a reset of ``ctrl_clk`` comes from ``ctrl_clk`` itself, so it is held in two
flip-flops of the reset sequencer that only PLL A's lock clears (and configuration sets to zero).
``SOFT_RESET.ctrl`` sets them 4,096 cycles after the write, and they hold the reset for
``HOLD_CYCLES`` (16) cycles before the two-flop release. We chose the delay and its effects so
that the host is never cut off:

* The reply to the frame that carries ``SOFT_RESET.ctrl`` must leave the card before the reply
  FIFO is reset. The 31 operations after it in the frame are refused, which takes up to 4.3 us,
  the reply of at most 69 words is written into the FIFO in 1.4 us, and it then leaves within one
  drain frame (12.2 us) and its own 2.7 us. That is 20.6 us in all, so 82 us leaves a margin of
  about four. Every other access in those 82 us is refused with ``BUSY``, so nothing is carried out
  whose reply the reset could lose.
* ``SOFT_RESET.ctrl`` is refused with ``BUSY`` while the flash updater is busy, because the reset
  would cut its operation. A COMMIT cut in its page data leaves an unloadable boot page, so the
  host's frame of COMMIT followed by ``SOFT_RESET.ctrl`` loses the reset, never the COMMIT.
* The stored reply is lost with the register server's state. A frame that is repeated after its
  reply was lost is carried out again, so a lost reply to ``SOFT_RESET.ctrl`` costs a second reset
  of ``ctrl_clk`` and nothing else.
* The card's MAC, IP address, UDP ports and drain settings are set only at configuration. A reset
  that took them back to their defaults would leave a host that had moved the card unable to
  reach it. The Ethernet domains' copies of the network settings are marked unconfigured by a
  reset of ``ctrl_clk`` but keep their values, so a frame already being sent keeps the card's
  addresses. The handshakes deliver them again within a microsecond, and frames that arrive
  before then are dropped and none is sent.
* The descriptor, ``SCAN_ID`` and ``SCRATCH`` return to zero as at power-up, since every scan
  has been aborted and the host starts the next one from a known state.

The PHY's power-up reset is counted from configuration only, so a reset of ``ctrl_clk`` does not
take the PHY, and with it RXC, away. A PHY reset pulse that the host has asked for through
``PHY_CONTROL.reset`` is timed in flip-flops without a reset as well, so a reset of ``ctrl_clk``
neither cuts it short nor repeats it.

A loss of PLL A's lock resets ``ctrl_clk`` with everything else, so the host would find the card
at its defaults with no trace of the cause. ``reset_ctrl`` therefore keeps ``STATUS.pll_a_lost``
in a flip-flop on the 50 MHz oscillator's clock, which runs on while PLL A is out of lock
(``x_pll_a_lost``). Only configuration and ``CONTROL.clear_status`` clear it, and it is set once
the lock has been seen after configuration. A loss shorter than two oscillator cycles can be
missed. ``SOFT_RESET.ctrl`` never sets it.

A lost RXC does not reset ``eth_rx_clk``. The receive path commits whole frames only, and a frame
cut by a stopped clock fails its FCS, so a pulled cable stalls the drain without aborting a scan.
The RXC monitor reports the loss in the statistics.

Floorplan
---------

Each link keeps its row path in the quarter of the die next to its pins: links 0 and 1 on the
left, links 2 and 3 on the right, links 0 and 2 in the upper half and links 1 and 3 in the lower
half. The device has four block RAM rows (Y22, Y46, Y70 and Y82, 52 sites each, 28 of them left
of X66 and 24 right of it) and three DSP rows (Y10, Y34 and Y58). A link needs 46 block RAMs and
24 multipliers, so the pre-place hook of the flow fixes them as below and leaves the logic to the
placer, which gathers each unit around its block RAMs and multipliers.

.. list-table::
   :header-rows: 1

   * - Link
     - Lane block RAMs
     - Page buffer and expression unit block RAMs
     - Multipliers
   * - 0
     - Y22, left, all 28
     - Y46, left, from the left edge
     - Y34, left
   * - 1
     - Y82, left, all 28
     - Y70, left, from the left edge
     - Y58, left
   * - 2
     - Y22, right, 24, and the four innermost of Y46
     - Y46, right, from the right edge
     - Y34, right
   * - 3
     - Y82, right, 24, and the four innermost of Y70
     - Y70, right, from the right edge
     - Y58, right

A lane's block RAMs run in bit order with the two banks of each block side by side, so each slot's
logic sits over its own block RAMs. The page buffer takes the end of the row against the link's
bank. The spill engine, drain controller, SDRAM controller, Ethernet port and control unit are not
fixed. The SDRAM and RGMII pins on the top edge draw the first four there.

External interfaces
-------------------

Every figure marked assumed must be replaced by the data sheet of the part that is fitted or by a
measurement. Routed delays cover only the fabric part of these paths.

LVDS links
~~~~~~~~~~

Each pair runs at 500 Mb/s (a 2,000 ps bit), edge-aligned with a 250 MHz forwarded clock. Training
sets each pair's DELAYF tap and bit slip on the idle pattern, which removes every static offset
between clock and data, so the budget holds only what training cannot remove. DELAYF has 128 taps
of about 25 ps (assumed), 3,200 ps in all, which is more than one bit, so some tap always centres
the sample.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Receiver sampling window, IDDRX2F setup and hold (assumed)
     - 400 ps
   * - Transmitter jitter, peak to peak (assumed)
     - 150 ps
   * - Inter-symbol interference and crosstalk on the board (assumed)
     - 150 ps
   * - Tap quantization
     - 25 ps
   * - Eye edges found to one tap each
     - 50 ps
   * - Drift after training, voltage and temperature (assumed)
     - 500 ps
   * - Total of 2,000 ps
     - 1,275 ps, margin 725 ps (362 ps a side)

Static skew between pairs of up to 3 bits (6 ns) is taken up by bit slip and word alignment.

SDRAM
~~~~~

Commands, addresses and write data leave through I/O output registers (ODDRX1F with both data
inputs equal) on ``sdram_clk``. The clock pin is driven by an ODDRX1F on the shifted copy. Read
data enter through the I/O cell's input register (IFS1P3DX) on ``sdram_clk``, because the packer
refuses IDDRX1F on a bidirectional pin. For a READ issued at internal edge n, the data are
captured at edge n + 4 (CAS latency 3, then one cycle of flight).

.. list-table:: Assumed figures (ns)
   :header-rows: 1

   * - Figure
     - Value
   * - Register to pad
     - 1.5 to 3.0
   * - Pad to register
     - 0.8 to 1.5
   * - Input register setup, hold (IFS1P3DX, Project Trellis timing database, speed grade 7)
     - 0.378, 0.285
   * - Clock pin to data pin skew (outputs, board, PLL phase)
     - 0.5
   * - Board trace
     - 0.3 to 0.6
   * - SDRAM tIS (and tDS), tIH (and tDH)
     - 1.5, 0.8
   * - SDRAM tAC at CL3, tOH
     - 5.4, 2.5

.. list-table:: Margins with the clock pin 172.5 degrees (3.833 ns) late (ns)
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - Write (command, address, data)
     - 1.83
     - 2.87
   * - Read, captured at edge n + 4
     - 0.69
     - 0.95

The read window at the capturing register is 2.30 ns before setup and hold, which leaves 1.64 ns
to place. The setup margin is 32 - 0.378 - (16 + 3.83 + 3.0 + 0.6 + 5.4 + 0.6 + 1.5) ns, from
the clock pin's latest edge n + 2, tAC, the board and the pad, and the hold margin is
(24 + 3.83 + 1.5 + 0.3 + 2.5 + 0.3 + 0.8) - 32 - 0.285 ns, from the earliest edge n + 3 and tOH.
The phase was chosen by scanning all 48 fine steps with 0.5 ns of register setup and hold. With
the input register's figures 165 degrees would give 0.86 and 0.78 instead. We keep 172.5 degrees,
which leaves every margin above 0.65 ns and gives the write side more setup.

RGMII
~~~~~

The PHY's internal RGMII delays are both off, and the PHY's straps must set them so (an assumed
board requirement). MDIO cannot set them. The card writes no PHY register of its own accord, and
every host write over MDIO arrives through the receive path that these delays govern, so a wrong
default would keep the host from ever reaching the card to correct it. MDIO serves for status and
optional settings only. On transmit TXD and
TX_CTL leave through ODDRX1F on ``eth_tx_clk`` and TXC through an ODDRX1F on the 90 degree copy,
so the clock edge sits 2.0 ns into each 4.0 ns data half-period. On receive RXC enters on a PCLK
pin and clocks the IDDRX1F through the primary clock tree, whose insertion delay shifts the
sample into the eye.

.. list-table::
   :header-rows: 1

   * - Path
     - Assumed figures
     - Setup
     - Hold
   * - Transmit
     - TXC to TXD skew at the PHY 0.5, PHY setup 1.0 and hold 1.0
     - 0.50 ns
     - 0.50 ns
   * - Receive
     - PHY data to RXC skew 0.5, RXC pin to IDDRX1F 2.6 to 3.4, data pin to IDDRX1F 0.8 to 1.4,
       register setup and hold 0.5
     - 0.20 ns
     - 0.40 ns

The receive margin rests on the clock tree's insertion delay and is the thinnest external budget.
If the placed design's insertion delay falls below 2.6 ns, a PHY receive clock skew of a few
hundred picoseconds restores setup at the cost of hold. That skew must then also come from the
PHY's straps (assumed available), for the same reason.

PHY management
~~~~~~~~~~~~~~

MDC, MDIO and MDIO's output enable come from registers on ``ctrl_clk``, and MDIO from the PHY is
taken into a register on ``ctrl_clk``. MDC is ``ctrl_clk`` divided by 22, high and low for 11
cycles (220 ns) each. The card changes MDIO on the edge that drives MDC low and samples the PHY's
bit one cycle before the edge that drives MDC high, 21 cycles (420 ns) after the rising edge
that launched it. Both pins are LVCMOS33 at 4 mA with slow slew.

.. list-table::
   :header-rows: 1

   * - Path
     - Assumed figures (ns)
     - Setup
     - Hold
   * - MDIO to the PHY (every bit the card drives)
     - register to pad 2 to 8 on both pins, board skew between the pins 0.5, PHY setup 10 and
       hold 10
     - 203.5 ns
     - 203.5 ns
   * - MDIO from the PHY (TA and data of a read)
     - register to pad 2 to 8, board 0.5 each way, PHY clock to output 0 to 300, pad to register
       0.8 to 3.0, register setup and hold 0.5
     - 107.5 ns
     - 23.3 ns

Setup from the PHY is 420 - (8 + 0.5 + 300 + 0.5 + 3.0) - 0.5 ns, and hold is the next launch
at 440 + 2 + 0.5 + 0 + 0.5 + 0.8 ns less the sample at 420 ns and 0.5 ns of hold. The
remaining timing of the pins needs no budget:

* MDC is high and low for 220 ns against the 160 ns minimum of Clause 22, less the difference of
  the pin's rise and fall delays, and its 440 ns period keeps above the 400 ns minimum for an
  oscillator up to 10 % fast.
* The card releases MDIO at the start of the first TA bit, 220 ns before the rising edge after
  which the PHY may drive it.
* After a read the PHY stops driving at most 300 ns after the rising edge of bit 63 (assumed).
  The card drives MDIO again no earlier than 34 cycles (680 ns) after that edge, at the start of
  the next frame.

These paths leave the chip, so the routed-delay reports do not cover them, and the MDIO input is
a single ``ctrl_clk`` register with no synchronizer because the card's own MDC sets when it
changes. A read also samples the second TA bit. Only a PHY that answers drives it to 0, so a 1
there marks an absent PHY or one in reset, and a poll then leaves the link down instead of
reading the pull-up's 0xFFFF as link up. The unit testbench runs its PHY model with a clock to
output of 300 ns and again of 0,
and checks the card's MDIO setup and hold and the MDC high, low and period times at every edge
in both runs.

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash updater drives the flash clock through USRMCLK at ``ctrl_clk`` / 2 (25 MHz) in SPI mode
0. SCK, CS and MOSI come from registers on ``ctrl_clk``, and MISO is taken into a register on
``ctrl_clk``. CS and MOSI change on the edge that drives SCK low. The flash launches a bit on a
falling edge of SCK, and the updater samples it one SCK period (40 ns) later, on the edge that
drives SCK low again. CS rises one cycle after the last falling edge of SCK, or up to nine after
a CHECK while its last byte enters the CRC, and stays high for at least five cycles (100 ns).

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value (ns)
   * - ``USRMCLKI`` register to the MCLK ball (not in the timing database)
     - 3.0 to 8.0
   * - Register to the CS and MOSI balls
     - 1.5 to 3.5
   * - MISO ball to register, register setup, register hold
     - 0.8 to 2.5, 0.5, 0.5
   * - Board trace, each way
     - 0.2
   * - Flash data setup and hold (tDVCH, tCHDX)
     - 2, 5
   * - Flash CS setup and hold (tSLCH, tCHSH), CS high time (tSHSL)
     - 5, 5, 50
   * - Flash clock to output, output hold (tCLQV, tCLQX)
     - 8, 0

.. list-table::
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - MOSI at the flash
     - 17.5 ns
     - 8.5 ns
   * - CS at the flash
     - 14.5 ns
     - 8.5 ns
   * - MISO at the register
     - 20.6 ns
     - 3.7 ns

MOSI setup is 20 + 3.0 + 0.2 - (3.5 + 0.2) - 2 ns, and its hold is the next change at 40 + 1.5 +
0.2 ns less the latest rising edge at 20 + 8.0 + 0.2 ns and 5 ns of hold. CS takes the same
paths with the flash's 5 ns CS setup and hold. MISO setup is 40 - (8.0 + 0.2 + 8 + 0.2 + 2.5) -
0.5 ns, and its hold is the next change at 40 + 3.0 + 0.2 + 0 + 0.2 + 0.8 ns less the sample at 40
ns and 0.5 ns of hold. The MISO hold rests on the USRMCLK delay. With that delay at zero it would
still be 0.7 ns. CS is high for 100 ns less 2 ns of skew against the 50 ns of tSHSL.

These paths leave the chip, so the routed-delay reports do not cover them. The MISO register has
no synchronizer because the updater's own SCK sets when MISO changes.

Configuration flash and field update
------------------------------------

The card boots from a 128 Mbit SPI NOR flash on the master SPI balls. The flash holds two images.
The field image at address 0 is replaced by the host over the register bus, and the golden image
is written when the card is made and never again. If the field image does not load, the device's
configuration logic loads the golden image instead. The flash updater writes a field image so that
it becomes loadable only after the whole image has been read back from the flash and its CRC-32
matched. The updater's registers and operations are defined in the Interface note (Register bus,
Flash updater).

Flash assumptions
~~~~~~~~~~~~~~~~~

No flash part has been chosen, so these figures are assumed and must be replaced by the data
sheet of the part that is fitted:

* 128 Mbit (16 MiB), 3-byte addresses, 64 KB sectors erased by 0xD8, 256-byte pages programmed by
  0x02, and READ (0x03) up to 50 MHz.
* Erase of a 64 KB sector takes at most 3 s and programming a page at most 5 ms.
* Programming can only clear bits, so a page programmed over data it already holds keeps the AND
  of both.
* The block protection bits can protect the upper half (0x800000 to 0xFFFFFF), and a status
  register protect bit with WP# low keeps them from being changed.
* A page program whose CS rises before the end of a byte is ignored, and one cut after a whole
  byte programs the bytes received.

Flash map
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Range
     - Size
     - Contents
     - Updater
   * - 0x000000 to 0x7FFFFF
     - 8 MiB
     - field region, with the field image from 0x000000. Its first page (0x000000 to 0x0000FF) is
       the boot page.
     - ERASE, PROGRAM (the boot page by COMMIT only), READ, CHECK
   * - 0x800000 to 0xFEFFFF
     - 8 MiB - 64 KB
     - golden region, with the golden image from 0x800000
     - READ, CHECK
   * - 0xFF0000 to 0xFFFFFF
     - 64 KB
     - boot sector, with the jump command to 0x800000 in its last 256 bytes (0xFFFF00)
     - READ, CHECK

The golden region and the boot sector together are the protected range, from 0x800000 to the
end of the flash.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Bitstream, LFE5U-85F, uncompressed, no block RAM contents
     - 1,927,725 B
     - ``ecppack`` on a 24-bit counter placed and routed for this part (run again for this
       section, same size)
   * - Each block RAM with contents
     - 2,318 B more
     - the same design with one DP16KD
   * - Image, every block RAM (208)
     - 2,409,869 B
     - 1,927,725 + 208 x 2,318
   * - Field region and golden region
     - 8 MiB and 8 MiB - 64 KB
     - each holds the largest uncompressed image three times over, so compression is never
       needed for an image to fit
   * - Sectors and pages of the largest image
     - 37 sectors, 9,414 pages
     - 2,409,869 / 65,536 and 2,409,869 / 256, rounded up
   * - Load time at 38.8 MHz, single SPI
     - 0.50 s at most
     - 2,409,869 x 8 / 38.8 MHz, less for a compressed image

Boot and fallback
~~~~~~~~~~~~~~~~~

At power-up and on a PROGRAMN pulse, the ECP5 in master SPI mode loads the image at flash address
0. If that load fails, it reads the jump command in the last 256 bytes of the flash and loads the
image at the address that the command holds. This is the dual boot of the "ECP5 and ECP5-5G
sysCONFIG Usage Guide" (section Dual-Boot and Multi-Boot Configuration Modes). We did not have the
guide's own text while writing this section. The mechanism, the place of the jump command and the
failures that trigger it are taken from public descriptions of the device and from the multi-boot
tool of Project Trellis, which writes the golden image's jump command at the end of the flash for
the same purpose. They are therefore assumed, as follows:

* A load fails when no preamble (0xFFFFBDB3) is found at the start, or when a command or frame of
  the image fails its CRC or the device ID check.
* After one failed load the device reads the jump command at 0xFFFF00 and loads the golden image.
  The jump command itself is a short bitstream with a preamble, a control register write and the
  jump with its 24-bit address.
* The fallback is carried out by the configuration logic alone. No user logic runs during it.

The fallback therefore happens inside the device's configuration logic. It has not been tried on
hardware, because the project has no board, and no simulation covers it. What the tests show is
only the updater's side. The unit testbench (``make flash-bench``) runs the updater against a
flash model of its own that executes the six commands, fails on any erase or program of the
protected range, on any command other than a status poll while the flash is busy and on an erase
or program without write enable, and checks CS, SCK and MOSI at every edge. It covers each
refusal, ``SEQUENCE`` before sector 0 is erased and after COMMIT, an install and COMMIT, the
disarming rules, accesses while busy, REBOOT refused during a scan and its ``program_n`` pulse
timed from the idle poll, both timeouts, a reset during an erase followed by a command in the
first cycle after it, a reset during the ``program_n`` pulse, a reset in the middle of COMMIT's
page data, and 40 random CHECKs against the model's memory. The timeout limits are shortened to
2^14 and 2^10 cycles in it. A boot page left over from another image can no longer be reached
through the updater, because every install now starts with an erase of sector 0, so the bench no
longer has that case.

Commit
~~~~~~

In an image made by ``ecppack`` for the LFE5U-85F, the first 256 bytes hold the comment header,
the preamble (at byte 29), the device ID check, the control register, the start of the frame data
command and the first bytes of frame data. The updater keeps this boot page erased until the rest
of the image has been checked, so an image that is partial, corrupt or unchecked has no preamble
where the device looks for it.

The host installs a field image in this order:

1. ERASE each 64 KB sector that the image covers, from 0x000000 upwards. Erasing sector 0 erases
   the boot page, so the old image is no longer loadable from that moment, and it opens the
   install.
2. PROGRAM every page of the image except the boot page, which PROGRAM refuses.
3. Write the boot page's 64 words into the page buffer.
4. CHECK with ``FLASH_ADDRESS`` 0, ``FLASH_LENGTH`` the image's length and ``FLASH_CRC`` the
   image's CRC-32 (``zlib.crc32`` of the image file).
5. COMMIT, which programs the page buffer into the boot page and closes the install.
6. REBOOT, when the new image is to run at once.

The updater enforces the start of this order. Until an ERASE of sector 0 has ended with outcome 0
since the last ``ctrl_clk`` reset or COMMIT, PROGRAM and every ERASE but that of sector 0 are
refused with ``SEQUENCE``. Without the rule a PROGRAM after a COMMIT could AND new bits into a
loadable image that its CHECK no longer covers. The rule cannot enforce the end of the order,
because the updater does not know how long the image is. A CHECK of 256 bytes over an erased boot
page matches the boot page in the buffer and arms COMMIT, with the rest of the image never
programmed. Giving CHECK the whole image's length is therefore the host's responsibility.

CHECK reads the image back through the SPI. For the boot page it takes each byte as the AND of the
buffer byte and the flash byte, which is what the flash holds after COMMIT programs the buffer over
that page. A matching CHECK therefore covers the image exactly as it will be after COMMIT. An
erased boot page passes, and so does a boot page that already holds the same bytes, while a boot
page left over from another image fails with ``CRC_MISMATCH``. COMMIT is accepted only after such
a CHECK, with the buffer untouched and nothing erased or programmed in between.

A field image is loadable only after a COMMIT, and COMMIT follows only a matching CHECK, so an
image that was not checked whole is never loadable:

* Until COMMIT the boot page is erased, so the load from address 0 fails and the device falls back.
* A CHECK that does not match leaves COMMIT refused with ``NOT_CHECKED``.
* A reset or power loss during COMMIT leaves the boot page incomplete, with the bytes not yet
  programmed still 0xFF, so the header or the first frame fails its check and the device falls
  back. A reset after the last byte has been sent leaves a complete boot page, which is the page
  that was checked.
* An erase or program of the field region at any later time clears ``bootable``, and an erase of
  sector 0 makes the image unloadable again. After a COMMIT nothing else can be written until
  sector 0 has been erased.

``FLASH_STATUS.bootable`` reads 1 only when this updater has committed the field image since the
last ``ctrl_clk`` reset and nothing has been erased or programmed since. After a reset it reads 0
even when the flash holds a committed image. The host can confirm the boot page with READ of page
0 followed by a CHECK, which then compares the flash with itself.

The fallback covers a field image that does not load. A field image that loads but does not work
is not caught, so a release tests the field image's Ethernet and register path before it ships.
A new field image is loaded at the next power-up or PROGRAMN pulse, and ``FLASH_COMMAND``
``REBOOT`` makes that pulse. ``program_n`` is an open-drain output wired to PROGRAMN on the board.
REBOOT is refused with ``BUSY`` while a scan runs or the updater is busy. Once accepted, it waits
like every operation for a status poll that reads WIP 0, so the configuration logic never finds
the flash in an erase or program, then waits 4,096 cycles (82 us) so that the reply has left the
card, and pulls ``program_n`` low for 1,024 cycles (20.5 us). The device's minimum PROGRAMN low
time is given in the device's data sheet (DC and switching characteristics, sysCONFIG port
timing). We did not find that figure and assume it is below 1 us, so 20.5 us covers it by more
than twenty times. The testbench sees ``program_n`` fall and checks its timing, but it cannot
model the reconfiguration that follows, so the reboot itself is not simulated. If the device does
not reconfigure, ``program_n`` is released and REBOOT ends with outcome 0.

Protection
~~~~~~~~~~

The protected range is fixed in the logic by the parameter ``PROTECTED_BASE`` of
``flash_updater`` (0x800000), never by a register. An ERASE or PROGRAM whose address is at or
above it is refused with ``REFUSED_GOLDEN`` and sends nothing to the flash. Sectors and pages are
aligned and 0x800000 is a sector boundary, so an operation touches the protected range exactly
when its address is at or above 0x800000. Alignment is checked first, so a misaligned address
gives ``ALIGNMENT`` wherever it points. COMMIT always writes the boot page, at 0x000000.

The updater sends only the six commands below. It never sends a status register write, a chip
erase or any other erase, so it cannot change the flash's own protection. That protection is a
second barrier: the upper half is block-protected when the card is made, with the status
register protect bit set, and ``flash_wp_n`` is held low so that the protection cannot be
changed. ``flash_hold_n`` is held high. Both are assumed flash features.

SPI operation
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Sent for
   * - Read status register (WIP is bit 0)
     - 0x05
     - every poll, one status byte each
   * - Write enable
     - 0x06
     - before each erase and page program
   * - Sector erase, 64 KB
     - 0xD8
     - ERASE
   * - Page program
     - 0x02
     - PROGRAM and COMMIT, always 256 bytes from a page boundary
   * - Read
     - 0x03
     - READ (256 bytes) and CHECK (``FLASH_LENGTH`` bytes)
   * - JEDEC ID
     - 0x9F
     - IDENTIFY (3 bytes)

Every operation starts by polling the status register until WIP is 0, so that an erase or program
left running by a ``ctrl_clk`` reset finishes before the next command. Without this wait the flash
would ignore a new write enable while busy, and the updater would report an erase that never
happened. ERASE, PROGRAM and COMMIT poll again after their command until WIP is 0. A poll is one
transaction of 16 bits, and polls follow each other with CS high for five cycles in between, so
WIP is read every 38 cycles (0.76 us).

.. list-table::
   :header-rows: 1

   * - Wait
     - Assumed maximum
     - Limit before ``TIMEOUT``
   * - After ERASE, and before any operation
     - 3 s (sector erase)
     - 2^28 cycles, 5.37 s
   * - After PROGRAM and COMMIT
     - 5 ms (page program)
     - 2^19 cycles, 10.49 ms

A timed-out operation ends with the flash possibly still busy, and the next operation waits for it
as above. The transfers themselves take 0.32 us a byte at 25 MHz, so a page program sends its 260
bytes in 83 us, READ takes 83 us, and CHECK reads the largest image in 0.77 s and the whole flash
in 5.4 s. None of these holds the register bus, because the host polls ``FLASH_STATUS``.

The page buffer is one DP16KD used as 64 words of 32 bits. Out of context (``synth_ecp5
-nowidelut``), the same buffer in distributed RAM took 32 TRELLIS_DPR16X4 and 63 more LUT4, and
the control row is over its LUT budget. The block RAM is the second one of the control row, after
the descriptor copy of the register file.

USRMCLK
~~~~~~~

The configuration clock ball (MCLK) has no user I/O site, so the design reaches it only through
the USRMCLK primitive. ``USRMCLKI`` drives the ball and ``USRMCLKTS`` high releases it. The top
level drives ``USRMCLKI`` from the updater's ``spi_clock`` and holds ``USRMCLKTS`` low. During
configuration the configuration logic drives MCLK itself, starting at its default rate and
changing to the image's ``--freq`` once the control register has been read, and the fabric has no
effect on the ball. The ball passes to ``USRMCLKI`` when the device enters user mode, so the
updater's first SCK edge always comes after configuration. The other master SPI balls are user I/O
once configuration is done (``MASTER_SPI_PORT=DISABLE`` in the constraints). The guide is reported
to ask for ``USRMCLKTS`` to come from a signal rather than a constant. That concerns the vendor's
tools, and Project Trellis accepts the constant (assumed).

Images and packer settings
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make images SEED=<n>`` writes both images from the signed-off routed design of seed n, as
``field.bit`` and ``golden.bit`` beside it. The golden image of the card is the first release's.
Each later release is installed as a field image.

.. list-table::
   :header-rows: 1

   * - ``ecppack`` option
     - Field image
     - Golden image
     - Reason
   * - ``--compress``
     - yes
     - yes
     - a shorter load and update. Each region holds the largest uncompressed image, so the
       compression ratio never matters for fit.
   * - ``--freq 38.8``
     - yes
     - yes
     - a load of at most 0.50 s. 38.8 MHz leaves 29 % for the tolerance of the configuration
       oscillator below the flash's 50 MHz READ (assumed).
   * - ``--spimode``
     - not given
     - not given
     - standard READ (0x03), which every SPI NOR flash has, with WP# and HOLD# left as such
   * - ``--bootaddr 0``
     - yes
     - yes
     - sets the multi-boot flag with next address 0, so a PROGRAMN pulse from either image
       loads address 0 again. This is the setting that the Project Trellis multi-boot tool writes
       into images that it pairs with a golden jump command (assumed to keep the fallback).
   * - ``--usercode``
     - 0x43484B46 ("CHKF")
     - 0x43484B47 ("CHKG")
     - tells the two images apart over JTAG

``make images`` also makes the boot sector's last page (``boot.bin``) with ``ecpmulti``, the
multi-boot assembler of Project Trellis, given the golden image at 0x800000 and a flash of 128
Mbit. The assembler takes at least two primary images, so the field image is given twice, the
second time at 0xC00000, and only the flash's last page is kept from its output.
``scripts/boot_sector.py`` checks that this page holds a preamble followed by a jump whose SPI
READ addresses 0x800000, and fails otherwise. When the card is made, ``golden.bit`` is written at
0x800000 and ``boot.bin`` at 0xFFFF00, and the first field image is installed as any later one.
The assembler re-encodes the images it is given, and we program the images of ``ecppack``
instead, so the jump command is the only part of its output that the card uses.

Field upgrade
-------------

The membership test must fit in one DP16KD and at most 220 more LUTs per parser, and the engine's
target stays 240 M rows/s with the clocks frozen. One DP16KD holds 18,432 bits, 72 for each of 256
keys, and reads at most 36 bits a cycle, as 512 by 36 or as two ports of 18 bits. An exact test
keeps, in the slot that a bijective seeded hash of the key selects, the hash bits not used as the
index and a valid bit, so a probe of one slot in 512 reads W - 9 + 1 bits for a W-bit key. The
layouts differ in how many slots a row must probe:

* One probe needs a collision-free placement of the 256 keys. A plain seeded index gives none (the
  chance that 256 keys miss each other in 512 slots is about e^-78), so the index must be
  corrected by a small displacement table that the host computes, held in LUTs. Then W - 8 <= 36,
  and a key of up to 44 bits is tested in one read.
* A two-choice layout puts one 512 by 18 half on each port and reads both candidates in one cycle,
  with no displacement table. A slot holds W - 8 <= 18 bits, so a key of up to 26 bits is tested
  in one read. Its 256 keys on 1,024 slots form the lane's graph at 256 groups, which has no
  excess in practice (0.003 % at 400 groups).
* A 64-bit key needs 56 bits a probe, at least two reads a row, so a parser tests at most 37.5 M
  rows/s. That keeps the link's full rate for rows of 16 B and wider (31.0 M rows/s), but at 8 B
  rows (62.1 M/s) and 12 B rows (41.3 M/s) the parser falls to 37.5 M rows/s, and at 8 B the
  engine to 150 M rows/s.

The upgrade's own design review settles the width.

Figures that contradict each other
----------------------------------

Where two figures disagree we keep the external one and record the arithmetic here.

.. list-table::
   :header-rows: 1

   * - Figures
     - Kept
     - Arithmetic
   * - 1,024 groups per lane (requirement) against full rate to about 500 (first estimate)
     - 1,024 entries per lane
     - Full rate to about 560 groups per lane for 95 % of seeds and about 600 on average (Resident
       capacity). 1,024 dense keys at full rate in direct mode only.
   * - 64-bit keys (descriptor) against a one-read membership test in one DP16KD (field upgrade)
     - one DP16KD, 220 LUTs, 240 M rows/s
     - 56 bits a probe for 64 bits against 36 a read, so 37.5 M rows/s per parser. Keys of up to
       44 bits (with a displacement table) or 26 bits (two-choice) fit one read (Field upgrade).
   * - At least 113 rows between overflow evictions (first estimate)
     - 2.2 M/s of spill, 62.1 M rows/s
     - 113.5 rounds up to 114, so the bound is floor((2^71 - 1) / 114) = 2^64.17.
   * - Hot group at full rate below about 2^64 (first estimate) against the drain rate
     - 2.2 M/s of spill, 1.4 M/s of drain
     - The bound holds while the log absorbs the excess (1.76 s at 2^64 on four links). After
       that the drain limits it to 2^63.61.
   * - Full rate to about 500 groups (first estimate) against the drain
     - 1.4 M/s of drain
     - Once the log is full, 800 groups per lane give 24 M rows/s (drain) rather than 36 M rows/s
       (spill).

Model checking
--------------

Two Murphi models are run by ``make model`` with Rumur (``--deadlock-detection stuck``), each
compiled with ``-O2 -mcx16`` and cut off after five minutes. Their runs are recorded in runs/, and
each counterexample and each mutation trace is a case in tests/cases/murphi, which the top-level
testbench runs as ``murphi_drain_<n>`` and ``murphi_lane_<n>``.

**Drain protocol** (model/murphi/drain.m). Two links, each writing up to two eviction or flush
records and an ``END`` record, share a log of three slots. Frames hold two records, which is the
smallest size at which a full frame, a short frame and a resend from inside a frame all occur. The
network holds two drain frames and two acknowledgements at once and may lose, repeat, reorder or
delay either. A link may abort at any point. The host accepts records in sequence and acknowledges
every frame it receives. The model checks that A <= S <= H <= W, that every written record is held
by the log, the host or both, that the log frees only records the host holds, that the host accepts
records once and in sequence, that a link is ``DONE`` only after the host holds all its records,
and that the scan can always finish. It ran clean with 3.0 M states. It leaves out later scans,
``record_sequence`` wrap-around, the timer lengths, the SDRAM and FIFOs, ``frame_sequence``,
``NOT_STARTED`` links, domain resets and the register port.

Two variants found faults in the protocol as first written, and the Interface note now carries
the fixes:

* A host that waited for ``link_done`` in a frame header deadlocked on a clean scan, because after
  the last acknowledgement no frame is sent to carry it. A link's records are complete when the
  host accepts its ``END`` record, and the scan ends when ``STATUS.busy`` reads 0.
* An acknowledgement from another source, above H when sent, later fell inside (A, H] and freed a
  record that the host did not hold. Acknowledgements are taken only from the drain destination.
* An acknowledgement that lands while a frame is read from the log record by record can free a slot
  that a resend is about to read. This is harmless, because the host drops such records as
  duplicates, but we take acknowledgements only between frames so that a frame never carries a
  record other than the one at its position.

**Lane pipeline** (model/murphi/lane.m). One rule is one ``core_clk`` cycle. The model has every
stage register from S1 to S7, both banks of two entries, three keys, the replacement bit, the
victim buffer and its admission rule, the flush walk, the ``END`` record, the clear and the abort,
with exactly the forwarding stated above. The candidate mapping is chosen at start, seeded or
direct. One SUM slot of 2 bits stands for a 72-bit slot scaled by 2^70, so overflow eviction
happens as at full width. The victim buffer holds 1, 2 or 6 records instead of 8, because 6 is the
smallest that admits at full rate and the smaller two make the admission rule refuse within a
scan. A scan has at most three updates. With four, the model grows to 6.1 M states, and on 4
threads its liveness proof still had 5.4 M states open after four and a half minutes, so the scan
was cut to three updates. A DP16KD
read in the same cycle as a write to that address returns the old data in the model, and a variant
in which it returns unknown data also passes, so the lane does not depend on that behaviour. The
model checks ownership (a key valid at most once, with the pending writes laid over the RAM), data
(table value, victims and drained records add up to every key's contributions, and to zero
remainder once ``END`` drains), order (records of one key drain in update order), that a hit finds
the key's previous update, that a victim push never finds the buffer full, and that a scan can
always finish. It ran clean with 1.09 M states. It leaves out the hash, the COUNT, MIN and MAX
slots, marks and flags, the record format, the eviction FIFO's pace, the flush walk's own RAM
timing, aborts after the first scan, and any state with four updates in flight at once.

Writing the lane model settled these rules, which the RTL follows:

* Admission is decided for the update entering S1 at the next edge. It counts the updates in S1 to
  S5 and the free victim-buffer entries at the start of the cycle, with no credit for a record
  drained in the same cycle.
* The replacement bit toggles in S3 when an eviction is decided. A fill, a hit or an overflow leaves
  it alone.
* In direct mode both banks are read at ``key[9:1]``, only bank ``key[0]`` is a candidate, and a
  miss on a valid entry evicts it.
* The flush starts once S1 to S5 are empty, whatever S6 and S7 hold, and walks the indices upwards,
  bank 0 before bank 1, one record a cycle while the victim buffer has room. ``END`` follows.
* No update is admitted in a cycle in which the clear still writes. An abort empties the pipeline
  and the victim buffer at once and starts the clear.

Eleven of twelve planted faults in copies of the lane model fail a check, among them dropping the
S6 and S7 write-behind, dropping S7 alone, forwarding on key, dropping the S5-to-S4 select,
admission without its margin and admission that does not count S5. The twelfth, filling bank 0
before comparing bank 1, behaves as the design because no entry turns invalid during a scan.
