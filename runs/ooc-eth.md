# Ethernet port out of context

We synthesized and placed the Ethernet host port and register bus (`eth_port` and everything under
it) on its own, with `eth_rx_clk` and `eth_tx_clk` constrained to 167 MHz and `ctrl_clk` to 67 MHz,
a third above their 125 MHz and 50 MHz clocks. The harness was a throwaway file in the build
folder. It put pad buffers with their balls from the frozen pinout on the RGMII data and control
pins, so that the IDDRX1F and ODDRX1F sit in the I/O logic, and left every other port, RXC
included, as a port. In the logs `eth_rx_clk` appears as `pin_rxc`, the harness port that drives
it.

Tools: Yosys 0.69+post with `read_slang`, nextpnr-ecp5 0.11.1.

```
yosys -p "read_slang cells_bb.v <common cells> <rtl/eth files> eth_port_ooc.sv --top eth_port_ooc;
          synth_ecp5 -top eth_port_ooc -json eth_port_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json eth_port_ooc.json \
    --pre-pack clocks.py --seed N --report report_N.json
```

## Results

Final RTL, seeds 1 to 4 at the 167 and 67 MHz targets, Fmax after routing:

| Seed | `eth_rx_clk` | `eth_tx_clk` | `ctrl_clk` |
|---|---|---|---|
| 1 | 151.3 MHz | 148.4 MHz | 96.6 MHz |
| 2 | 157.1 MHz | 144.1 MHz | 95.3 MHz |
| 3 | 157.2 MHz | 142.2 MHz | 95.5 MHz |
| 4 | 157.5 MHz | 147.6 MHz | 97.6 MHz |

Seed 1 constrained to the real clocks (125, 125 and 50 MHz) routes with no setup or hold
violation:

```
Info: Max frequency for clock 'eth_tx_clk': 148.35 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   'ctrl_clk': 96.61 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock    'pin_rxc': 151.29 MHz (PASS at 125.00 MHz)
```

Resources, the same on every seed:

```
Info:     Total LUT4s:      2728/83640     3%
Info:         logic LUTs:   2316/83640     2%
Info:         carry LUTs:    412/83640     0%
Info:      Total DFFs:      3222/83640     3%
Info: 	              DP16KD:       3/    208     1%
Info: 	            SIOLOGIC:      11/    141     7%
```

| Figure | Budget | First run | Final |
|---|---|---|---|
| LUTs (logic and carry) | 3,000 | 3,062 | 2,728 |
| DP16KD | 6 | 3 | 3 |
| Flip-flops | | 3,018 | 3,222 |
| `eth_rx_clk`, seed 1 | 167 MHz aimed | 101.9 MHz, 11 hold violations | 151.3 MHz |
| `eth_tx_clk`, seed 1 | 167 MHz aimed | 111.9 MHz | 148.4 MHz |
| `ctrl_clk`, seed 1 | 67 MHz aimed | 95.2 MHz | 96.6 MHz |

The three block RAMs are the request FIFO, the reply FIFO and the register server's scratch RAM
(request operations and the stored reply).

## Cause and fix

The first run missed both 125 MHz clocks. Most of the logic and most of the delay came from four
places.

- The header builder used case statements over the byte index, which synthesis turned into wide
  one-hot selects (about 1,100 LUTs). It now reads a layout table (field and byte for each header
  position) two bytes ahead, picks every field's byte one ahead and selects the field last, and
  the IPv4 checksum is summed one word a cycle with the end-around carry as carry in.
- The FIFO write side worked out the room from a freshly decoded read pointer in the same cycle
  as the store and the pointer increment. The room is now a register that lags by one write, so a
  store needs two free words, and the last RAM word is never used.
- The block RAM clock-to-output time is 5.05 ns without its output register. Both FIFOs now pass
  the read data through one fabric register, and the reply words are fetched one ahead on a
  registered request, so the FIFO read never waits on the MAC's ready.
- The receive parser compared 11-bit byte positions with carry chains and cleared one flag from
  every header check. It now decodes a 6-bit position while the headers pass, counts the payload
  and datagram down, and keeps one flag per group of checks.

The hold violations of the first run came from RXC entering through a pad buffer in
out-of-context mode, which gave 1.44 ns of skew between neighbouring slices. Putting a DCCA on it
made the router stop on an assertion (`it->second.pip != PipId()`, router1.cc:445), so RXC is a
port of the harness like the other clocks.

## What failed and what was not checked

- The 167 MHz aim is missed on `eth_tx_clk` (142 to 148 MHz) and on `eth_rx_clk` (151 to
  158 MHz). On every seed the worst `eth_tx_clk` path is the reply FIFO's block RAM to its read
  register, 4.85 to 5.05 ns of clock-to-output and 1.7 to 2.0 ns of routing. Only the block RAM's
  own output register (REGMODE OUTREG, 0.84 ns in a small test) would shorten it, and Yosys does
  not infer it. We did not instantiate the primitive, because the clock of the x36 output
  register could not be confirmed without a simulation model. The worst `eth_rx_clk` paths are
  five to six LUT levels of parser and request-check control logic. Both clocks meet 125 MHz on
  every seed, the tightest with 0.97 ns of slack (`eth_tx_clk`, seed 3).
- RXC did not go through its PCLK ball or a global buffer, so the receive capture timing at the
  pins and the RGMII budget in the specification were not checked.
- The routed delay bounds of the crossings (the Gray pointers of two FIFOs, three handshake buses
  and eight reset bridges) were not checked. The harness has no other units, so none of this is
  full-chip timing.
