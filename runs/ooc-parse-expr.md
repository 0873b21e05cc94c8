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

## Row parser area rework

The whole chip did not route at about 81 % of the device's LUT positions, and the four parsers held
13,911 of them against the budget's 8,800, by a count of cell names in the synthesized chip. We
reworked the parser's implementation with its ports, latency, handshake and every output bit
unchanged, and ran it out of context before and after with the project's flow: `read_slang -F
syn/rtl.f --top row_parser`, `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context --placer
static` with `syn/ooc_clocks.py` (100 MHz), seeds 1 to 3 side by side, each summarized by
`scripts/pnr_summary.py`. Before is the parser of 75458b2 and after is the reworked parser. Tools:
Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1.

The changes:

- The parser keeps no earlier word. A row that starts in the upper half of a word has its first
  half word in the high half of the last word of the row before, and the parser captures it there.
  Those captures still hold the row before, which stage 2 has not taken yet. No row ends in the
  beat before, so stage 2 is empty in that cycle, takes them on the same edge and holds them
  through its next advance. Every half of every field then comes from the low or the high half of
  the word in stage 0. The three-way select of bytes 0 to 3, the tail select, the previous upper
  half and the row view are gone.
- Key bytes come from the word in stage 0 the same way. The lane within the half is kept one-hot,
  so the byte select is an AND-OR of four half selects instead of an 8-way mux.
- Each field's static beat is compared with the shared beat, beat + 1 and beat - 1, in place of
  per-field targets for upper-start rows.
- Bytes of an output column past its width arrive as zero, so the sign extension only sets them,
  through the set inputs of the output flip-flops.
- Equality is a zero sum of the compare's carry chain, whose carry in is set for EQ and NE, in
  place of a separate 64-bit XNOR tree. The sign bit of a signed predicate field is inverted as it
  is captured, and the threshold adder starts at bit 7, below which the bias is zero.

### Results

| Run | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 |
|---|---|---|---|---|---|---|---|
| before | 3,671 | 391 | 2,490 | 4,655 | 113.48 MHz | 114.96 MHz | 121.37 MHz |
| after | 2,412 | 315 | 2,313 | 3,140 | 111.20 MHz | 111.21 MHz | 109.00 MHz |

```
before, seed 1:  TRELLIS_COMB 4655/83640, TRELLIS_FF 2490/83640
                 Max frequency for clock 'clk': 113.48 MHz (PASS at 100.00 MHz)
after, seed 1:   TRELLIS_COMB 3140/83640, TRELLIS_FF 2313/83640
                 Max frequency for clock 'clk': 111.20 MHz (PASS at 100.00 MHz)
after, seed 3:   Max frequency for clock 'clk': 109.00 MHz (PASS at 100.00 MHz)
```

The parser falls by 1,515 TRELLIS_COMB (33 %) and 177 flip-flops (7 %) out of context, and
`pnr_summary.py` reports no hold violation on any of the six runs. It is still at 143 % of one
parser's 2,200 LUTs there. Every seed keeps 100 MHz, with 0.8 to 1.0 ns to spare. The worst
path before and after runs from the row position through the next-beat comparison into a field's
hit register:

```
before, seed 1:  at_last -> upper_after -> beat compare -> field_lane[9].hit_second    8.81 ns
after, seed 3:   rows_some -> at_last -> beat_after -> beat compare -> field_lane[6].hit_first
                 9.17 ns (6.63 ns routing), 2.54 ns logic
```

Out of context, the placement derived from the descriptor (key positions, beat targets,
thresholds) is counted in full. In the chip the four parsers take one descriptor, and flattened
synthesis merges their identical derived registers and logic. We therefore also synthesized the
whole chip both ways, as `syn/synth.ys` does, with the rest of the RTL at 61e76f5, which is the RTL
of 75458b2:

| Run | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | LUT positions (LUT4 + 2 CCU2C) |
|---|---|---|---|---|---|
| chip, before | 48,419 | 6,143 | 876 | 62,209 | 60,705 |
| chip, after | 43,920 | 6,085 | 876 | 61,903 | 56,090 |

The chip loses 4,615 LUT positions, about 1,150 a parser, and 306 flip-flops. Counting cells by
the names of their output nets, which gives 13,915 positions for the four parsers before, they take
9,228 after, 2,307 a parser on average against the budget's 2,200, and 8,412 flip-flops against
8,718. The parser of link 3 carries most of the shared derived logic (4,065 positions against
about 1,720 for each of the others). These chip figures are from synthesis only. Neither version
was placed or routed for them.

### How the figures came about

Each row is one run of the same out-of-context flow on seeds 1 to 3, with `desc_pkg.sv` and the
parser read directly instead of through `syn/rtl.f`.

| Version | TRELLIS_COMB | Fmax seeds 1, 2, 3 | Worst path, seed 1 |
|---|---|---|---|
| capture from the word in stage 0 only, sign extension by set | 3,652 | 102.17, 105.16, 109.52 MHz | end of row -> early-capture look-ahead, a chain of six LUTs -> `first_high` |
| look-ahead values prepared and selected last, shared beat comparisons, equality from the sum | 3,275 | 104.96, 116.28, 112.32 MHz | sign inversion -> compare chain -> zero sum -> `row_outcome` |
| sign inverted at capture, adder from bit 7, key owner by priority | 3,180 | 109.52, 114.26, 106.33 MHz | beat -> next-beat comparison -> hit register |
| one-hot key lanes (after) | 3,140 | 111.20, 111.21, 109.00 MHz | as in the results |

The lockstep comparison below failed on the second version at first. Its look-ahead took beat 0
of a row as never the last, which is wrong for an upper-start row of 12 bytes, and the fix was to
compare that row's own last beat with 0.

### Checks

- `make parse-bench` with seeds 1, 2 and 3 passes on 7,586, 7,586 and 7,585 rows and 1,271 end
  markers, in 956,962, 955,719 and 955,939 cycles, the same counts as the old parser gives.
- A lockstep testbench (scratch, not in the tree) drives the old and the new parser with the same
  inputs and compares `in_ready` and `out_valid` every cycle, and the key, columns and end marker
  whenever `out_valid` is set. It draws legal descriptors (rows of 8 to 256 bytes, every field
  width and aligned placement with the last 16 bytes favoured, key fields at any offset, constants
  at edges and planted in the rows), pages with 0 to the most rows, input gaps, output stalls and
  resets in mid-page. The descriptor changes only with the unit empty. Eight runs of 2,000 to
  3,000 groups (3.1 to 4.8 million cycles each) gave no mismatch. It was seen to fail on four
  planted bugs, two in the old parser (a byte at the field's width not cleared, a tail key byte
  read on a lower-start row) and two in the new one (the hold of stage 2 removed, the lane of an
  early key byte not turned), with 14,254 to 22,954 mismatching cycles each.
  `make parse-bench` also fails with the hold removed.
- Verilator lint of the whole design with the `make lint` flags (`--timescale 1ns/1ps`), on
  4966f85 with the reworked parser: clean. Without `--timescale`, Verilator stops on 58
  TIMESCALEMOD warnings over every file of the design, before and after alike.
- The top-level smoke set on 4966f85 with the reworked parser: 53 of 54 cases pass, and the one
  miss is the known `murphi_drain_mutation_free_at_send`.
- A bounded model check (SymbiYosys, `abc bmc3`, scratch miter not in the tree) of the old
  parser against the new one, from a reset of three cycles, for every legal descriptor held
  constant, with pages whose rows fit their words and up to 63 rows a page, and free gaps and
  stalls, found no difference through cycle 10 with free page data and through cycle 11 with each
  byte naming its word and lane. With rows of 12 bytes, the first row leaves the parser in cycle 8
  after stage 2 has held it over the early capture, and the upper-start row after it in cycle 9.
  With the hold of stage 2 removed, the same check fails in cycle 8. Deeper frames took over 15
  minutes each and were stopped.
- Icarus compiles the parser. It was not simulated there.

### Not checked

- With the descriptor changed while rows are in flight, which START refuses, the new parser's rows
  differ from the old parser's. In five such runs every mismatch came within 418 cycles of a
  change.
- The lockstep comparison is random simulation, and the model check is bounded at 10 and 11
  cycles, which covers rows of 8 and 12 bytes but not the longer rows or the later rows of a page.
- No place and route of the whole chip with the new parser, so its routing congestion is not
  known. Out-of-context ports are unplaced and there is no floorplan.
