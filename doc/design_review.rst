Design review
=============

The plan was read against the customer's requirements before any design work, and concrete cases
were worked through it by reading and arithmetic: rates, buffer depths, clock crossings, resets,
resources and pins. Only faults that a failing case shows are listed. DR-1 to DR-11 came from
that first reading, DR-12 to DR-15 from a second reading of the fixed plan, and DR-16 on from the
derivations in the Specification (its Monte Carlo and arithmetic). The plan was fixed as each row
states, and the Specification carries the figures. Later work that changes the architecture goes
through the same reading and adds rows here. DR-28 to DR-39 came from a reading of the control
plan (statistics, clock status, PHY management, flash update and the reset of ``ctrl_clk`` alone)
against the requirements, before that plan's RTL was revised.

Status says how far the covering test has got. A model test is a pytest case in sw/tests, a
top-level case runs with ``make tb CASE=<name>``, a lane run with ``make lane-sweep``, and model
checking with ``make model``. The top-level results of DR-1 to DR-25 are from the smoke run of
the testbench at commit 002508c, 49 of 50 cases passing, and those of DR-26 and DR-27 from
b43a1f2, 53 of 54 passing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - Three rows of 2^70 go into one group. The second and third each overflow-evict, every
       partial is exact and unflagged, and the merged total 3 x 2^70 is out of range with no flag
       set. 4,096 rows of 2^60 reach 2^72 the same way.
     - serious
     - A merged slot's flag is set when its exact merged total lies outside [-2^71, 2^71 - 1] or
       any record's flag for it is set. The reason code never sets it, because overflow eviction
       depends on row order.
     - ``test_merge.py::test_dr1_three_rows_of_2_70``, ``::test_dr1_4096_rows_of_2_60``,
       ``::test_dr1_order_pair`` (+(2^71 - 1), +1, -2 against -2, +1, +(2^71 - 1)); top-level
       ``dr1_overflow``, ``dr1_order_pair``
     - model tests pass; ``dr1_overflow`` and ``dr1_order_pair`` pass at 002508c
   * - DR-2
     - 800 evenly hit groups on one lane, two one-entry candidates a key and no relocation. About
       6.1 % of the groups can never be resident, so the lane needs 3.8 M evictions/s against its
       0.547 M/s share of the spill, and the engine falls to 36 M rows/s while the log fills and
       24 M rows/s after.
     - serious
     - None that keeps the required entry count and the two-candidate table. The Specification
       derives the resident capacity (full rate to about 560 groups a lane for 95 % of seeds),
       and direct mode holds 1,024 dense keys with no eviction. The shortfall against 1,024 groups
       is a known issue.
     - ``lane_capacity_sweep`` (400, 600, 800 and 1,000 groups seeded, evictions per row against
       the Specification's table, 1,024 dense keys direct)
     - arithmetic in the Specification, lane run planned
   * - DR-3
     - The link clock is lost and returns. Ready, driven from ``ctrl_clk``, stays high while the
       link is in reset and untrained, so the board starts a page into logic in reset. With only
       8 B of idle between pages, training cannot finish within 100 us.
     - serious
     - Ready requires the link up and a scan active, and falls within 0.5 us of a lost clock or a
       reset. The board sends unbroken idle while ready is low. Ready is low from the first cycle
       after configuration.
     - ``clock_loss_relock`` (ready low within 0.5 us, no page accepted before link up, re-lock
       under 100 us), ``power_up_ready``
     - ``clock_loss_relock`` and ``power_up_ready`` pass at 002508c (ready fell 212 ns after the clock stopped, re-lock within 54.9 us)
   * - DR-4
     - The link clock is lost in mid-page 6 with both 2-bit page pointers at 1. Resetting only the
       write side leaves a distance of 3 pages on the core side, which then parses an unchecked
       page. Separately, START waits for ever for a link that is down.
     - serious
     - Each link has its own reset in every domain that its path touches, asserted together and
       released from the lane back to the pins. START starts only links that are up and reports
       the rest as ``NOT_STARTED``.
     - ``clock_loss_relock`` (loss after the pointers wrap), ``start_one_link_down``,
       ``reset_link``
     - ``clock_loss_relock``, ``start_one_link_down`` and ``reset_link`` pass at 002508c
   * - DR-5
     - GROUP BY store (0 to 15) and product (0 to 3) in separate key bytes. An XOR fold of the key
       to 18 bits before a one-multiplier hash maps the 64 groups onto 16 candidate pairs under
       every seed, so half the rows evict.
     - serious
     - Each bank hashes all 64 key bits under its own seed, in LUTs if the multipliers cannot.
       With the engine's hash no seed pair of 20,000 tried leaves any excess for this key set.
     - ``dr5_structured_keys`` (every group resident, no eviction); model tests in
       ``test_model.py``
     - model test passes; ``dr5_structured_keys`` passes at 002508c with no EVICT record
   * - DR-6
     - Field upgrade with 8 B rows and a 64-bit membership key at 62.1 M rows/s. An exact
       one-probe test reads 56 bits and one DP16KD gives 36 a cycle, so the parser falls to
       37.5 M rows/s and the engine to 150 M rows/s.
     - serious
     - Recorded now. The upgrade's own review settles the widest key tested in one read a row
       (44 bits with a displacement table, 26 bits two-choice, by the Specification's arithmetic)
       and states the rate for wider keys. The clocks stay frozen.
     - the upgrade's rate tests, at its widest one-read key and at 64 bits
     - deferred to the upgrade's review
   * - DR-7
     - One hot group on four links with contributions near 10 x 2^63. An overflow eviction every
       25 rows gives 2.48 M evictions/s a lane against 0.547 M/s, so the engine falls to about
       55 M rows/s.
     - serious
     - Kept with the required 504-bit entry. The Specification derives the bound (full rate while
       contributions stay within floor((2^71 - 1) / 114), about 2^64.17) and lists it as a limit.
       Results stay exact above it.
     - ``lane_hot_bound`` (2^64 and 2^65), ``hot_group``
     - planned lane run and top-level case
   * - DR-8
     - A single bit error aborts a link's scan. At an assumed error rate of 1e-12 a 4 Gb/s link
       errs every 250 s, one abort per 62.5 s of scanning across four links.
     - serious, accepted
     - No retry, because the requirement aborts on a CRC error and the return pair carries flow
       control only. The Specification states the assumed error rate and the abort rate.
     - ``crc_abort`` (a corrupted page aborts only its link, with status, and never reaches the
       lane)
     - ``crc_abort`` passes at 002508c
   * - DR-9
     - Query 1 leaves a few flushed records per link, fewer than a frame. A drain that sends only
       full 18-record frames never sends them, so no link reports done.
     - minor
     - A short frame is sent once no record has been written for ``DRAIN_IDLE`` cycles.
     - ``q1_four_links`` (done on every link); drain model
     - drain model run recorded; ``q1_four_links`` passes at 002508c
   * - DR-10
     - Query 1 needs three multiply stages if each slot forms its own product.
     - minor
     - A slot may start from another slot's product, so Query 1 uses two stages.
     - ``test_descriptor.py::test_query1_two_stages``, ``q1_four_links``
     - model test passes; ``q1_four_links`` passes at 002508c
   * - DR-11
     - A factor of 100,000 + 50,000 = 150,000 exceeds the 18-bit port, wraps to -112,144 and is
       summed unflagged.
     - minor
     - Every factor is checked against its port, and one out of range marks the contribution.
     - ``test_model.py::test_dr11_factor_out_of_range``, ``dr11_factor``
     - model test passes; ``dr11_factor`` passes at 002508c
   * - DR-12
     - The start word of the end-of-scan page is received with a bit error. The receiver sees no
       page, and the scan waits for ever for a page that has already gone by.
     - serious
     - While a scan is active, any word outside a page that is neither idle nor a start word
       aborts the link with cause ``FRAMING``. ``CONTROL.abort`` ends the scan of a board that
       goes silent.
     - ``lost_start_word``
     - ``lost_start_word`` passes at 002508c
   * - DR-13
     - A link aborts. The board cannot see the abort, keeps its queued pages of the old scan and
       sends them when the next scan starts, and the first one aborts the new scan with a
       sequence gap.
     - serious
     - Ready is low unless a scan is active on the link. During a scan, pages with another scan id
       are discarded without abort and counted in ``LINK_DISCARDS``.
     - ``foreign_scan_pages``
     - ``foreign_scan_pages`` passes at 002508c
   * - DR-14
     - A link's reset is asserted asynchronously in ``core_clk`` while its lane pushes a victim
       into the eviction FIFO, whose write side is not reset with the lane. The push is cut at an
       arbitrary point in the cycle, and the FIFO can commit a record pointer for words that were
       never written.
     - serious
     - Per-link resets are asserted synchronously in ``core_clk``, ``sdram_clk`` and ``ctrl_clk``,
       which keep running, and asynchronously only in ``link_clk``.
     - ``reset_link`` (in mid-traffic with evictions in flight)
     - ``reset_link`` passes at 002508c; the testbench also flags a link's shared-domain reset that changes between that domain's clock edges, seen to fail on a planted bug
   * - DR-15
     - ``sdram_clk`` is reset alone in mid-scan. The log pointers clear, losing unacknowledged
       partials, and each eviction FIFO's read pointer rewinds while its write pointer stays, so
       old records are read again and the scan still reports done with wrong totals.
     - serious
     - A reset of any shared domain alone aborts every active scan with cause ``DOMAIN_RESET`` and
       resets both sides of every crossing with a side in that domain.
     - ``reset_core``, ``reset_sdram``, ``reset_ctrl``, ``reset_eth_tx``, ``reset_eth_rx``;
       ``reset_sdram_flushing``, ``reset_eth_tx_flushing``, ``reset_eth_rx_flushing`` and
       ``reset_sdram_full_fifos`` (a link FLUSHING with records in its eviction path, then the next
       scan)
     - ``reset_core``, ``reset_sdram``, ``reset_ctrl``, ``reset_eth_tx`` and ``reset_eth_rx`` pass at 002508c; ``reset_ctrl`` drops PLL A's lock, which resets core_clk and sdram_clk too, because ctrl_clk alone has no reset source. The four cases with a FLUSHING link failed at 5d66089, where the link was not reset and the aborted scan's partials drained after the abort, some under the next scan's id. They pass at ffa6337 after the fix in b0e1fa8
   * - DR-16
     - A link aborts with records still in its eviction FIFO (up to 32, longer if the log is full)
       and the host writes START at once. A scan id loaded into the spill engine at START would
       stamp those old records with the new id, and the host would merge them into the new scan.
     - serious
     - The abort resets both sides of the link's eviction FIFO, and the spill engine drops a
       record of that link that it has only partly copied. START is accepted only while idle, when
       every eviction FIFO is empty.
     - ``crc_abort`` (START at once after the abort, with records waiting in the FIFO)
     - ``crc_abort`` passes at 002508c
   * - DR-17
     - Scan A with 8 B rows is aborted, and scan B with 16 B rows starts. The board sends A's
       queued pages of 512 rows. With ``row_count`` checked before ``scan_id``, 512 exceeds
       B's limit of 256 and B aborts with cause ``HEADER``, which DR-13 was meant to prevent.
     - serious
     - The ``scan_id`` check comes before the ``row_count`` check. Format and reserved bits are
       still checked first.
     - ``foreign_scan_pages`` (new scan with a wider row)
     - the framer checked the row count first and aborted the next scan with HEADER, found by ``reset_*`` and ``clock_loss_relock``; fixed in 2d8152b, cases pass at 002508c
   * - DR-18
     - A hot group at 2^64 on all four links. The lanes make 1.96 M evictions/s, 0.48 M/s more
       than the drain, so the log fills after 1.76 s and the lanes then drop below full rate. The
       first estimate of the bound counted the spill rate only.
     - minor
     - None in hardware. The Specification states both bounds, 2^64.17 while the log absorbs the
       excess and 2^63.61 once it is full.
     - ``lane_hot_bound`` measures rows per partial. No run lasts 1.76 s of traffic, so the
       sustained figure rests on arithmetic.
     - arithmetic in the Specification
   * - DR-19
     - The first estimate allowed 113 rows between overflow evictions. At 62.08 M rows/s that is
       0.549 M evictions/s, above a lane's 0.547 M/s share.
     - minor
     - 113.5 rounds up to 114, and the bound is floor((2^71 - 1) / 114).
     - ``lane_hot_bound`` uses the stated bound
     - arithmetic in the Specification
   * - DR-20
     - A board that acts on ready 2 us after it changes. Ready returns 7.0 us after a page is
       committed and the board decides on the next page at 8.248 us, so every page waits 0.75 us.
       A link then carries 56.9 M rows/s at 8 B and the engine 228 M rows/s, below 240.
     - minor
     - None in the card, whose four page-buffer DP16KD hold two slots. The Specification states
       that full rate needs a board response within 1.25 us and assumes 0.5 us.
     - ``q1_four_links`` with the board model at the assumed response
     - assumption stated; ``board_pause_late_ack`` passes at 002508c with the board acting 100 to 400 ns late
   * - DR-21
     - During configuration and after a reboot through ``program_n`` the return pair is not
       driven. A board that reads an undriven pair as ready sends pages that no scan receives.
     - minor
     - The FPGA cannot drive the pair before it is configured. The card biases an undriven return
       pair to not ready (assumed, board design).
     - ``power_up_ready`` covers the first cycle after configuration. The configuration interval
       itself is outside simulation.
     - assumption stated
   * - DR-22
     - ``sdram_clk`` is reset alone. The card resumes sending from its new A, which is above the
       host's next expected record, so the host drops every frame as ahead of it, never
       acknowledges, and the drain stalls for good.
     - minor
     - The reset sets A, S and H to W, and W is cleared only at power-up, so no
       ``record_sequence`` is reused. After a ``DOMAIN_RESET`` abort the host takes its next
       expected record from ``LOG_ACKED``.
     - ``reset_sdram`` (a later scan completes)
     - ``reset_sdram`` passes at 002508c, with a later scan completing
   * - DR-23
     - A page of an aborted scan arrives while no scan is active. If its words counted as lost
       alignment, the link would go down and train again, and a START in that window would report
       the link ``NOT_STARTED``.
     - minor
     - None. A page outside a scan makes the link go down and train again, with no abort and no
       discard, and it is up again within the re-lock time. A START in that window reports the
       link ``NOT_STARTED``, and the host starts the scan again. Alignment is lost only after four
       bad idle pairs in a row, so a single bit error in idle leaves the link up.
     - ``foreign_scan_pages`` (page between scans), ``idle_bit_error`` (one bad idle word, then
       ten bad pairs)
     - ``foreign_scan_pages`` passes at 002508c. ``idle_bit_error`` failed at 5d66089, where one
       bad idle word took the link down, and passes at ffa6337 after the fix in 9e2c557
   * - DR-24
     - Both links end cleanly, and the host acknowledges the frame that holds both ``END``
       records. Both links go ``DONE``, no further frame is sent, and a host that waits for the
       ``link_done`` bit of a frame header waits for ever. Found by the drain model.
     - serious
     - A link's records are complete when the host accepts its ``END`` record, and the scan ends
       when ``STATUS.busy`` reads 0. The header bits are a hint only.
     - drain model (variant run recorded in runs/); ``murphi_drain_1``, ``murphi_drain_2``
     - model run recorded; ``murphi_drain_1`` and ``murphi_drain_2`` pass at 002508c
   * - DR-25
     - An acknowledgement from another source carries ``next_record`` 1 while H is 0. Record 0 is
       then sent, H becomes 1, the stray acknowledgement arrives inside (A, H] and frees a record
       that the host does not hold. Found by the drain model.
     - serious
     - Acknowledgements are taken only from the drain destination's address and port, and only
       between frames.
     - drain model; ``murphi_drain_3``, ``murphi_drain_4``
     - model run recorded; the Ethernet port took acknowledgements from any source, found by ``murphi_drain_3``, fixed in 2d8152b; ``murphi_drain_3`` and ``murphi_drain_4`` pass at 002508c
   * - DR-26
     - The whole chip after the expression units' delay lines moved into distributed RAM:
       81,399 LUT positions and 1,368 TRELLIS_DPR16X4 (about 8,200 more positions) against the
       device's 83,640, so placement cannot be legal. Each expression unit took 9,439
       TRELLIS_COMB out of context, of which about 6,300 LUT4 selected its operands and slot
       sources, because any of them could take any column or product.
     - serious
     - Stage s takes column cs or product p[s - 1], and slot t takes column ct or product p[t].
       The register encoding is unchanged and START refuses any other source. The host library
       lays each slot's chain out so that it ends at the slot's own stage and describes a column
       twice where two readers need it. Query 1 and every earlier case still compile.
     - model tests of the chain rules and the layout; top-level ``descriptor_refused``;
       ``make ooc UNIT=expr_unit``; whole-chip synthesis and place and route
     - model tests and ``descriptor_refused`` pass at b43a1f2; the unit falls from 9,439 to
       3,850 TRELLIS_COMB out of context; the chip places but does not route yet, with or
       without the floorplan and with either placer (runs/pnr-fit.md, runs/pnr-floorplan.md,
       runs/pnr-route.md)
   * - DR-27
     - The whole chip after DR-26: 70,313 TRELLIS_COMB (84 %) and 65,809 flip-flops, and
       nextpnr's analytic placer stops with "Unable to find legal placement for all cells". With
       the hash moved into the expression unit (60,149 flip-flops) it places, but the placer
       estimates ``core_clk`` at 35.5 MHz and the router still has 306,000 of 348,535 arcs to
       route after ten minutes. The four parsers take 18,361 LUT positions, over twice their
       budget, most of it in ten 64-bit byte rotators a parser (192 LUT4 each), because any field
       may start at any byte.
     - serious
     - A column or predicate field of 4 or 8 bytes starts at a multiple of 4 and one of 2 bytes at
       a multiple of 2, and START refuses any other. Rows are already a multiple of 4 bytes, and
       Query 1's layout obeys the rule. Key fields keep any byte offset.
     - model tests of the rule; top-level ``descriptor_refused``; ``make parse-bench``;
       ``make ooc UNIT=row_parser``; whole-chip synthesis and place and route
     - model tests and ``descriptor_refused`` pass at b43a1f2; the parser falls from 5,865 to
       4,655 TRELLIS_COMB out of context; ``make parse-bench`` matches the model on every legal
       field placement up to 64-byte rows; the chip falls to 79 % of LUT positions and places,
       but does not route yet (runs/pnr-fit.md, runs/pnr-floorplan.md); at 8480fad (76 %) router2
       still ends near 37,000 overused wires (runs/pnr-route.md)
   * - DR-28
     - The host writes ``PHY_CONTROL`` = 0x3. ``phy_reset_n`` falls at once, the reply is lost, and
       every later request dies in the PHY, so nothing but power or a PLL A loss can clear the bit.
     - serious
     - The bit starts a self-timed pulse of 2^19 ``ctrl_clk`` cycles (10.5 ms), 4,096 cycles after
       the write, timed in flip-flops that a ``ctrl_clk`` reset does not clear.
     - ``make mdio-bench``; top-level ``mdio_management``
     - pass at add434d
   * - DR-29
     - A card is made with the golden image at 0x800000 and no jump command at 0xFFFF00. An install
       erases sector 0 and the power fails before COMMIT: neither image loads.
     - serious
     - ``make images`` makes the boot sector's last page with ``ecpmulti`` and
       ``scripts/boot_sector.py`` checks that it jumps to 0x800000.
     - ``make images`` on a small placed and routed design; the script on a wrong address, a short
       image and a damaged jump
     - passes and fails as expected at 3721588; not run on the chip, which does not route
   * - DR-30
     - An image is installed, checked and committed, but the card keeps running the old image,
       because nothing drives ``program_n``.
     - moderate
     - ``FLASH_COMMAND`` REBOOT pulls ``program_n`` low for 1,024 cycles once the flash is idle and
       the reply has left; refused while a scan runs or the updater is busy.
     - ``make flash-bench``; top-level ``flash_field_image``
     - pass at add434d; the reconfiguration itself is not simulated
   * - DR-31
     - The PHY's reset default adds an RX clock delay that breaks the receive hold budget; the host
       can never send the MDIO write that would remove it.
     - moderate
     - The RGMII delay mode must come from the PHY's straps, an assumed board requirement; MDIO is
       for status only.
     - none (a board requirement)
     - documented
   * - DR-32
     - A bench built from the interface note samples MISO one cycle later than the specification
       and the RTL, so every read shifts by one bit.
     - moderate
     - The interface note follows the specification: MOSI changes and MISO is sampled on the edge
       that drives SCK low.
     - ``make flash-bench``; top-level flash cases
     - pass at add434d
   * - DR-33
     - A read of ``LOG_HIGH_WATER`` 0.25 us after a clear can still return the old value, against a
       stated bound of 0.2 us.
     - minor
     - The bound is derived again as 0.3 us.
     - none (a figure)
     - documented
   * - DR-34
     - An access to the membership window before the field upgrade has no defined status.
     - minor
     - Status ``ADDRESS`` and zero until the upgrade.
     - top-level refusal checks
     - pass at add434d
   * - DR-35
     - A poll of an absent PHY reads 0xFFFF and shows the link up.
     - minor
     - The second turnaround bit is sampled; without a PHY driving it ``no_answer`` is set and
       ``link`` stays 0.
     - ``make mdio-bench``
     - pass at add434d
   * - DR-36
     - After a loss of PLL A's lock the registers return to their defaults with no trace of the
       cause.
     - minor
     - Sticky ``STATUS.pll_a_lost``, kept on the oscillator's clock and cleared by
       ``CONTROL.clear_status``.
     - top-level ``flash_reset_midway``
     - pass at add434d
   * - DR-37
     - Ignored acknowledgements are said to be counted, but no counter counts them.
     - minor
     - Counter 69.
     - ``make stats-bench``; top-level statistics checks (a lower bound only)
     - pass at add434d
   * - DR-38
     - CHECK of 256 bytes over an erased boot page arms COMMIT although the rest of the image was
       never programmed, and PROGRAM after COMMIT changes a loadable image.
     - minor
     - PROGRAM, and ERASE above sector 0, are refused with ``SEQUENCE`` until sector 0 has been
       erased since the last ``ctrl_clk`` reset or COMMIT; the CHECK length is the host's duty.
     - ``make flash-bench``; top-level ``flash_refusals``
     - pass at add434d
   * - DR-39
     - A frame [COMMIT, ``SOFT_RESET.ctrl``] always cuts COMMIT, which needs about 85 us of SPI
       traffic against the reset's 82 us delay.
     - minor
     - ``SOFT_RESET.ctrl`` is refused with ``BUSY`` while the updater is busy.
     - top-level ``flash_reset_midway``
     - pass at add434d
