# First full place and route

This was the first place and route of the whole chip: the four link receivers, parsers, expression
units and lanes, the spill engine, drain controller and SDRAM controller, the Ethernet port, the
control unit and both PLLs, against the frozen LPF. The design did not fit the LFE5U-85F. Packing
succeeded, the placer could not legalize, and so there is no timing result, no hold check and no
placement picture for this run.

The run used commit 2d8152b ("First integration"), exported with `git archive` into an empty
folder and built there with the flow's own targets:

```
make synth pnr SEED=1
```

Tools: Yosys 0.69+post (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 with
`--placer static`, the edge clock hooks in `syn/`, and the installed Trellis database. The
synthesis inputs hash to `ddc697e6…` (build/syn/inputs.sha256).

## Results

| Step | Time | Result |
|---|---|---|
| `make lint`, working tree | 10 s | clean once BLKSEQ was waived for the PLL simulation model |
| `make synth` | 13.6 min | netlist written |
| `make pnr SEED=1` | 52 min | packed, then `Unable to find legal placement for all cells` |
| `make pack` | | not run, no routed design |
| seeds 2 and 3 | | not run, the failure does not depend on the seed |

From the nextpnr log:

```
Info: 	              DP16KD:     136/    208    65%
Info: 	          MULT18X18D:      96/    156    61%
Info: 	          TRELLIS_FF:   92558/  83640   110%
Info: 	        TRELLIS_COMB:   88472/  83640   105%
Info: 	        TRELLIS_RAMW:     504/  10455     4%
...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

## Utilization against the budget

Synthesis gives 70,848 LUT4, 6,150 CCU2C, 504 TRELLIS_DPR16X4 and 92,622 TRELLIS_FF. A CCU2C takes
two LUT positions, so the logic is 83,148 LUT positions before the RAM cells, against 49,000 in the
budget and 83,640 on the device. The flip-flops alone exceed the device by 9,000.

The split by unit below counts the cells of the flat netlist by the instance path at the start of
their names. Yosys names a LUT after a net it drives or reads, so a few thousand LUTs land in a
neighbouring unit (logic reading the descriptor, for example, is often named after the scan
control's `core_desc`). The split is good to a few percent for the large units, not for the small
ones, and the out-of-context runs of each unit are the better figure for those.

| Unit | Budget LUTs | LUT4 + 2 x CCU2C | Flip-flops | DP16KD (budget) | MULT18X18D (budget) |
|---|---|---|---|---|---|
| Link receivers (4) | 6,000 | 7,427 | 4,607 | 16 (16) | 0 (0) |
| Row parsers (4) | 8,800 | 18,344 | 8,374 | 0 (0) | 0 (0) |
| Expression units (4) | 7,200 | 31,806 | 42,839 | 0 (0) | 96 (96) |
| Lanes (4) | 18,000 | 16,574 | 27,620 | 112 (112) | 0 (8) |
| Spill engine and drain | 2,000 | 2,489 | 1,650 | 5 (4) | 0 (0) |
| SDRAM controller | 1,500 | 671 | 370 | 0 (2) | 0 (0) |
| Ethernet port and register bus | 3,000 | 2,600 | 3,305 | 3 (6) | 0 (0) |
| Control | 2,500 | 3,030 | 3,750 | 0 (2) | 0 (0) |
| Unattributed | | 207 | 107 | | |
| Total | 49,000 | 83,148 | 92,622 | 136 (142) | 96 (104) |

The lanes also use 504 TRELLIS_DPR16X4 for their victim buffers.

## Cause

The expression units and the row parsers are the overrun. The expression units take 31,806 LUT
positions against 7,200 and 42,839 flip-flops, almost half of the chip's. Their value file carries
the six 72-bit columns and every finished product from step to step until the slots select from it
in the last of thirteen steps, which is up to 11,232 flip-flops a unit. The parsers take 18,344
against 8,800. The other units are within about 25 % of their budgets.

To fit the device at all the design must lose 4,800 LUT positions and 8,900 flip-flops, and the
static placer aims its spreading at 70 % of each resource. To meet the budget the expression units
must lose 24,600 LUT positions and the parsers 9,500.

The control unit's own out-of-context runs, made afterwards on the register file as changed after
this commit, give 1,840 LUT positions for the three control modules (`make ooc` for `ctrl_regs`,
`scan_ctrl` and `reset_ctrl`: 795, 832 and 213) and one DP16KD. The register file held the
descriptor read-back in a 48-way multiplexer, 1,400 LUTs, and now reads it from a block RAM copy.
That leaves 660 LUTs of the control budget for the statistics and the flash updater, which are
not built.

An hour later the working tree, with unit changes not yet committed, synthesized to 60,860
flip-flops and 69,099 LUT4, 6,150 CCU2C and 1,368 TRELLIS_DPR16X4. The expression units had moved
their value file into distributed RAM (11,052 flip-flops for the four). nextpnr then packed to

```
Info: 	          TRELLIS_FF:   60796/  83640    72%
Info: 	        TRELLIS_COMB:   91907/  83640   109%
Info: 	        TRELLIS_RAMW:    1368/  10455    13%
```

and we stopped that run in placement, since it cannot fit either. The expression units (31,086 LUT
positions) and the parsers (18,337) are still the overrun.

## Clocks

No clock has an achieved frequency, because the run ended before placement. The clocks that
nextpnr derived from the PLL settings are those of the specification's clock plan:

```
Info:     Derived frequency constraint of 125.0 MHz for net eth_tx_clk
Info:     Derived frequency constraint of 125.0 MHz for net eth_tx_clk_90
Info:     Derived frequency constraint of 75.0 MHz for net core_clk
Info:     Derived frequency constraint of 125.0 MHz for net sdram_clk
Info:     Derived frequency constraint of 125.0 MHz for net sdram_clk_shifted
Info:     Derived frequency constraint of 50.0 MHz for net ctrl_clk
```

The edge clock hooks ran in the full netlist and put each link on the index that the pinout gives
its bank. The divider outputs carry the 125 MHz constraint that the hook adds.

```
edge clock hook: link 0 in bank 7 on ECLK0 (packed on ECLK0), divider X0/Y46/CLKDIV0
edge clock hook: link 1 in bank 6 on ECLK1 (packed on ECLK0), divider X0/Y46/CLKDIV1
edge clock hook: link 2 in bank 2 on ECLK0 (packed on ECLK0), divider X126/Y46/CLKDIV0
edge clock hook: link 3 in bank 3 on ECLK1 (packed on ECLK0), divider X126/Y46/CLKDIV1
```

The hooks were routed to completion only on a top with the four link receivers and PLL A (no
lanes), where all four links met 125 MHz (129 to 148 MHz) with the dividers as above.

## Checks seen to fail

- The pre-pack hook stops with `no cell link[3].receiver.phy.divider in the netlist` when that
  divider is renamed, and the pre-place hook with `no cell link[2].receiver.phy.edge_sync` when the
  edge clock buffer is renamed. nextpnr exits with 125 in both.
- `scripts/pnr_summary.py` exits with 2 and `no timing result for sdram_clk` on the report of the
  link-only top, which lacks the SDRAM clock, and with 2 on a report that was never written.
- In this run the summary could not run at all, because the script was not part of the commit.
  The stage's input hash had listed it, but `sha256sum` reported the missing file inside a pipe
  and the stamp was still written. The stamp now stops the stage on a missing input.
- `make lint` failed on the PLL model's blocking assignments before the waiver, and on the SDRAM
  I/O registers before their simulation models existed.

## Not done or unchecked

- Timing of every clock, hold, and the routed delays of the clock crossings. nextpnr prints a hold
  violation count only when it is not zero, and we have not shown that its ECP5 model carries the
  hold times that would make such a count appear.
- The placement picture: `scripts/placement_png.py` draws one from the routed JSON, but there is
  no legal placement to draw.
- Floorplan regions. None are drawn, and on the link-only top the placer put every receiver near
  the middle of its half of the chip, not against its bank.
- Run time of a full run. An earlier trial on a throwaway top without the lanes and the spill
  path (55,000 flip-flops, 65 % of the device) placed in about an hour and its router still had
  171,000 of 253,000 arcs to route after another hour, when it was stopped. At its placement the
  timing estimate for `core_clk` was 45.6 MHz against 75 MHz. A full design that fits is likely to
  take well over the 20 minutes that were expected.
