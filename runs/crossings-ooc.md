# Clock crossings out of context

The whole chip does not route (runs/pnr-route.md), so we ran the new crossing check on the units
that hold crossings, each placed and routed alone, and matched the crossings of the packed chip
with the table without delays. The RTL is that of 5d66089, and the check and table those of this
landing.

Tools: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, the installed Trellis database.

## What the check measures

`scripts/crossings.py` walks the design that nextpnr writes. A crossing is an input of a
flip-flop, block RAM, multiplier or I/O register that is reached through logic cells alone from
an output clocked by another clock, or a STOP or RST pin of the edge clock cells. Each path is
named by the first row of `syn/crossings.txt` whose clocks and names match, and its figure comes
from nextpnr's SDF: the source's clock-to-output time, every logic cell and every net, up to the
destination pin. It leaves out the insertion delay and skew of both clocks and the setup time.
Every figure is compared with the arrival that nextpnr's own timer gives for that endpoint in the
report's detailed net timings, and a difference of more than 2 ps stops the check.

Names come from the synthesized netlist, because nextpnr keeps one name per net and synthesis
often names a flip-flop after a neighbouring net. The registers that take a quasi-static bus
(`q` of `toggle_sync`) carry no name of their own in the netlist, so the bus rows match them by
their source and clocks alone.

## Commands

```
make ooc UNIT=spill_engine      # and drain_ctrl, stats_unit, scan_ctrl, reset_ctrl, ctrl_regs
make crossing-structure         # the packed chip against the table, no delays
```

Each `make ooc` took 11 to 20 s, four side by side. The link receiver and the Ethernet port cannot
be packed out of context (DELAYF and ODDRX1F need a pad), so we ran them in throwaway harnesses
in the build folder, as in runs/ooc-link.md and runs/ooc-eth.md. The link harness puts IB and OB
cells with the balls and LVDS standard of link 0 on the ten link pins and is placed in context, so
`link_clk`, `core_clk` and `ctrl_clk` run on global buffers. The Ethernet harness puts LVCMOS33
pads at the frozen balls on the eleven RGMII data and control pins and runs out of context. Both
use the project's settings (`-nowidelut`, `--placer static`, clocks a third above their own) and
were checked with `--unit` and `--instance` and a copy of the table whose clock section names the
harness nets.

## Results

Every row of these units that has a path is within its bound. The longest figures:

| Unit | Crossing | From, to | Paths | Worst | Bound |
|---|---|---|---|---|---|
| `spill_engine` | `x_evict_written[i]` | `core_clk`, `sdram_clk` | 24 | 1.365 ns | 13.33 ns |
| | `x_evict_read[i]` | `sdram_clk`, `core_clk` | 24 | 1.598 ns | 8 ns |
| | `x_domain_reset_core`, `_sdram` | FIFO reset handshakes | 16 | 1.299 ns | 8, 13.33 ns |
| `drain_ctrl` | `x_drain_frames` | both pointers | 16 | 1.109 ns | 8 ns |
| | `x_drain_ack` | bus and acknowledgement | 34 | 1.299 ns | 8 ns |
| `stats_unit` | `x_stats_core`, `x_stats_sdram` | buses and acknowledgements | 205 | 1.365 ns | 8 to 20 ns |
| | `x_stats_clear` | `ctrl_clk`, `sdram_clk` | 1 | 1.092 ns | 8 ns |
| `scan_ctrl` | `x_descriptor` | `ctrl_clk`, `core_clk` | 791 | 1.350 ns | 13.33 ns |
| | `x_stamp_scan[i]`, `x_link_flags`, `x_drain_event[i]` | | 90 | 1.361 ns | 8 to 20 ns |
| `reset_ctrl` | `x_domain_reset_*` | reset bridges and acknowledgements | 15 | 1.711 ns | 8 to 20 ns |
| | `x_spill_reset[i]`, `x_rxc_tick`, `x_pll_a_lost` | | 7 | 1.300 ns | 8 to 100 ns |
| `ctrl_regs` | `x_drain_config`, `x_log_pointers` | buses and acknowledgements | 132 | 1.403 ns | 8 to 20 ns |
| `link_rx` (harness) | `x_page_data[i]` headers | `link_clk`, `core_clk` | 34 | 1.594 ns | 8 ns |
| | `x_link_scan[i]` | `ctrl_clk`, `link_clk` | 31 | 1.614 ns | 8 ns |
| | `x_link_clocking[i]` | `ctrl_clk`, STOP and RST | 2 | 4.415 ns | 20 ns |
| | ten other rows | | 25 | 1.502 ns | 8 to 20 ns |
| `eth_port` (harness) | `x_net_config_rx`, `_tx`, `x_arp` | buses | 453 | 1.863 ns | 8 ns |
| | `x_register_request`, `x_register_reply` | four pointers | 40 | 1.326 ns | 8 to 20 ns |

A typical path is a pointer bit straight into its synchronizer:

```
x_evict_read[i]   sdram_clk   core_clk   24   1.598   8.00   6.402  PASS
  worst: g_lane[3].fifo.release_gray[4] -> g_lane[3].fifo.release_sync.stage[10].M,
  0.460 ns clock-to-output, 0 logic cells 0.000 ns, routing 1.138 ns
Compared with nextpnr's timer: 68 endpoints agree, 0 differ, 0 not timed by nextpnr
```

All 1,934 endpoints of the eight runs agree with nextpnr's timer. We also ran the link harness out
of context, where `link_clk` stays on general routing. There 31 of 76 endpoints differed, the
synchronizer inputs by 2.2 to 2.4 ns, because nextpnr's timer then counts the routed clock net,
so the check stopped, and the figures above come from the run in context.

## What failed

| Run | Check | Cause |
|---|---|---|
| `spill_engine`, packed chip | `x_evict_data[i]`: 28 fabric paths into the RAM | nextpnr times `OCEA` of the eviction FIFOs' DP16KD against the write clock `core_clk`, and `read_output_enable` comes from `sdram_clk` (3.939 ns at worst). The specification gives the RAM no fabric path. |
| `reset_ctrl`, packed chip | `x_spill_reset_ack[i]` matches nothing | The RTL has no acknowledgement of the per-link `sdram_clk` reset. |
| packed chip | `x_sdram_ready` matches nothing | The RTL has no synchronizer of the SDRAM's initialization into `ctrl_clk`. |
| link harness, packed chip | unlisted `link_in_reset` and `link_ready` into `ctrl_clk` | Both are two-flop synchronizers of the link receiver (0.91 and 1.09 ns), and the specification lists neither. |
| packed chip | `link[i].receiver.phy.divider/RST` has no clock | The pre-pack hook disconnects each CLKDIVF's input until the pre-place hook places it, so the packed netlist has none. The link harness measured the pin (4.08 ns). |

Besides these misses, three rows differ from the specification's text, and the table follows the
RTL:

- The RTL sends the page buffer's `committed` pointer into `ctrl_clk`, where the specification
  names `started` (`x_ready_started[i]`).
- `x_spill_reset[i]` starts in `core_clk` (the lane's reset through two flip-flops, as the Per-link
  resets text says), and the crossing table gives it from `ctrl_clk`.
- `scan_request` reaches its synchronizer through a LUT that decodes the scan state (ACTIVE or
  FLUSHING), so a glitch of that decode can be sampled. The delay is within its bound (1.614 ns).

The reset bridges of the units that take another domain's reset (`sync_reset` with the other
domain's reset on its asynchronous input) and the reset handshakes of the dual-clock FIFOs have
no rows of their own. The table counts them under `x_domain_reset_<domain>`, the reset
synchronizers and acknowledgements of a domain's reset.

## After the fixes (RTL of ffa6337, table of the commit after it)

`scan_request` now leaves a flip-flop in `ctrl_clk` before its synchronizer, and the table and the
specification's crossing tables follow the RTL: `x_link_ready[i]` and `x_link_in_reset[i]` are
listed, `x_ready_started[i]` carries the committed pointer, `x_spill_reset[i]` starts in
`core_clk` with no acknowledgement, `x_sdram_ready` is gone, `x_evict_data[i]` has a row of kind
`enable` for the read enable into `OCEA` (8 ns), and the CLKDIVF inputs that the pre-pack hook
disconnects are listed as unhooked. On that tree:

| Run | Result |
|---|---|
| `make crossing-structure` on the packed chip | PASS: every crossing of the chip matches a row, no row is empty |
| `make ooc UNIT=spill_engine` | PASS: `x_evict_data[i]` enable 3.939 ns against 8 ns, the other rows as above |

No other run was repeated. The link harness was not run again after the change to `scan_request`,
so its `x_link_scan[i]` figure above is that of 5d66089.

## RXC insertion delay

We placed a throwaway harness of `rgmii_rx` with RXC, RX_CTL and RXD on their frozen balls, so
that RXC goes through its PCLK ball and a global buffer to the five IDDRX1F. nextpnr's SDF gives
the pad no arc, the DCCA 0 ns and the primary clock net 0 ns, and only the 0.25 ns from the pad to
the DCCA:

```
RXC insertion delay to the 5 receive IDDRX1F: 0.250 to 0.250 ns against 2.6 to 3.4 ns NOT MEASURED
crossings: the RXC insertion delay cannot be measured from nextpnr's model
```

A whole-chip run takes RXC the same way, so the check will fail its RXC figure as not measured
while nextpnr models the clock tree so, and the RGMII budget's 2.6 to 3.4 ns stays an assumption.

## Sign-off flow

The case of the fault report, with the stand-in `nextpnr-ecp5` of `tests/signoff/bin` (seed 1 meets
every clock, seeds 2 to 4 give `core_clk` 40 MHz and exit 1) and synthesis skipped:

| | `make signoff` before (5d66089) | after |
|---|---|---|
| Exit status | 0 | 2 |
| `nextpnr.status`, seeds 1 to 4 | 0, 1, 1, 1 | 0, 1, 1, 1 |
| Verdict | none printed | `sign-off failed: none of seeds 2 to 4 passes` |
| Bitstream of seed 1 | written | not written |

## Not checked

- The whole chip, and with it every crossing whose ends lie in different units, was matched with
  the table but not measured, because it does not route.
- `make crossing-structure` checks the names and clocks of the packed chip only, and no run
  measured the crossings between units.
- The harnesses of the link receiver and the Ethernet port are build-folder files and are not
  committed. Their reset inputs are ports, so the reset bridges of `eth_port` were not measured.
- Paths from pins and PLL lock outputs are taken only where a row names them. `x_pll_locked` and
  `x_phy_interrupt` were matched in the packed chip but not measured.
- The check reads nextpnr's timing model. nextpnr gives the global clock network no delay, so no
  figure here says anything about clock skew between two domains.
