# Area by unit against the budget table

`make area` synthesizes the chip with its hierarchy kept (`syn/area.ys`: `read_slang
--keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and `scripts/area_by_unit.py` sums each
budget-table row's LUT positions (a LUT4 as one, a CCU2C as two, a TRELLIS_DPR16X4 as six),
flip-flops, block RAMs and multipliers. The kept hierarchy stops Yosys from sharing logic across
units, so the totals sit above the flat netlist's, which merges, for example, configuration
registers that several links compute alike. Tools: Yosys 0.69 with `read_slang`.

## At the start of this work (89b5913)

| Unit | LUT positions | Budget LUTs | FF | Block RAMs | Budget | Multipliers | Budget |
|---|---|---|---|---|---|---|---|
| Link receiver | 7,816 | 6,000 | 4,848 | 16 | 16 | 0 | 0 |
| Row parser and predicate filter | 12,180 | 8,800 | 9,252 | 0 | 0 | 0 | 0 |
| Rescale and expression unit | 14,300 | 7,200 | 8,080 | 56 | 0 | 96 | 96 |
| Aggregation lane | 22,483 | 18,000 | 27,436 | 112 | 112 | 0 | 8 |
| Spill and drain engine | 2,928 | 2,000 | 2,047 | 5 | 4 | 0 | 0 |
| SDR SDRAM controller | 551 | 1,500 | 424 | 0 | 2 | 0 | 0 |
| Gigabit Ethernet host port and register bus | 3,052 | 3,000 | 3,535 | 3 | 6 | 0 | 0 |
| Control, statistics, clock monitors, flash updater | 1,692 | 2,500 | 4,458 | 1 | 2 | 0 | 0 |
| Top level and glue | 0 |  | 0 | 0 |  | 0 |  |
| Total | 65,002 | 49,000 | 60,080 | 193 | 142 | 96 | 104 |

## At this landing (51383bc)

| Unit | LUT positions | Budget LUTs | FF | Block RAMs | Budget | Multipliers | Budget |
|---|---|---|---|---|---|---|---|
| Link receiver | 5,458 | 6,000 | 4,376 | 16 | 16 | 0 | 0 |
| Row parser and predicate filter | 12,148 | 8,800 | 9,252 | 0 | 0 | 0 | 0 |
| Rescale and expression unit | 14,328 | 7,200 | 8,080 | 56 | 0 | 96 | 96 |
| Aggregation lane | 22,554 | 18,000 | 27,436 | 112 | 112 | 0 | 8 |
| Spill and drain engine | 2,383 | 2,000 | 1,649 | 5 | 4 | 0 | 0 |
| SDR SDRAM controller | 551 | 1,500 | 424 | 0 | 2 | 0 | 0 |
| Gigabit Ethernet host port and register bus | 3,043 | 3,000 | 3,535 | 3 | 6 | 0 | 0 |
| Control, statistics, clock monitors, flash updater | 3,884 | 2,500 | 6,205 | 4 | 2 | 0 | 0 |
| Top level and glue | 10 |  | 0 | 0 |  | 0 |  |
| Total | 64,359 | 49,000 | 60,957 | 196 | 142 | 96 | 104 |

## What changed

- The link receiver fell below its budget (runs/area-link.md): the aligner's per-pair eye
  records share one update, and several compares and shifts became narrower.
- The spill and drain engine fell by 545 positions (runs/area-spill.md) but stays 383 over.
- The control row gained the statistics unit, the MDIO master and the flash updater (about
  2,100 positions and 3 block RAMs), so it is now 1,384 positions and 2 block RAMs over its row.
  Out of context the statistics unit takes 1,087 positions, the flash updater 775 and the MDIO
  master 204.
- The expression unit did not change size (runs/area-expr.md). Its two candidates that cut LUT
  positions made the whole chip worse: flip-flop lanes left the chip unplaceable at 67,045
  flip-flops, and one wide adder in place of three raised the placed wirelength by 10 % and
  router2's overuse by 12 %. Its budget needs a narrower descriptor, which needs a review first.
- The lane, parser and Ethernet rows are unchanged. The lane's hash (about 510 positions) sits in
  the expression unit, although the budget table books it to the lane.

## After the reset, checksum and crossing mends (ffa6337)

`make area` on the RTL of ffa6337:

| Unit | LUT positions | Budget LUTs | FF | Block RAMs | Budget | Multipliers | Budget |
|---|---|---|---|---|---|---|---|
| Link receiver | 5,494 | 6,000 | 4,396 | 16 | 16 | 0 | 0 |
| Row parser and predicate filter | 12,148 | 8,800 | 9,252 | 0 | 0 | 0 | 0 |
| Rescale and expression unit | 14,328 | 7,200 | 8,080 | 56 | 0 | 96 | 96 |
| Aggregation lane | 22,555 | 18,000 | 27,436 | 112 | 112 | 0 | 8 |
| Spill and drain engine | 2,383 | 2,000 | 1,649 | 5 | 4 | 0 | 0 |
| SDR SDRAM controller | 551 | 1,500 | 424 | 0 | 2 | 0 | 0 |
| Gigabit Ethernet host port and register bus | 3,162 | 3,000 | 3,625 | 3 | 6 | 0 | 0 |
| Control, statistics, clock monitors, flash updater | 3,891 | 2,500 | 6,209 | 4 | 2 | 0 | 0 |
| Top level and glue | 10 |  | 0 | 0 |  | 0 |  |
| Total | 64,522 | 49,000 | 61,071 | 196 | 142 | 96 | 104 |

The UDP checksum of received frames added 119 positions and 90 flip-flops to the Ethernet row,
the link's pair counter, kept abort cause and registered scan request 36 positions and 20
flip-flops to the link row, and the control row grew by 7 positions.

## Room for the field upgrade

The membership filter needs one DP16KD a parser and at most a tenth of the parsers' LUTs
(requirements, Field upgrade). The chip uses 196 of 208 DP16KD, which leaves 12, and 4 are
needed. The parsers' rows are 3,348 positions over their budget already, so the tenth has no room
inside the budget table, only inside the device (see the README's known issues).
