# Fitting the whole chip

The first place and route (runs/pnr-first.md) and the synthesis after the expression rework
(runs/synth-after-area.md) left the chip over the LFE5U-85F. This record follows the whole chip
through the changes that brought it to a legal placement: the stage chain of the expression unit
(DR-26), its lanes in block RAM, the lane's registered table reads, the hash moved into the
expression unit, and aligned parser fields (DR-27).

Every synthesis below ran `syn/synth.ys` (Yosys 0.69+post, `synth_ecp5 -nowidelut`) on a copy of
the tree named in the table, in a scratch folder. Every place and route ran nextpnr-ecp5 0.11.1
with the frozen LPF and the edge clock hooks, as `syn/flow.mk` does, with the placer and router
given in the table.

## Synthesis

| Tree | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 3de0a45, after the expression rework | 69,099 | 6,150 | 1,368 | 60,860 | 137 | 96 |
| stage chain, lane with registered reads in progress | 50,650 | 6,160 | 1,348 | 65,258 | 137 | 96 |
| ada2ffd, expression lanes in block RAM | 50,583 | 6,143 | 856 | 65,873 | 193 | 96 |
| df31224, hash in the expression unit | 50,670 | 6,143 | 876 | 60,149 | 193 | 96 |
| b43a1f2, aligned parser fields | 46,272 | 6,143 | 876 | 60,117 | 193 | 96 |

The stage chain took about 18,400 LUT4 out of the expression units. Their block RAM lanes took
492 distributed RAMs, each of which nextpnr counts as six LUT positions (four in RAM mode, two for
the write port). The hash move took about 5,700 flip-flops out of the lanes. The aligned fields
took about 4,400 LUT4 out of the parsers.

## Place and route

| Tree | TRELLIS_COMB | TRELLIS_FF | Placer | Result |
|---|---|---|---|---|
| stage chain, lane in progress | 73,394 (87 %) | 65,194 (77 %) | static | "Strict legalising 94712 cells" for over an hour, stopped |
| the same | | | heap | "Unable to find legal placement for cell 'link[0].aggregation.s5_fresh_TRELLIS_FF_Q_370' of type 'TRELLIS_FF' after 10001 attempts" |
| the same | | | heap, no per-cell limit | "Unable to find legal placement for all cells" |
| ada2ffd | 70,313 (84 %) | 65,809 (78 %) | heap, no per-cell limit | "Unable to find legal placement for all cells" |
| ada2ffd | | | static | strict legalising for 34 minutes, stopped |
| df31224 | 70,518 (84 %) | 60,085 (71 %) | heap, no per-cell limit | legal from the second iteration; placer estimate of `core_clk` 35.53 MHz; router1 still had 302,601 of 348,535 arcs after 14 minutes, stopped |
| df31224 | | | static | strict legalising for 70 minutes, stopped |
| b43a1f2 | 66,122 (79 %) | 60,053 (71 %) | heap, no per-cell limit | legal on seeds 1 and 2, timing and routing below |
| b43a1f2 | | | static | strict legalising, stopped after 9 minutes to free the machine |

nextpnr packs the flip-flops of a logic tile only with a common clock and set/reset signal, so the
flip-flops, not the LUTs, decided whether the analytic placer could legalize: it failed at 78 %
of flip-flops and succeeded at 71 % with the LUTs unchanged at 84 %. The static placer's strict
legaliser never finished at any of these sizes, so the flow now uses the analytic placer with its
per-cell attempt limit lifted (`--placer-heap-cell-placement-timeout 0`) and router2.

## The fitted chip (b43a1f2)

The analytic placer legalized seed 1 and seed 2. Seed 1 ran once to routing (with
`--parallel-refine --threads 4`) and once with `--no-route` to keep its placement; seed 2 ran
without the parallel refinement. The placer took 1,849 s on seed 2 with four runs sharing the
machine. Its estimates of each clock after placement:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `core_clk` | 75 MHz | 38.79 MHz | 45.57 MHz |
| `sdram_clk` | 125 MHz | 98.31 MHz | 84.63 MHz |
| `eth_tx_clk` | 125 MHz | 94.89 MHz | 128.98 MHz |
| `eth_rx_clk` (RXC) | 125 MHz | 68.33 MHz | 75.27 MHz |
| `ctrl_clk` | 50 MHz | 52.71 MHz | 53.75 MHz |
| `link_clk[0..3]` | 125 MHz | 143.74 to 156.27 MHz | 142.29 to 158.03 MHz |

Routing did not finish. router2 reported on seed 1:

```
Info:     iter=1 wires=1513989 overused=165225 overuse=205958 archfail=NA
Info:     iter=2 wires=1609798 overused=150517 overuse=171737 archfail=NA
Info:     iter=3 wires=1656453 overused=153704 overuse=172232 archfail=NA
```

and the same on seed 2 (164,526, 150,434 and 153,077 overused wires). An iteration took about nine
minutes, and the overuse stopped falling after the second, so both runs were stopped after the
third. There is therefore no routed timing, hold result, routed crossing delay or bitstream
for this tree, and the placement estimates above are not sign-off figures. nextpnr prints its
critical paths only after routing, so the worst paths of this placement are not known either.

The picture of this placement (`scripts/placement_png.py` on the placed netlist of seed 1) has
given way to the one of the static placer in runs/pnr-route.md, so that runs/ keeps one. It showed
the cause. With no regions, the placer gathered each kind of unit
across all four links: the four lanes fill the upper block RAM rows, the parsers the lower half,
and the link receivers the lower corners, although the banks of links 0 and 2 are on the upper
half. Every link's path therefore
crosses the die several times, on buses of up to 504 bits. The block RAMs are 193 of 208, so the
rows that hold them are crowded too.

## Next

- Regions for each link's receiver, parser, expression unit and lane, laid out around the seven
  block RAM rows (208 block RAMs in all, so a lane's 28 are about one row, and its expression
  unit needs 14 more),
  with the Ethernet, spill and SDRAM units under the top edge.
- Timing of the placed chip only after routing finishes. The estimates point first at `core_clk`
  and the RXC domain.
- Routing in CI only when it finishes in well under an hour.
