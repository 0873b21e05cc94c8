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
