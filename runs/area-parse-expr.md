# Area of the expression unit and the row parser

The first full place and route did not fit the LFE5U-85F. Its expression units held 42,839
flip-flops and 31,806 LUT positions, and its parsers 18,344 LUT positions. We reworked the
expression unit's storage, tried five variants of the parser, and measured both units
out of context before and after. The expression unit now holds 2,985 flip-flops instead of
10,851, but takes about 1,300 more LUT positions. The parser is unchanged, because none of the
changes we tried made it smaller at 100 MHz.

Every figure below comes from one of these runs, in a scratch folder, on one unit at a time:

```
yosys -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang <yosys datdir>/ecp5/cells_bb.v \
    rtl/common/desc_pkg.sv rtl/expr/expr_unit.sv --top expr_unit; \
    synth_ecp5 -top expr_unit -nowidelut -json expr_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --seed N \
    --json expr_unit.json --report report.json
```

The same with `rtl/parse/row_parser.sv` and `--top row_parser`. Tools: Yosys 0.69+post with
`read_slang`, nextpnr-ecp5 0.11.1 and the installed Trellis database. A LUT position is a LUT4, half
a CCU2C or a sixth of a TRELLIS_DPR16X4 (18 inferred DPR16X4 took 109 TRELLIS_COMB in a separate
run of a 72-bit delay line).

## Results

| Unit | Version | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | MULT18X18D | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| `expr_unit` | before | 7,137 | 450 | 0 | 10,851 | 24 | 8,135 | 104.6 MHz | 107.1 MHz |
| `expr_unit` | after | 7,145 | 450 | 216 | 2,985 | 24 | 9,439 | 105.9 MHz | 107.5 MHz |
| `row_parser` | before and after | 4,873 | 391 | 0 | 2,620 | 0 | 5,857 | 100.9 MHz | 108.5 MHz |

```
expr_unit after, seed 1:  TRELLIS_FF 2985/83640, TRELLIS_COMB 9439/83640, TRELLIS_RAMW 216/10455
                          Max frequency for clock 'clk': 105.85 MHz (PASS at 100.00 MHz)
expr_unit after, seed 2:  Max frequency for clock 'clk': 107.52 MHz (PASS at 100.00 MHz)
```

The critical path of the new expression unit runs from a stage's partial products through both
adders into the registered range groups, so the adders still set its limit.

## Expression unit: cause and fix

The value file carried the six columns and every finished product through thirteen steps, so most
of its flip-flops held values that no stage or slot would read again. In the new unit each value is
picked once and then waits in a lane until it is used:

- In the step that accepts a row, each stage forms its factor b and picks its column operand, and
  each slot picks its column source. Columns are taken on their 65 significant bits.
- A finished product is registered once, and a stage that uses an older product or a slot that uses
  any product picks it from that register. The next stage still takes a product in the step that
  finishes it.
- A lane is a 16-entry distributed RAM written on every advance at one shared pointer and read its
  lane's delay behind it, so it stalls with the pipeline and needs no valid bits. The delay depends
  on the step that writes the lane, which the descriptor decides.
- Product marks are carried in 30 flip-flops to the steps that read them.

The ports, the handshake and every result are unchanged. The latency is 14 cycles instead of 15.

The flip-flops fell, but the LUT count did not, because the selection network was already close
to what the interface requires and the new lanes cost LUT positions. The descriptor lets each of
six operands and six slots take any of six columns, each of six factors take any column, each stage
take any earlier product and each slot any product. That is about 9,100 selectable input bits, and a
LUT4 serves about two of them. Synthesis with parts of the network tied off measured it, on the
reworked unit before the product registers were added:

| Part tied off | LUT4 saved |
|---|---|
| slot column picks | 1,792 |
| slot product picks | 1,919 |
| stage operand column picks (stage 0 then drops out too) | 2,584 and 128 CCU2C |

Synthesis without `-nowidelut` gave 7,218 LUT4 against 7,220, so wide-LUT muxes do not help here.
An expression unit near 2,000 LUT positions therefore needs fewer selectable sources in the
interface, not a different implementation. The 216 DPR16X4 (about 1,300 positions) could go back to
flip-flops lane by lane, at about nine flip-flops for each position saved on the slot lanes and two
to seven on the others. We did not build that variant.

## Row parser: what we tried

Tying parts of the original parser off in synthesis put its LUT4 at 1,026 for the key, 1,673 and
288 CCU2C for the four predicates, and 2,045 for the six columns. Each field is rotated to its byte
offset by a 64-bit byte rotator, which alone synthesizes to 192 LUT4, and ten of them with their
tail selection are about 2,200 LUT4. Every change below passed the self-check testbench.

| Change | LUT4 | CCU2C | FF | Fmax seeds 1, 2 |
|---|---|---|---|---|
| original | 4,873 | 391 | 2,620 | 100.9, 108.5 MHz |
| predicates compared in the output step, no row copy | 4,860 | 391 | 2,166 | 88.2, 98.2 MHz |
| the same, predicate fields compared lane by lane against a turned constant, no rotator | 5,540 | 263 | 2,378 | 81.2, 78.5 MHz |
| no row copy, key lanes picked from the raw word | 4,857 | 391 | 2,166 | not placed |
| no row copy, sign fill at capture, 64-bit compare, one-hot key lanes | 5,537 | 255 | 2,184 | not placed |
| the same, rotators and key fed from the raw word | 5,324 | 255 | 2,152 | not placed |

The row copy cannot go, because the compare, the truth table and the output valid do not fit one
100 MHz step. Comparing lane by lane removes the rotators but costs more in turning the constant and
in combining the lanes. We kept the original parser.

## Checks

- `verilator --lint-only -Wall` on each unit, and `make lint`: clean.
- A self-check testbench (scratch folder, not committed) drives the parser and the expression unit
  in a chain with page words and compares every row against `extract_key`, `row_passes` and
  `contributions` of the model. It has 213 cases: 200 random descriptors with rows of 8 to 256
  bytes, all field widths, signed and unsigned fields, every compare code, constants at and beyond
  a field's range, random stage chains including older products; Query 1; the factor, overflow and
  structured-key cases from `tests/cases`; edge values at the factor and product limits; and
  resets in mid-traffic. All 213 pass with input gaps and output stalls of 0/0, 30/30, 0/60 and
  50/0 percent, and with the descriptor changed while idle without a reset.
- The testbench was seen to fail on six planted bugs in the expression unit (older-product and
  slot lane delays off by one step, an older product's mark dropped, the factor range check one bit
  short, a slot mark read a step early, the last product left out of the slots): 28 to 103 of the
  213 cases failed for each.
- `make tb-build`, then `make tb CASE=` `q1_four_links`, `dr11_factor`, `dr1_overflow` and
  `dr5_structured_keys`: all four pass.

## Not done or unchecked

- The design still does not fit. The new expression unit moves the overflow from flip-flops to LUT
  positions: four units at 9,439 TRELLIS_COMB out of context against 8,135 before. No full place
  and route was run with it.
- The lanes rely on a descriptor change reaching no row still in the pipeline, as the old unit's
  registered selections did. Nothing checks that in the unit itself.
- Hold time, placed ports and a floorplan were not looked at, and seeds 3 and 4 were not run.
  The project's own `make ooc` target (static placer, clocks from the hook) was not run.
- The chained handshake between the parser and the expression unit reported in the earlier
  out-of-context record is unchanged.
