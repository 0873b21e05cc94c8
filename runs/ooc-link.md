# Link receiver out of context

We timed one link receiver (`link_rx`) on its own, with `link_clk` constrained at 167 MHz, `core_clk`
at 100 MHz and `ctrl_clk` at 67 MHz, a third above their clocks, and the forwarded clock at
333 MHz. The unit holds the eight DELAYF and IDDRX2F pairs, ECLKSYNCB, CLKDIVF, the training,
framing and CRC logic on `link_clk`, the page buffer between `link_clk` and `core_clk`, and the
clock monitor, reset sequencer and return pair on `ctrl_clk`.

Tools: Yosys 0.69+post with `read_slang`, nextpnr-ecp5 0.11.1, the installed Trellis database.

## The plain out-of-context run cannot pack this unit

```
yosys -p "read_slang <yosys datdir>/ecp5/cells_bb.v rtl/common/sync_bit.sv rtl/common/sync_reset.sv \
    rtl/link/link_phy.sv rtl/link/link_align.sv rtl/link/link_framer.sv rtl/link/link_page_buffer.sv \
    rtl/link/link_monitor.sv rtl/link/link_ready.sv rtl/link/link_control.sv rtl/link/link_rx.sv \
    --top link_rx; synth_ecp5 -top link_rx -nowidelut -json link_rx.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json link_rx.json --pre-pack clocks.py
```

```
ERROR: DELAYF 'phy.pair[7].delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

In out-of-context mode the top-level ports get no pad cells, and nextpnr packs DELAYF and
IDDRX2F only next to a pad. We therefore wrapped the unit in a harness top that puts a
`TRELLIS_IO` with `IO_TYPE=LVDS` and a `LOC` attribute on each of the ten link pins, at the balls
of link 0 in the frozen LPF (clock N6, data K4, K5, M6, J6, H4, F5, H5, E4, ready F2). Every other
port of `link_rx` stays a port of the harness.

In `--out-of-context` mode with that harness nextpnr packs the edge clock, but it routes
`link_clk` on general routing without a DCCA. Seed 1 then reports 142.9 MHz on `link_clk` and
71 hold violations, and the ten it prints are each set by clock skew of 1.5 ns to 2.3 ns. A
trial copy of the gearing with an explicit DCCA after CLKDIVF made nextpnr stop on an assertion
in the router (`router1.cc:445`). The figures below come from the same harness placed in
context (no `--out-of-context`), where nextpnr promotes `link_clk`, `core_clk` and `ctrl_clk` to
globals. The remaining 175 ports then become I/O cells placed freely, and their paths are
unconstrained. The harness was a build-folder file and is not committed.

```
yosys -p "read_slang <yosys datdir>/ecp5/cells_bb.v <the link_rx files above> link_rx_ooc.sv \
    --top link_rx_ooc; synth_ecp5 -top link_rx_ooc -nowidelut -json nw.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --json nw.json \
    --pre-pack clocks.py --seed N --report nw_report_N.json
```

`clocks.py` calls `ctx.addClock` for `link.link_clk` (167), `core_clk` (100), `ctrl_clk` (67)
and the pad output of the forwarded clock (333).

## Results

| Seed | `link_clk` (aim 167) | `core_clk` (aim 100) | `ctrl_clk` (aim 67) | Hold violations |
|---|---|---|---|---|
| 1 | 170.65 MHz | 227.07 MHz | 170.56 MHz | 0 |
| 2 | 158.30 MHz, below the aim | 243.84 MHz | 179.31 MHz | 0 |
| 3 | 170.27 MHz | 236.29 MHz | 165.15 MHz | 0 |
| 4 | 182.52 MHz | 253.16 MHz | 165.02 MHz | 0 |

Every seed closes the 125 MHz, 75 MHz and 50 MHz clocks. Three of four reach the aim on
`link_clk`. The worst `link_clk` path on seed 2 runs inside the training state machine of
`link_align`, through five LUT levels spread over eleven rows, and routing is 4.8 ns of its
6.3 ns.

nextpnr reports one worst path for each pair of clocks. On seed 2 each of the six ends in a
synchronizer, a reset bridge or a register that samples a quasi-static bus, and the longest is
2.40 ns (`ctrl_clk` to `link_clk`).

| Resource (synthesis of `link_rx` alone, `-nowidelut`) | Count |
|---|---|
| LUT4 | 1,438 |
| CCU2C | 245 |
| TRELLIS_FF | 1,210 |
| DP16KD | 4 |
| DELAYF, IDDRX2F | 8 each |
| ECLKSYNCB, CLKDIVF | 1 each |

nextpnr counts 2,146 TRELLIS_COMB in the harness, the 245 carry cells counting twice.

## Cause and fix

The first placed run missed the `link_clk` aim by a quarter. Each change below took the longest
path of the critical path report and left the behaviour as it was.

- The CRC was written as a 32-step shift loop, which synthesis mapped to a mux chain. It is now a
  constant XOR matrix of state and word, and the CRC register has no reset so that its load uses
  the flip-flop's set.
- The deskew span check ran from the per-pair offsets to the slip registers in one cycle. It is
  now two registered stages that carry the offsets with them.
- The run-length and centring comparisons and the idle-word compares of the training check are
  registered a cycle ahead of the state machine that reads them.
- The FRAMING cause is taken a cycle after the offending word.

The self-check testbench passed on the final RTL in Icarus and in Verilator. It was not rerun
after every single step.

| Run | `link_clk` |
|---|---|
| first run, default placer, wide LUTs, seed 1 | 127.6 MHz |
| CRC as an XOR matrix, span check registered once | 145.7 MHz |
| run comparison without its adder | 156.1 MHz |
| idle-word compares of the training check registered | 154.0 MHz |
| span check in two stages | 185.0 MHz |
| flow settings (`--placer static`, `-nowidelut`), seeds 1 to 4 | 171.7, 174.6, 166.3, 169.6 MHz |
| run and centre compares registered | 169.4, 169.7, 167.0, 164.1 MHz |
| CRC register without reset | 175.8, 170.4, 168.0, 170.8 MHz |
| FRAMING cause a cycle later | 179.8, 182.0, 184.1, 188.4 MHz |
| pins moved to link 0's balls in the frozen LPF | 170.7, 180.9, 174.6, 173.7 MHz |
| DIRECTION tied low and its register removed (final) | 170.7, 158.3, 170.3, 182.5 MHz |

The runs before the frozen balls used other bank 7 balls with the same clock ball (N6).
The last change removed logic and moved the placement, so the spread between the last two rows is
placement, not a longer path.

## What this run does not show

- The IDDRX2F capture at 250 MHz and its hand-over to `link_clk` are inside the I/O logic and
  were not reported as paths. The data-to-clock eye is set by the delay taps in training, not by
  static timing.
- The other 175 harness ports were unconstrained pads, so paths from and to them were not
  checked.
- Only link 0's balls were used. Links 1 to 3 and the edge clock assignment across a side were
  not placed here.
- The 4-state, Verilator and lint runs of the unit are separate and not part of this record.
