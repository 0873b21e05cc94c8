# Whole-chip synthesis after the expression rework

We ran `.ci/run` on a clean clone of commit 3de0a45, with an empty HOME, on the 15-core build
machine. It passed in 13 min 0 s: 302 model and pinout tests, `make lint`, 49 of 50 smoke cases
with the one listed miss, all four planted bugs caught, and synthesis in 11 min 6 s (Yosys 0.69,
`synth_ecp5 -nowidelut`).

| Cell | First place and route (2d8152b) | This run (3de0a45) | Device |
|---|---|---|---|
| LUT4 | 70,848 | 69,099 | |
| CCU2C | 6,150 | 6,150 | |
| LUT positions (LUT4 + 2 x CCU2C) | 83,148 | 81,399 | 83,640 |
| TRELLIS_DPR16X4 | 504 | 1,368 | |
| TRELLIS_FF | 92,622 | 60,860 | 83,640 |
| DP16KD | 136 | 137 | 208 |
| MULT18X18D | 96 | 96 | 156 |

The expression units' delay lines moved about 31,000 flip-flops into 864 distributed RAMs, so the
flip-flops now take 73 % of the device. The logic does not fit: the LUT positions alone are 97 % of
the device before the distributed RAMs, each of which takes further LUT positions when nextpnr
packs it. At 2d8152b nextpnr counted 88,472 TRELLIS_COMB for 83,148 positions and 504 RAMs. We did
not run place and route on this netlist, because it cannot legalize.

What has to change is recorded with the first place and route and in the expression rework's run
record: the parser and expression units cost about 2.8 and 5 times their LUT budgets because the
descriptor lets any reader take any column or product and the parser extracts 14 fields at any
byte offset. Fitting needs a narrower descriptor.
