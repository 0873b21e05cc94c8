# Row parser and expression unit out of context

We synthesized and placed the row parser (`row_parser`) and the rescale and expression unit
(`expr_unit`) each on its own, with `core_clk` constrained at 100 MHz, a third above its 75 MHz.
Ports are left unplaced, there is no floorplan and the descriptor is a free input, so the figures
show what each unit's own logic can reach and nothing about the integrated lane.

Tools: Yosys 0.69+post with `read_slang`, nextpnr-ecp5 0.11.1, the installed Trellis database.

Plain flow, seeds 1 and 2:

```
yosys -p "read_slang rtl/common/desc_pkg.sv rtl/parse/row_parser.sv --top row_parser; \
    synth_ecp5 -top row_parser -json row_parser.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --seed 1 \
    --json row_parser.json --report row_parser.json.report
```

The same for `expr_unit` with `rtl/expr/expr_unit.sv`. We also ran both units with the settings of
the project's own out-of-context target (`synth_ecp5 -nowidelut`, `--placer static`, the clock set
by `syn/ooc_clocks.py`), seed 1, in a scratch folder.

## Results

| Unit | Flow | Seed | Fmax | LUT4 | CCU2C | TRELLIS_COMB | FF | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| `row_parser` | plain | 1 | 101.7 MHz | 5,114 | 391 | 6,098 | 2,620 | 0 |
| `row_parser` | plain | 2 | 106.3 MHz | 5,114 | 391 | 6,098 | 2,620 | 0 |
| `row_parser` | project | 1 | 107.5 MHz | 4,881 | 391 | 5,865 | 2,620 | 0 |
| `expr_unit` | plain | 1 | 112.8 MHz | 6,871 | 450 | 7,869 | 10,851 | 24 |
| `expr_unit` | plain | 2 | 109.4 MHz | 6,871 | 450 | 7,869 | 10,851 | 24 |
| `expr_unit` | project | 1 | 105.2 MHz | 7,137 | 450 | 8,135 | 10,851 | 24 |

Every run passes 100 MHz. Neither unit uses block RAM. The multipliers are exactly four per stage,
inferred from 18 by 18 products.

| Unit | Budget, LUTs | TRELLIS_COMB, plain flow | Ratio |
|---|---|---|---|
| `row_parser` | 2,200 | 6,098 | 2.8 |
| `expr_unit` | 1,800 (and 24 MULT18X18D) | 7,869 | 4.4 |

Both units are well over their LUT budgets, and the expression unit holds about 10,900 flip-flops.
Four lanes of each would take about 56,000 of the device's 83,640 LUT positions against the 16,000
budgeted. Synthesis variants of earlier versions, with parts of the logic tied off, put the cost
where the descriptor leaves a choice open:

- parser: the four predicate fields with their captures and comparisons (about 1,800 LUT4), the key
  bytes taken from anywhere in the row (about 1,000), and a byte rotator per field;
- expression unit: the slot selection from six columns and six products (about 3,300 LUT4), the
  operand selection of the six stages (about 2,400), and 450 CCU2C of partial-product adders;
- the value file that carries six 65-bit columns through 13 steps is most of the flip-flops.

The expression unit figures are for the version that carries the six columns and the finished
products in registers, a value file 13 steps long. The unit was later changed to keep those values
in distributed RAM lanes instead. One snapshot of that version, plain flow, seed 1, gave 92.6 MHz
with 7,218 LUT4, 216 TRELLIS_DPR16X4, 450 CCU2C and 2,616 flip-flops (9,512 TRELLIS_COMB with the
RAM), its critical path ending at a lane RAM's write data. It was not run further here.

## Critical paths

```
row_parser, plain, seed 1:   output_valid -> advance -> step -> key capture reset      9.83 ns
row_parser, project, seed 1: at_last -> next-beat compare -> hit register              9.30 ns
expr_unit, plain, seed 1:    stage 5 partial product -> two adders -> slot selection   8.86 ns
expr_unit, project, seed 1:  stage 1 partial product -> two adders -> stage 2 operand  9.51 ns
```

## How the figures came about

The first versions missed 100 MHz. Each row below is one run on seed 1 of the plain flow unless
marked, with the path it reported and the change that followed.

| Unit | Fmax | Critical path | Change |
|---|---|---|---|
| parser | 89.1 MHz | row position -> beat compare -> capture enable | beat compares made a cycle ahead and registered |
| parser | 84.6 MHz | truth table -> `out_valid` -> next beat -> compare | compares load by clock enable, not on the next state |
| parser | 91.9 MHz | truth table -> `out_valid` -> capture enable | pass registered in a third stage |
| parser | 101.4 MHz, project 97.5 MHz | (project) capture -> sign extension -> 65-bit compare | compare on the field offset by its lowest value, no extension on the path |
| parser | 111.0 MHz, project 105.6 MHz | output_valid -> capture enable | none; the same logic with one function moved gave the figures above |
| expression | 90.4 MHz | operand -> multiplier -> first adder | partial products registered out of the multipliers |
| expression | 83.3 MHz | both adders -> range check -> zeroing of a marked slot | marked value zeroed by the register's reset |
| expression | 75.2 MHz | the same into the reset pins, 2.6 ns of routing | slots registered, zeroing in a step of its own |
| expression | 96.0 MHz, project 87.9 MHz | both adders -> range check -> next operand mark | mark of a fresh product joins in the multiply step |
| expression | project 94.9 MHz | both adders -> range check -> mark register | range check split over two steps |
| expression | 112.8 MHz, project 105.2 MHz | as in the table above | |

## Parser and expression unit together

A throwaway wrapper with the parser feeding the expression unit (11,869 LUT4, 841 CCU2C, 13,471
flip-flops, 24 MULT18X18D), plain flow, seed 1, reached 79.1 MHz. The path is the chained clock
enable: the expression unit's `out_valid` and `out_ready` make its `advance`, which is the parser's
`out_ready`, which enables every capture register of the parser.

```
Info:   clk-to-q  0.46  0.46 Source expr.valid_pipe_TRELLIS_FF_Q_1.Q
Info:    routing  3.13  4.00 Net out_valid (84,2) -> (47,23)
Info:    routing  1.02  5.23 Net expr.advance (47,23) -> (45,35)
Info:    routing  1.18  6.62 Net parser.advance (45,35) -> (62,35)
Info:    routing  0.98  8.05 Net parser.step (62,35) -> (50,35)
Info:    routing  1.48  12.28 Net parser.key_capture_TRELLIS_FF_Q_41_LSR (71,31) -> (72,43)
Info:      setup  0.36  12.64 Source parser.key_capture_TRELLIS_FF_Q_42.LSR
ERROR: Max frequency for clock 'clk': 79.13 MHz (FAIL at 100.00 MHz)
```

This still meets 75 MHz, but only by 0.7 ns, and the lane's ready logic adds to it in front. A
register slice between the two units would cut the chain, at about 500 flip-flops and 500 LUTs a
lane, and a registered ready from the lane would keep it from growing. Neither is built yet.

## Not checked

- No run with placed ports or a floorplan, so routing in the full design may differ either way.
- We did not look at hold time.
- Seeds 3 and 4 were not run.

## Expression unit: registers moved into the DSP blocks

The unit took 3,850 TRELLIS_COMB and 3,409 flip-flops out of context. Most of the flip-flops
held values that a hard block already in use could hold. The four 36-bit partial products of
each stage sat in fabric registers straight after their MULT18X18D, and every finished product
was registered once more before it went into its slot's block RAM lane. We made these changes,
with the ports, latency, handshake and results unchanged:

- Each MULT18X18D registers its own product (`REG_OUTPUT_CLK` `CLK0`, clock enable `advance`),
  so the partial products need no fabric flip-flops.
- A product is written into its slot's block RAM lane in the step in which its adders finish it,
  without the extra register. One step earlier, p[4] also fits in its lane, and only p[5],
  which is finished after the lanes' read step, waits one step in flip-flops. The six finished
  registers and the two-step carry of p[4] are gone.
- A column's fit check (bits 64 to 18 all equal) is made of sixteen overlapping groups of four
  bits, kept apart so that synthesis does not rebuild it as two trees. It takes 21 LUT4 instead
  of 33.
- A product's range check is made the same way, six overlapping groups registered instead of
  ten, which saved 39 LUT4 and 24 flip-flops a unit.
- A stage's factor is formed on a hand-placed carry chain whose LUTs also invert the column. It
  saved 40 LUT4 in the synthesis runs that compared it.

We also tried the DSP input registers for a and b (1,487 flip-flops, 3,712 TRELLIS_COMB). The
path from one stage's adders into the next stage's multipliers then starts and ends in a DSP
block, and it reached only 96.45, 102.11 and 96.97 MHz on seeds 1 to 3, so we kept the operands
in the fabric.

Both units were run with the settings of `make ooc UNIT=expr_unit` (`synth_ecp5 -nowidelut`,
`--out-of-context --placer static`, the clock from `syn/ooc_clocks.py` at 100 MHz), with
`--seed 1`, `2` and `3` added. Before is `rtl/expr/expr_unit.sv` of 61e76f5 and after is the
changed unit.

| Run | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | DP16KD | MULT18X18D | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| before | 1,890 | 644 | 89 | 3,850 | 3,409 | 14 | 24 | 127.65 MHz | 123.05 MHz | 121.51 MHz |
| after | 1,735 | 650 | 89 | 3,707 | 2,020 | 14 | 24 | 104.20 MHz | 107.01 MHz | 107.11 MHz |

```
after, seed 1:  TRELLIS_FF 2020/83640, TRELLIS_COMB 3707/83640, TRELLIS_RAMW 89/10455
                Max frequency for clock 'clk': 104.20 MHz (PASS at 100.00 MHz)
after, seed 2:  Max frequency for clock 'clk': 107.01 MHz (PASS at 100.00 MHz)
after, seed 3:  Max frequency for clock 'clk': 107.11 MHz (PASS at 100.00 MHz)
```

The flip-flops fall by 1,389 a unit (41 %) and the LUT positions by 143 (3.7 %). Fmax falls by
about 18 MHz, because the critical path now leaves a DSP block, 2.1 ns of routing away from the
adders, and ends at a block RAM's write data instead of a register next to the adders:

```
before, seed 1: stage[5].partial_0 -> both adders -> stage[5].top_zeros                   7.83 ns
after, seed 1:  stage[1].multiply[0].dsp.P18 -> both adders -> lane write -> block[5].ram  9.60 ns
  routing  2.12  2.77 Net stage[1].partial[18] (59,58) -> (38,57)
  routing  1.40  8.31 Net ... (45,56) -> (48,47)
  routing  0.95  9.47 Net block_write[214] (48,47) -> (49,46)
```

Most of the unit's LUT positions are spent elsewhere, and this change leaves them in place: the
partial-product adders (378 CCU2C), the stage lanes in distributed RAM (84 DPR16X4), the lane
hash (510 positions), the six factor selections from any column (81 LUT4 each), and the 2:1
selections of the stage operands and slot lanes (720 LUT4).

Not checked:

- No simulation model of MULT18X18D is installed, so the output register and its clock enable
  are taken from the cell documentation. The testbenches simulate the behavioural product
  register in their place.
- No run with the floorplan or in the whole chip. The DSP blocks are fixed in rows away from the
  logic there, so the path out of the output register may be longer than out of context.
- Hold was taken from the summary of each run (no violation reported), and not studied further.
