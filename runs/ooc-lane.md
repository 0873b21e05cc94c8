# Aggregation lane out of context

We timed one aggregation lane (`lane`) on its own with `clk` constrained at 100 MHz, a third above
`core_clk`, before and after taking the table's read data through the block RAM output register.
The lane holds the hash, both table banks (28 block RAMs), the pipeline, the victim buffer and the
flush and clear walks.

Tools: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, the installed Trellis database. The
machine was shared with other jobs during every run.

```
yosys -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang <yosys datdir>/ecp5/cells_bb.v -F syn/rtl.f \
    --top lane; synth_ecp5 -top lane -nowidelut -json lane.json"
UNIT=lane nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --seed N --pre-pack syn/ooc_clocks.py --json lane.json --report seedN/report.json -l seedN/pnr.log
python3 scripts/pnr_summary.py --log seedN/pnr.log --unit lane seedN/report.json
```

These are the commands of `make ooc UNIT=lane` with an explicit seed, run in a build folder of
their own. `make ooc UNIT=lane` itself, which gives no seed, reported 75.60 MHz before the change
(worst path 13.23 ns from a bank-0 block RAM to a copy of the target bank) and 77.69 MHz after it
(12.87 ns from one restart register through the ALU loop to another).

## Cause

Before the change, seeds 1 and 2 failed on the S2 match path. It starts at the block RAM's data
output, which without the output register arrives 4.85 ns to 5.05 ns after the clock, and runs
through the key compare tree and the target choice to the registers of the old-entry select.
Seed 2:

```
clk-to-q  4.85  4.85 banks.bank[0].store.0.1.DOA0
routing   2.19  7.05 table_entry[36] (64,46) -> (71,33)
logic     0.21  7.26 candidate[0].pair_equal_LUT4_Z_19.F
...
logic     0.21 11.17 target_LUT4_Z.F
routing   2.23 13.40 target (80,35) -> (92,53)
setup     0.00 13.40 part_bank_TRELLIS_FF_Q_5.M
```

Seed 3 failed at 13.24 ns on the ALU stage (then S3) instead: the old-entry select (three LUTs), the 74-bit
carry chain of slot 4, its overflow bit and the gather of the six slots' overflow bits into the
restart registers.

## Fix

The Trellis timing database gives the DP16KD a clock-to-out of 4.80 ns to 5.05 ns without the
output register and 0.78 ns to 0.86 ns with it (`REGMODE` `OUTREG`). The table is now built from
PDPW16KD cells with the output register, and the match moved from S2 to S3 behind a new stage S2
that only waits for the RAM. That made one more update in flight between the read and the match,
so key forwarding in S3 now covers S4 to S7, the value select in S4 covers S5 to S8, and admission
counts S1 to S5. The model was changed and checked first (Lane pipeline model record).

With the RAM path gone, the ALU and overflow gather of seed 3 became the worst path on every seed,
now one LUT longer because the old-entry select has one more source (S8). We then moved the choice
of source for the target bank to the end of S3, where the target is known, so each slot's select
in S4 starts from ready-made registers. A third attempt split each 74-bit adder into a 36-bit lower
chain and two 38-bit upper chains for either carry (carry select), with the last select of the
ALU loop kept apart. It shortened the chain by about 1.2 ns, but the worst path improved on one
seed only, because the routes into and out of the restart registers grew, and it cost about 500
LUTs. We kept the second version.

## Results

| Seed | Before: Fmax, worst path | After: Fmax, worst path |
|---|---|---|
| 1 | 77.14 MHz, 12.96 ns, block RAM to `part_bank` (S2 match) | 82.07 MHz, 12.19 ns, `s5_restart` to `s5_restart` (ALU loop and restart gather) |
| 2 | 74.65 MHz, 13.40 ns, block RAM to `part_bank` (S2 match) | 79.60 MHz, 12.56 ns, `take6` copy to `s5_restart` (select, ALU, gather) |
| 3 | 75.55 MHz, 13.24 ns, `part_table` to `s4_restart` (select, ALU, gather) | 84.76 MHz, 11.80 ns, `s5_own_new` to `s5_restart` (ALU loop and gather) |

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB (LUT4, CCU2C halves, distributed RAM) | 5,057 | 5,664 |
| TRELLIS_FF | 7,159 | 8,179 |
| DP16KD | 28 | 28 (PDPW16KD) |
| Yosys LUT4 / CCU2C | 3,365 / 433 | 3,972 / 433 |

Hold was met on every run. Every step we tried, on seeds 1, 2 and 3:

| Version | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB |
|---|---|---|---|---|
| before | 77.14 MHz | 74.65 MHz | 75.55 MHz | 5,057 |
| output register only | 77.50 MHz | 82.16 MHz | 84.68 MHz | 5,730 |
| and the source chosen at the end of S3 (kept) | 82.07 MHz | 79.60 MHz | 84.76 MHz | 5,664 |
| and carry-select adders | 86.18 MHz | 78.38 MHz | 80.91 MHz | 6,159 |

The lane now reaches 79.6 to 84.8 MHz, which still misses the 100 MHz aim. The worst path on every
seed of the kept version is the recurrence of back-to-back updates to one group: the restart bit
and result of the update in S5, the old-entry select, the 74-bit add, the overflow bit, and the
gather of six slots' overflow bits into the restart registers. About 60 % of it is routing,
because the six slot adders are placed apart and the gather spans all six. In seed 2 after the
change:

```
clk-to-q  0.46  0.46 part_select[3].take6_TRELLIS_FF_Q.Q
routing   1.14  1.60 part_take6[3] (81,41) -> (88,44)
...
logic     0.21  3.58 part_old_LUT4_Z_28.F
routing   1.18  4.76 part_old[219] (84,44) -> (82,42)
logic     0.40  5.16 slot[3].alu.chain.pair[0].ccu$CCU2_COMB0.FCO
...
logic     0.35  7.72 slot[3].alu.chain.pair[35].ccu$CCU2_COMB1.F
routing   0.72  8.43 slot[3].alu.chain.pair[35].ccu_S1[1] (91,42) -> (92,42)
logic     0.21  8.64 slot_overflow_LUT4_Z_4.F
routing   1.21  9.85 slot_overflow[3] (92,42) -> (97,47)
...
logic     0.21 10.97 restart_LUT4_Z.F
routing   1.59 12.56 restart (97,47) -> (78,48)
setup     0.00 12.56 s5_restart_TRELLIS_FF_Q.M
```

## Not done or not checked

- 100 MHz is not met. The overflow rule restarts the whole entry, so the six slots' overflow bits
  are gathered in the cycle of the add. Closing this loop needs either a floorplan region that keeps
  the six slot adders together or another way for a restart to reach the next update, which is an
  architecture change.
- Only seeds 1 to 3 were run, out of context, with no floorplan region. The S3 match path after
  the change is not the worst path on any seed, and its own slack was not extracted.
- The change adds 607 LUT4 and 1,020 flip-flops to each lane (2,428 LUT4 and 4,080 flip-flops over
  four), mostly for the S8 copy and its term in the old-entry select and for the new S2 stage. The
  lane was already over its 4,500-LUT budget.
- The PDPW16KD cells are instantiated in the RTL for synthesis, with a behavioural model of two
  registers for simulation. That their 36-bit read with `REGMODE` `OUTREG` behaves as the model
  rests on the cell's documented behaviour. No netlist simulation or hardware run checked it.

## The ALU loop

The loop above still set the lane's clock, so we shortened it without changing what the lane does
on any cycle. The stages, records, victims and table contents are the same. The baseline is the
lane of f8ade16, whose RTL is unchanged since a9b7e32 moved the hash into the expression unit and
made admission a register, so its figures differ from the tables above. We ran it again with the
same commands, in build folders of our own, three seeds side by side.

### Cause

On every seed of the baseline the worst path was the recurrence of one group. It starts at a copy
of `s5_restart`, passes the S5 take select, the old-entry select, the 74-bit chain and the
overflow bit, and ends after the gather of six slots at another copy of `s5_restart`. That is six
LUT levels and the chain, three of them after the add. Seed 1:

```
clk-to-q  0.46  0.46 s5_restart_TRELLIS_FF_Q_3.Q
logic     0.21  1.55 s5_own_new_LUT4_C_3.F
logic     0.21  2.68 banks.write_entry_LUT4_Z_257.F
logic     0.21  3.63 part_old_LUT4_Z_38.F
routing   1.05  4.68 part_old[219] (68,41) -> (65,39)
logic     0.35  7.64 slot[3].alu.chain.pair[35].ccu$CCU2_COMB1.F
logic     0.21  8.45 slot_overflow_LUT4_Z_1.F
logic     0.21  9.71 restart_LUT4_Z_D_LUT4_Z.F
routing   1.36 11.07 restart_LUT4_Z_D[3] (73,43) -> (89,43)
logic     0.21 11.28 restart_LUT4_Z.F
routing   1.71 12.99 restart (89,43) -> (65,43)
setup     0.00 12.99 s5_restart_TRELLIS_FF_Q.M
```

### Fix

- Each slot's chain LUT now chooses its own old value, the S5 slot value or the table and
  write-behind sources, and adds the operand (INIT 0x636C), so the old-entry select costs no level
  in front of the carry. The operand comes ready from a register (`s4_operand`), the contribution
  gated by pass and inverted for MIN and MAX, formed at the end of S3. `part_old` still gives the
  victim and the value that MIN and MAX keep.
- The gather moved from the end of S4 to S5. Each slot registers all six overflow bits in a kept
  copy and gathers them itself in two kept halves. One instantiated LUT a bit (INIT 0xF1E0) takes
  both halves and the two values, because the mapper otherwise shared part of the gather with the
  other users of the copies and added a level. The record's overflow register is kept apart from
  the copies for the same reason.
- With the loop shorter, the S3 match path to the copies of the old-entry source became the worst
  path. One LUT after the target fed the copies of all seven parts across the lane. Each copy now
  forms its sources from its own copies of the S3 flags, so its last LUT is its own and is packed
  with the flip-flop.

The loop is now two LUT levels, the chain and one LUT, from a copy of the overflow bits to another.

We also tried the second adder per slot whose old value is the S5 fresh value, with the choice
between the two sums and their overflow bits made after the chains. It takes the restart out of
the carry path, but it cost about 900 TRELLIS_COMB a lane more than the select in the chain, and
the S3 match path then set the clock on every seed. We did not keep it.

### Results

| Seed | Before: Fmax, worst path | After: Fmax, worst path |
|---|---|---|
| 1 | 76.99 MHz, 12.99 ns, `s5_restart` to `s5_restart` (ALU loop and gather) | 99.10 MHz, 10.09 ns, block RAM to `part_table` (S3 match) |
| 2 | 79.94 MHz, 12.51 ns, `s5_restart` to `s5_restart` (ALU loop and gather) | 101.19 MHz, 9.88 ns, `s5_overflow_copy` to `s5_overflow_copy` (ALU loop) |
| 3 | 85.30 MHz, 11.72 ns, `s5_restart` to `s5_restart` (ALU loop and gather) | 101.18 MHz, 9.88 ns, `s5_overflow_copy` to `s5_overflow_copy` (ALU loop) |

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB | 5,139 | 5,661 |
| TRELLIS_FF | 6,336 | 6,859 |
| Yosys LUT4 / CCU2C | 3,899 / 227 | 4,421 / 227 |

Hold was met on every run. The worst path of seed 2 after the change:

```
clk-to-q  0.46  0.46 s5_overflow_copy_TRELLIS_FF_Q_32.Q
routing   1.88  2.34 s5_overflow_copy[32] (84,42) -> (73,32)
logic     0.21  2.55 final_slot[5].restart_low_LUT4_Z.F
logic     0.21  3.61 final_slot[5].pick[0].select.F
routing   0.95  4.56 part_old_LUT4_Z_6_D[0] (71,32) -> (71,33)
logic     0.40  4.96 slot[5].alu.chain.pair[0].ccu$CCU2_COMB0.FCO
...
logic     0.35  7.51 slot[5].alu.chain.pair[35].ccu$CCU2_COMB1.F
logic     0.21  8.87 slot_overflow_LUT4_Z.F
routing   1.01  9.88 slot_overflow[5] (80,39) -> (80,51)
setup     0.00  9.88 s5_overflow_copy_TRELLIS_FF_Q_10.M
```

Every version we placed, on seeds 1, 2 and 3:

| Version | Seed 1 | Seed 2 | Seed 3 | Worst path on seeds 1, 2, 3 | TRELLIS_COMB |
|---|---|---|---|---|---|
| before (f8ade16) | 76.99 MHz | 79.94 MHz | 85.30 MHz | loop, loop, loop | 5,139 |
| second adder, gather in S5 | 92.82 MHz | 86.72 MHz | 91.95 MHz | S3, S3, S3 | 6,455 |
| and kept S3 source nets | 95.30 MHz | 92.11 MHz | 88.96 MHz | S3, S3, S3 | 6,468 |
| and the gather in kept halves | 87.45 MHz | 89.49 MHz | 96.62 MHz | S3, S3, S3 | 6,471 |
| select in the chain, gather in S5 | 94.47 MHz | 93.37 MHz | 90.77 MHz | loop, S3, loop | 5,545 |
| and kept S3 source nets and gather halves | 96.37 MHz | 94.51 MHz | 88.99 MHz | loop, S3, S3 | 5,557 |
| and each copy's own S3 sources | 94.80 MHz | 95.13 MHz | 96.70 MHz | loop, loop, loop | 5,663 |
| and the instantiated take select | 98.35 MHz | 104.23 MHz | 95.83 MHz | loop, loop, loop | 5,657 |
| and the record's register apart (kept) | 99.10 MHz | 101.19 MHz | 101.18 MHz | S3, loop, loop | 5,661 |
| and a target LUT for each part copy | 97.79 MHz | 101.39 MHz | 103.31 MHz | loop, loop, loop | 5,677 |

The last row took the S3 match path off seed 1 but moved the loop there to 10.23 ns, so we did
not keep it. The kept version costs 522 TRELLIS_COMB and 523 flip-flops a lane, 2,088 and 2,092
over the four lanes. Most of it is the operand register and its LUT (432 of each).

With the same RTL the lane random streams (240 of 240) and the lane sweep match the model, and the
testbench smoke set passes 53 of 54 cases with the known miss `murphi_drain_mutation_free_at_send`.
Three bugs planted one at a time in copies of the new logic were caught by the random streams,
each run exiting with status 1:

- the adder taking the S5 result without the take select (60 of 240 streams matched)
- the adder selecting with the S6 flag in place of the S5 flag (14 of 240)
- the take select gathering slot 4 but not slot 5 (158 of 240)

### Not done or not checked

- Seed 1 misses 100 MHz by 0.09 ns on the S3 match path (block RAM, key compare, target, copy of
  the old-entry source), and the loop is within 0.12 ns of the aim on seeds 2 and 3.
- Only seeds 1 to 3 were run, out of context, with no floorplan region, on a machine shared with
  other jobs. Seed-to-seed spread was up to 9 MHz for one version, so single differences of a few
  MHz between versions are not significant.
- The instantiated LUT4 cells and their declaration follow the CCU2C cells of the chain. The
  lane bench and the testbench use the behavioural select in their place. Their INIT value was
  checked against the Yosys LUT4 model on all 16 input patterns with Icarus, and no netlist
  simulation was run.
- The whole chip was not synthesized or placed with this change.
