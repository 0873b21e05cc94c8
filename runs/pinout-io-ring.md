# I/O ring place and route

We placed and routed an I/O-only top against the frozen LPF to show that the link receivers' cells
fit the chosen balls. The top was a throwaway file in the build folder and is not committed. It had
all 124 ports with their real cells:

- per data pair, DELAYF into IDDRX2F (32 pairs);
- per link, ECLKSYNCB and CLKDIVF /2 from the forwarded clock, and the return pair as a true LVDS
  output registered on `ctrl_clk`;
- PLL A (EHXPLLL) from `osc_clk`;
- ODDRX1F on `sdram_clk`, on the RGMII transmit group and on TXC, and IDDRX1F on the RGMII receive
  group clocked by RXC;
- the SDRAM data bus as registered tristates, USRMCLK for the flash clock, and registers on every
  other port.

Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1, the installed Trellis database.

```
yosys -p "read_verilog -sv io_ring.sv; synth_ecp5 -top io_ring -json io_ring.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json io_ring.json \
    --lpf constraints/chilkoot.lpf --textcfg stock.config
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --json io_ring.json \
    --lpf constraints/chilkoot.lpf --pre-pack eclk_unhook.py --pre-place eclk_fixup.py \
    --textcfg io_ring.config
ecppack --compress io_ring.config io_ring.bit
```

## Results

| Run | Result |
|---|---|
| stock flow | packing fails, all four links on ECLK0 |
| ECLK hooks, seed 1 | placed and routed, every clock passes, no warnings, `ecppack` packs the result |
| ECLK hooks, seed 2 | placed and routed, every clock passes, no warnings |

Stock flow:

```
Info: Promoted 'link[0].eclk' to bank 7 ECLK0.
Info: Promoted 'link[1].eclk' to bank 6 ECLK0.
Info: Promoted 'link[2].eclk' to bank 2 ECLK0.
Info: Promoted 'link[3].eclk' to bank 3 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
ERROR: Packing design failed.
```

With the hooks, seed 1:

```
Info:           TRELLIS_IO:     124/    365    33%
Info:              IOLOGIC:      32/    224    14%
Info:             SIOLOGIC:      12/    141     8%
Info:              USRMCLK:       1/      1   100%
Info:              CLKDIVF:       4/      4   100%
Info:            ECLKSYNCB:       4/     10    40%
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 545.55 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock            '$glbnet$link[3].sclk': 260.82 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock            '$glbnet$link[2].sclk': 244.92 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock            '$glbnet$link[1].sclk': 242.66 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock            '$glbnet$link[0].sclk': 259.54 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock           '$glbnet$sdram_clk_int': 306.18 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$ctrl_clk': 247.16 MHz (PASS at 50.00 MHz)
```

The edge-clock arcs in the routed configuration, each forwarded clock entering on its own bank's
PCLKT ball:

```
arc: W2_ECLKI0 G_JPCLKT70          link 0, N6 into ECLKSYNC0 of bank 7
arc: S1W2_JECLKI1 G_JPCLKT60       link 1, H2 into ECLKSYNC1 of bank 6
arc: E2_JECLKI0 G_JPCLKT20         link 2, N21 into ECLKSYNC0 of bank 2
arc: S1E2_ECLKI1 G_JPCLKT30        link 3, H25 into ECLKSYNC1 of bank 3
arc: W2_CLKI0 G_BANK7ECLK0         CLKDIV_L0
arc: W2_CLKI1 G_BANK6ECLK1         CLKDIV_L1
arc: E2_CLKI0 G_BANK2ECLK0         CLKDIV_R0
arc: E2_CLKI1 G_BANK3ECLK1         CLKDIV_R1
```

## Cause and fix

nextpnr-ecp5 promotes the first edge-clock net that the IOLOGIC of a bank uses to that bank's
ECLK0, and puts the net's CLKDIVF on the divider of the same index on its side without checking
that it is free. CLKDIV0 of a side is fed only by ECLK0 of its two banks. With one link per bank,
both links of a side ask for CLKDIV0, and packing stops. The index follows the order of nets in a
bank, so no move of balls inside the required banks changes it.

Two smaller cuts in the build folder showed the only stock way around it. On the left, a link fed
through ECLKBRIDGECS was promoted to bank 6 ECLK1 and routed with CLKDIV_L1. On the right the
bridge drives ECLK0, so the same cut again put both links on ECLK0 and failed.

The fix was two nextpnr Python hooks, also uncommitted. Before packing, `eclk_unhook.py`
disconnects the CLKI of the CLKDIVF of links 1 and 3, so the packer leaves them unplaced. Before
placement, `eclk_fixup.py` rips up the packed edge-clock route of those links, moves their
ECLKSYNCB and edge-clock buffer from index 0 to index 1 of banks 6 and 3, routes the IOLOGIC ECLK
pins and the divider input from ECLK1 over dedicated wires as the packer does, places the dividers
on CLKDIV_L1 and CLKDIV_R1, and gives their outputs the 125 MHz constraint that the packer could
no longer derive. The pinout did not change.

## What this shows and what it does not

It shows that every port of the frozen LPF is legal in nextpnr with its standard and settings,
that the 32 DELAYF and IDDRX2F, four ECLKSYNCB and four CLKDIVF fit with one divider per link,
that each forwarded clock reaches its ECLKSYNC over the dedicated PCLK path, and that the routed
configuration packs.

It does not show that the stock flow can build the design, which it cannot without the hooks. The
hooks name the cells of this top, so the full-chip flow needs its own version. nextpnr does not
time the 250 MHz edge-clock capture, and no pin setup or hold budget, simultaneous switching or
board signal integrity was checked. Only seeds 1 and 2 were run, and nothing ran on hardware.

One more packer limit turned up. An IDDRX1F on a `sdram_dq` ball, which is bidirectional, was
refused (`IDDRX1F 'dq0_capture' D input must be connected only to a top level input`), so the SDRAM
read path has to use the plain input register.
