# Ethernet port out of context

We synthesized and placed the Ethernet host port and register bus (`eth_port` and everything under
it) on its own, with `eth_rx_clk` and `eth_tx_clk` constrained to 166.7 MHz and `ctrl_clk` to
66.7 MHz, a third above their 125 MHz and 50 MHz clocks. The harness is a throwaway file in the
build folder. It puts pad buffers with their balls from the frozen pinout on the RGMII data and
control pins, so that the IDDRX1F and ODDRX1F sit in the I/O logic, and leaves every other port,
RXC included, as a port. In the logs `eth_rx_clk` appears as `pin_rxc`, the harness port that
drives it.

Tools: Yosys 0.69+post with `read_slang`, nextpnr-ecp5 0.11.1. The settings are those of the
project's out-of-context target (`-nowidelut`, `--placer static`), seeds 1 to 3 run side by side.
`files.f` lists `rtl/common`, `rtl/spill`, `rtl/sdram` and `rtl/eth`, because the FIFO block RAM
wrapper is `rtl/common/dual_clock_ram.sv`.

```
yosys -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang <yosys datdir>/ecp5/cells_bb.v \
    -F files.f eth_port_ooc.sv --top eth_port_ooc; \
    synth_ecp5 -top eth_port_ooc -nowidelut -json eth_port_ooc.json; tee -o utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --pre-pack clocks.py --seed N --json eth_port_ooc.json --report report_N.json -l pnr_N.log
```

`clocks.py` calls `ctx.addClock` for `pin_rxc`, `eth_tx_clk` and `eth_tx_clk_90` at
125 x 4/3 MHz and for `ctrl_clk` at 50 x 4/3 MHz.

## Shallow enables pass

This pass starts from the RTL of ce0ab8b and ends with the RTL of 8f68b07. The harness was
built again from the description above, with IB and OB cells carrying the LOC and IO_TYPE of the
frozen pinout on RX_CTL, RXD, TXC, TX_CTL and TXD (11 pads). It is not the file of the block RAM
pass, so its placements differ. On the unchanged RTL of ce0ab8b it gave 143.7 to 159.4 MHz on
`eth_tx_clk` and 154.4 to 162.8 MHz on `eth_rx_clk`, against the 149.5 to 178.5 MHz and 152.6 to
163.4 MHz recorded below, with the same 3,363 flip-flops and 3,037 TRELLIS_COMB against 3,059. Both
columns of the table come from this harness, with the commands and settings above.

### Results

| Clock (aim) | Seed | ce0ab8b | 8f68b07 |
|---|---|---|---|
| `eth_tx_clk` (166.7 MHz) | 1 | 159.44 MHz | 157.41 MHz |
| | 2 | 154.94 MHz | 181.79 MHz |
| | 3 | 143.66 MHz | 171.35 MHz |
| `eth_rx_clk` (166.7 MHz) | 1 | 155.30 MHz | 185.01 MHz |
| | 2 | 162.84 MHz | 172.44 MHz |
| | 3 | 154.42 MHz | 176.52 MHz |
| `ctrl_clk` (66.7 MHz) | 1 | 112.63 MHz | 113.37 MHz |
| | 2 | 113.16 MHz | 111.41 MHz |
| | 3 | 113.44 MHz | 113.29 MHz |

| Resource | Budget | ce0ab8b | 8f68b07 |
|---|---|---|---|
| LUT4 (Yosys) | | 2,379 | 2,467 |
| CCU2C (Yosys) | | 202 | 211 |
| TRELLIS_COMB (nextpnr, seed 1) | 3,000 LUTs | 3,037 | 3,153 |
| Flip-flops | | 3,363 | 3,525 |
| DP16KD | 6 | 3 | 3 |

`eth_rx_clk` now meets the aim on seeds 1 to 3 and `eth_tx_clk` on seeds 2 and 3. `eth_tx_clk`
misses it on seed 1 by 0.35 ns:

```
ERROR: Max frequency for clock 'eth_tx_clk': 157.41 MHz (FAIL at 166.67 MHz)
Info: Max frequency for clock    'pin_rxc': 185.01 MHz (PASS at 166.67 MHz)
Info: 1.71 ns logic, 4.64 ns routing
```

The figures move a long way with small changes to the netlist. Between two uncommitted steps of
this pass, merging two empty case items of the transmit arbiter and realigning comments, with no
other change, took `eth_tx_clk` on seed 1 from 172.3 to 155.7 MHz and `eth_rx_clk` on seed 2 from
171.0 to 163.7 MHz. A pass on one seed is therefore not a margin, and the full chip will need its
own figures.

### Cause and fix

On ce0ab8b the worst paths are five to seven LUT levels with 4.2 to 5.3 ns of routing. We read
them in a second synthesis that stops `synth_ecp5` before its final renaming, so that the register
names survive, and placed it on the same seeds. On the transmit side the arbiter's encoded state
and kind fed the clock enable of `destination_port` and the other frame fields (six levels, 6.0 to
6.7 ns), and the output queue count fed the MAC's CRC through the byte gate. On the receive side
the byte from the MAC went through a compare, an index decode and the frame-kind terms into the
check flags (`ack_ok`, seven levels), and the request FIFO's room count went through an OR into its
write pointer. As these went, the MAC's compare of each destination byte with a byte of `card_mac`
picked by its count, the register server's word select and the header builder's field select
came up next. In every case the logic decoded an encoded value that a register could have held
already.

- The receive parser keeps a one-hot copy of the byte index, and the MAC sends a set of byte
  compares (`byte_flags` in `eth_pkg`) with each byte, so that a header check is a position bit
  and a flag bit.
- Fields that are complete before their check (destination IP, header sum, target IP, destination
  port, UDP length) are compared every cycle into registers and checked a byte later than before,
  at bytes 35, 36, 39, 42 and 43. Every flag is still settled when `ok` is first used at byte 42.
- The range flags of the wide field registers include the frame kind, so each of those loads is
  enabled by the flag and `in_valid` alone. The payload count keeps a registered nonzero flag.
- The MAC compares the destination address with a copy of `card_mac` that shifts a byte a cycle.
- The request word is chosen from the byte offset alone, and the operation code check is an OR of
  bits 7 to 1 rather than a compare.
- Both frame FIFOs keep `room_ok` and `read_valid` as registers with the values they had before.
- The transmit arbiter holds one flag a state instead of an encoded state, with a start flag for
  each kind and a one-hot index of the reply's address words. The header builder keys on
  `building`, `primed_full` and a registered last-byte flag, picks its byte with a one-hot select
  in which the constant is field 0, and looks up the layout from one register bit for ARP. The
  queue in front of the MAC keeps its nonzero and room flags as registers.
- The MAC computes the CRC in one step for data and padding.

Each change is meant to keep the cycle in which every port of the unit moves, so that frames,
replies and acknowledgements leave and arrive when they did. We checked the bounds that the
specification gives for this unit against that: the back-to-back drain frames (Spill, log and
drain), the resets of `eth_tx_clk` and `eth_rx_clk` alone (Reset of one domain alone) and the
malformed frame rules (Interface note, Register frames). No cycle-by-cycle comparison of the old
and new RTL was run.

After the change the worst `eth_tx_clk` path on seed 1 runs from the output queue's flags through
`advance` and the header step into the layout register `slot` (6.35 ns), and on seeds 2 and 3 it
is 5.5 and 5.8 ns. The worst `eth_rx_clk` paths are 5.4 to 5.8 ns. On seeds 1 and 2 they end in
the request FIFO's write pointer, and on seed 3 the path starts at the receive copy of the
settings. The worst `ctrl_clk` path is still the scratch block RAM into the reply FIFO (8.8 ns,
5.9 ns of it logic). nextpnr's worst path for each pair of clocks is 1.06 to 2.17 ns on the three
seeds.

### Testbench

`make lint` is clean and `make tb-smoke TB_JOBS=3` passes 53 of 54 cases on the RTL of 8f68b07,
the one miss being the known `murphi_drain_mutation_free_at_send`. `reset_eth_rx` passes in
757.7 us of simulated time and `reset_eth_tx` in 592.3 us.

The same set on the tree of 733e6de (this change on top of 3704801) gave register, event and
record logs that are byte for byte those of 857d8ba in all 54 cases (159 files), reply times
included. The port therefore moves in the same cycles as before on every case of the set, which
is the comparison of old and new RTL that was run. It covers the set's stimulus only.

## Registered block RAM pass

### Results

Fmax after routing. "Before" is the RTL of commit 755a098, "after" the RTL of this change, both
with the settings above.

| Clock (aim) | Seed | Before | After |
|---|---|---|---|
| `eth_tx_clk` (166.7 MHz) | 1 | 150.11 MHz | 170.07 MHz |
| | 2 | 149.97 MHz | 149.52 MHz |
| | 3 | 157.75 MHz | 178.54 MHz |
| `eth_rx_clk` (166.7 MHz) | 1 | 145.58 MHz | 163.40 MHz |
| | 2 | 146.11 MHz | 158.15 MHz |
| | 3 | 144.09 MHz | 152.63 MHz |
| `ctrl_clk` (66.7 MHz) | 1 | 115.01 MHz | 115.83 MHz |
| | 2 | 112.82 MHz | 111.63 MHz |
| | 3 | 114.60 MHz | 114.72 MHz |

| Resource (nextpnr, seed 1) | Budget | Before | After |
|---|---|---|---|
| LUT4 | 3,000 | 2,796 (412 carry) | 2,899 (404 carry) |
| TRELLIS_COMB | | 2,958 | 3,059 |
| Flip-flops | | 3,369 | 3,363 |
| DP16KD | 6 | 3 | 3 |

`eth_tx_clk` now meets the aim on seeds 1 and 3 and misses it on seed 2 by 0.69 ns.
`eth_rx_clk` gained 8 to 18 MHz and still misses the aim on every seed, by 0.12 to 0.55 ns. Every
seed meets 125 MHz on both clocks.

### Cause and fix

Before the change the worst `eth_tx_clk` path on seeds 2 and 3 ran from the reply FIFO's block
RAM to its read register, 5.05 ns of clock-to-output and 1.3 ns of routing (6.34 ns). On seed 1
it ran from the transmit arbiter's choice to the clock enable of the frame fields, five LUT levels
and 5.16 ns of routing (6.66 ns). The worst `eth_rx_clk` path was the UDP length check, a 16-bit
subtraction of the IPv4 total length and a compare behind it, into the length flag (6.87 ns).

- Both frame FIFOs now read through the block RAM's own output register (REGMODE OUTREG,
  0.84 ns clock-to-output). The RAM is the DP16KD wrapper `dual_clock_ram`, instantiated in
  synthesis and modelled behaviourally in simulation. A word arrives two edges after its fetch and
  goes into one of two holding registers. A fetch is made only while fewer than two words are in
  flight or held, and a pop moves only the read index, so the reader's ready reaches neither the
  RAM enable nor the data registers. The FIFO now gives at most a word every two cycles. The
  transmitter takes a word every four bytes, and the register server loads at most 69 words a
  request on `ctrl_clk`, so only that load gets slower.
- The transmit arbiter picks the next frame in IDLE and loads its fields a cycle later, in a new
  START state, while the settings are held still. Each frame starts a cycle later.
- Each transmitted byte waits in a queue of two in front of the MAC, and the transmit side moves
  on from the registered queue count, so the MAC's ready no longer reaches the header builder's
  loads. The MAC's `in_ready` is a register, its padding decision reads a flag set at the 59th
  byte, and its end of padding compares the count with 59 instead of adding one first.
- The receive parser works out the expected UDP length (total length less 20) while the header
  passes and compares it with the UDP length as its second byte arrives. The IPv4 total length is
  range-checked a byte later. The wide field registers that shift bytes in (source MAC, ARP sender
  MAC and IP, ARP target, source and destination IP, acknowledgement record) and the header sum
  load on byte ranges looked up a cycle ahead in constant tables, so no adder or magnitude compare
  sits in front of them.

After the change the worst `eth_tx_clk` path on seed 2 still ends at the clock enable of the
header builder's field byte registers (6.69 ns, 5.0 ns of it routing), and on seeds 1 and 3 it is
5.9 and 5.6 ns. The worst `eth_rx_clk` paths are 6.1 to 6.6 ns with 4.2 to 4.8 ns of routing. On
seed 3 it runs from the MAC's output byte through the parser's byte checks into its header flags.
Both are fan-out and placement more than logic depth, and the seeds spread by up to 29 MHz.

### Testbench

The top-level smoke set ran on the final RTL, built with `make TB_BUILD=<folder>/tb TB_JOBS=4
tb-build` and run with `python3 tests/tb/run_case.py --binary <folder>/tb/obj/Vtb_top --out
<folder>/tb/runs --smoke --jobs 4`: 53 of 54 cases passed, and the one miss is the known
`murphi_drain_mutation_free_at_send`. The same set on the RTL of 755a098 for these units (51
cases then) passed 50 with the same known miss. The other units of the tree were being changed at
the time, so the two runs do not share them exactly.

In `reset_eth_rx` two of the three requests that follow the reset frame were lost and sent
again, against one before, and the case took 757.7 us of simulated time against 663.7 us. The
likely cause, not traced, is that the register server now loads a request more slowly, so the
reset starts a little later and its window covers one more request. The case passes.

## Earlier pass

The first pass, with the default placer and wide LUTs on seeds 1 to 4, took the port from 111.9
and 101.9 MHz to 142 to 148 MHz on `eth_tx_clk` and 151 to 158 MHz on `eth_rx_clk`, and from
3,062 to 2,728 LUTs. It rewrote the header builder as a layout table, made the FIFO room a
registered count, put a fabric register behind each FIFO's block RAM and decoded the receive byte
positions from a 6-bit count. RXC through a pad buffer gave 11 hold violations from 1.44 ns of
skew, and a DCCA on it stopped the router on an assertion (`router1.cc:445`), so RXC stays a port
of the harness.

## What failed and what was not checked

- `eth_tx_clk` misses the 166.7 MHz aim on seed 1 (157.4 MHz). Seeds 2 and 3 meet it, and
  `eth_rx_clk` meets it on seeds 1 to 3.
- Small netlist changes moved the figures by up to 17 MHz, while the passing seeds have 4.7 to
  18.3 MHz of margin.
- The DP16KD in its 36-bit mode is driven with both output clock enables and both REGMODE
  parameters set to OUTREG. Which enable gates the lower 18 bits is not documented, and nextpnr
  times OCEA against the write clock, so it reports a crossing path into that pin. The instance
  and the behavioural model were not compared in simulation, because no DP16KD model is installed.
  Its pins follow the mapping Yosys itself writes for the same memory.
- nextpnr printed no hold result for these runs, and hold was not checked.
- RXC did not go through its PCLK ball or a global buffer, so the receive capture timing at the
  pins and the RGMII budget in the specification were not checked.
- The routed delay bounds of the crossings (two FIFOs, three handshake buses and eight reset
  bridges) were not checked one by one. The harness has no other units, so none of this is
  full-chip timing.
- The old and new RTL were not compared cycle by cycle. The smoke set is the only functional check
  of this pass.
