# Spill path out of context

We timed the three units of the spill path on their own: the spill engine (`spill_engine`, with
its four eviction FIFOs), the drain controller (`drain_ctrl`, with the drain frame FIFO) and the
SDRAM controller (`sdram_ctrl`). Every clock is constrained a third above its own: `sdram_clk`,
`eth_tx_clk` and `eth_rx_clk` at 166.7 MHz and `core_clk` at 100 MHz. Seeds 1 to 3 ran side by
side with the settings of the project's out-of-context target.

Tools: Yosys 0.69+post with `read_slang`, nextpnr-ecp5 0.11.1, the installed Trellis database.

## Commands

The spill engine and the drain controller are timed with the commands and settings of
`make ooc`, the clocks of `syn/ooc_clocks.py` and a seed. `files.f` lists `rtl/common`,
`rtl/spill`, `rtl/sdram` and `rtl/eth` instead of the whole `syn/rtl.f`, so that units being edited
elsewhere in the tree cannot stop the read.

```
yosys -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang <yosys datdir>/ecp5/cells_bb.v \
    -F files.f --top UNIT; synth_ecp5 -top UNIT -nowidelut -json UNIT.json; tee -o utilization.txt stat"
UNIT=UNIT nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --pre-pack syn/ooc_clocks.py --seed N --json UNIT.json --report report_N.json -l pnr_N.log
```

The same out-of-context run cannot pack the SDRAM controller:

```
ERROR: ODDRX1F 'we_out' Q output must be connected only to a top level output
ERROR: Packing design failed.
```

Out of context the ports get no pads, and nextpnr places an ODDRX1F only in front of one. We
therefore placed the controller in context. A throwaway harness in the build folder keeps the 57
SDRAM ports with their balls from the frozen LPF and feeds the burst side from a 56-bit shift
register on one pin, folding its outputs into one register on another, so that no other port
needs a pad. `sdram.lpf` is the SDRAM part of the frozen LPF, and `clocks_sdram.py` calls
`ctx.addClock` for `clk` and `clk_shifted` at 166.7 MHz.

```
yosys -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang <yosys datdir>/ecp5/cells_bb.v \
    -F files.f sdram_ctrl_ooc.sv --top sdram_ctrl_ooc; \
    synth_ecp5 -top sdram_ctrl_ooc -nowidelut -json sdram_ctrl_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --lpf sdram.lpf \
    --lpf-allow-unconstrained --pre-pack clocks_sdram.py --seed N --json sdram_ctrl_ooc.json \
    --report report_N.json -l pnr_N.log
```

The five harness pins (two clocks, reset, stimulus and the folded output) are left without a
ball, which is what `--lpf-allow-unconstrained` is for here. `clk_shifted` drives only the
ODDRX1F of `sdram_ck`, so nextpnr reports no path on it. In the logs `clk` appears as
`$glbnet$clk$TRELLIS_IO_IN`.

## Results

Fmax after routing. "Before" is the RTL of commit 755a098 (the state left by 1b784bf), "after"
the RTL of this change.

| Unit | Clock (aim) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `spill_engine`, before | `sdram_clk` (166.7) | 129.94 MHz | 123.14 MHz | 131.29 MHz |
| `spill_engine`, after | `sdram_clk` (166.7) | 169.09 MHz | 176.52 MHz | 157.11 MHz |
| `spill_engine`, before | `core_clk` (100) | 156.54 MHz | 135.43 MHz | 135.80 MHz |
| `spill_engine`, after | `core_clk` (100) | 159.62 MHz | 160.51 MHz | 170.97 MHz |
| `drain_ctrl`, before | `sdram_clk` (166.7) | 127.42 MHz | 127.23 MHz | 117.95 MHz |
| `drain_ctrl`, after | `sdram_clk` (166.7) | 170.65 MHz | 177.15 MHz | 168.95 MHz |
| `drain_ctrl`, before | `eth_tx_clk` (166.7) | 158.53 MHz | 158.10 MHz | 157.26 MHz |
| `drain_ctrl`, after | `eth_tx_clk` (166.7) | 215.75 MHz | 216.08 MHz | 210.57 MHz |
| `drain_ctrl`, before | `eth_rx_clk` (166.7) | 404.37 MHz | 430.29 MHz | 364.96 MHz |
| `drain_ctrl`, after | `eth_rx_clk` (166.7) | 359.84 MHz | 352.24 MHz | 349.90 MHz |
| `sdram_ctrl`, before | `clk` (166.7) | 79.78 MHz | 85.61 MHz | 83.79 MHz |
| `sdram_ctrl`, after | `clk` (166.7) | 165.98 MHz | 155.64 MHz | 160.28 MHz |

The drain controller meets every aim on every seed. The spill engine meets `sdram_clk` on seeds 1
and 2 and misses it on seed 3 by 0.36 ns (157.1 MHz). The SDRAM controller misses on every seed
(155.6 to 166.0 MHz). Before the change it did not reach its own 125 MHz on any seed, and with the
burst ports on free pads instead of the harness it reached 77.4 to 82.3 MHz before and 147.2 to
162.5 MHz after.

| Resource (nextpnr, seed 1) | `spill_engine` before | after | `drain_ctrl` before | after | `sdram_ctrl` harness before | after |
|---|---|---|---|---|---|---|
| LUT4 | 1,335 | 1,408 | 1,418 | 1,463 | 586 | 529 |
| of which carry | 312 | 312 | 548 | 620 | 40 | 40 |
| TRELLIS_COMB | 1,441 | 1,514 | 1,548 | 1,601 | 600 | 545 |
| Flip-flops | 661 | 975 | 926 | 1,070 | 429 | 447 |
| DP16KD | 4 | 4 | 1 | 1 | 0 | 0 |

The harness adds 57 flip-flops and a few LUTs to the SDRAM controller. The spill and drain budget
is 2,000 LUTs and 4 DP16KD. The two units together use 2,871 LUT4 against 2,753 before, and
5 DP16KD as before, so both figures stay over the budget.

## Cause and fix

On seeds 1 and 3 the worst `sdram_clk` path of the old spill engine, and on every seed the worst
`eth_tx_clk` path of the drain, started at a block RAM without its output register, whose
clock-to-output time is 5.05 ns of the 6.0 ns period. On seed 1 it ran from an eviction FIFO
through the lane select into the window register (7.70 ns). On seed 2 it ran from the state of the
word builder through the step that waits on `write_next` into the FIFO RAM enable. The FIFOs now read through the DP16KD's own output register
(0.84 ns). Yosys does not infer it, so `dual_clock_ram` instantiates the primitive in synthesis and
models it behaviourally in simulation. A word now reaches the FIFO output two edges after its read.

- Spill engine: the output register holds the next word for the window and the RAM the word after
  it, and each window shift moves both on, so the loader fetches three words before a record
  starts. The record words are built in two registered steps (a word of each group of four, then
  the group) and wait in a queue of four, and the builder moves on a credit count, so no
  decision waits on the controller's `write_next` in the same cycle. A record is promoted only
  after the one before it is committed, and the commit outcome is registered before it moves W,
  which takes the link resets off the paths into W. The round-robin choice, the take and the log
  room use registered copies.
- Drain FIFO: the frame length is read from the first two words a cycle later.
- Drain controller: the worst paths ran from the frame size through S, its slot and the growth of
  H (7.85 ns), and from A through the timeout compare into S (8.48 ns). The timers count down past
  zero and test the sign bit, the frame size, S, its slot and H are worked out while the frame is
  read, the acknowledgement takes one more step to wrap its slot, and the END check compares a
  registered copy.
- SDRAM controller: the decision ran from the held burst through the bank row compare, the command
  choice and the bank waits into the command register, 14 LUT levels and 12.9 ns. The decision now
  reads registered flags, each naming the one command that may follow from it, and a command is
  never issued in the cycle after a command, so the flags are always exact. A newly accepted burst
  is left alone for a cycle. Every SDRAM timing rule is at least two cycles, so by design a burst
  of four can still follow another every four cycles.

| Step | `spill_engine` `sdram_clk`, seeds 1 to 3 |
|---|---|
| before | 129.9, 123.1, 131.3 MHz |
| FIFO output registers, loader a word ahead | 136.6, 148.0, 134.8 MHz |
| built word registered, queue of two | 136.2, 137.2, 138.9 MHz |
| queue of three | 148.4, 141.4, 144.5 MHz |
| registered choice, two-step builder, queue of four, promotion after commit | 158.8, 130.8, 144.7 MHz |
| credit count for the builder | 143.3, 137.8, 158.9 MHz |
| registered ready, fetch flag and one-hot lane | 148.1, 153.7, 141.2 MHz |
| commit outcome registered before W | 171.9, 151.4, 172.0 MHz |
| take without a fresh look at the FIFO pointers | 171.8, 160.4, 173.8 MHz |
| occupancy registered before the room compare (final) | 169.1, 176.5, 157.1 MHz |

| Step | `sdram_ctrl` `clk`, free pads, seeds 1 to 3 |
|---|---|
| before | 77.4, 82.3, 78.3 MHz |
| registered flags, quiet cycle after a command | 112.4, 106.2, 117.9 MHz |
| flags that name a command | 114.8, 120.5, 115.6 MHz |
| registered count for the initialization | 134.6, 130.5, 128.8 MHz |
| one signal per command, per-bank selects | 156.8, 155.3, 152.6 MHz |
| bank and row of a command chosen without the command (final) | 153.4, 147.2, 162.5 MHz |

The steps between runs move placement as much as they cut logic, so a single seed can fall while
the path it had is gone.

The remaining `sdram_clk` path of the spill engine on seed 3 runs from the credit count through
the builder's advance and the window shift into the RAM enable and the window registers, with
1.2 ns on the fan-out of `build` (6.36 ns). In the SDRAM controller it runs from the flags through
the command choice into the command and address registers and the bank waits, five to seven LUT
levels with 4.7 to 5.1 ns of routing.

## Latency and the interface rules

- The eviction FIFOs give a word a cycle later. A record is offered to the burst arbiter when it is
  promoted, and its first word is queued three cycles after that. The controller takes a burst's
  first word no sooner than three cycles after accepting it, and it cannot accept the burst sooner
  than two cycles after the promotion, so the word waits at least two cycles.
- A drain frame leaves the drain FIFO a cycle later. The idle and resend timers count the same
  number of cycles as before, and a timeout reload may come a cycle late after A reaches H.
- The SDRAM controller issues at most one command every two cycles and starts a newly accepted
  burst a cycle later. The speculative bank opening uses the slot between bursts.

No frame, acknowledgement or timeout rule of the interface changes. The specification's SDRAM
efficiency was not derived again for the quiet cycle.

## Testbench

The top-level smoke set ran on the final RTL, built with `make TB_BUILD=<folder>/tb TB_JOBS=4
tb-build` and run with `python3 tests/tb/run_case.py --binary <folder>/tb/obj/Vtb_top --out
<folder>/tb/runs --smoke --jobs 4`: 53 of 54 cases passed, and the one miss is the known
`murphi_drain_mutation_free_at_send`. The same set on the RTL of 755a098 for these units (51
cases then) passed 50 with the same known miss. The other units of the tree were being changed at
the time, so the two runs do not share them exactly.

## What failed and what was not checked

- `sdram_clk` is missed on seed 3 of the spill engine (157.1 MHz) and on every seed of the SDRAM
  controller (155.6 to 166.0 MHz).
- The SDRAM controller ran in context with a harness, not out of context, and only its SDRAM balls
  were placed from the LPF.
- The 36-bit DP16KD is driven with both output clock enables and both REGMODE parameters set to
  OUTREG, because which enable gates the lower 18 bits is not documented. nextpnr times OCEA
  against the write clock and reports a crossing path into that pin. The instance and the
  behavioural model were not compared in simulation, because no DP16KD model is installed. Its
  pins follow the mapping Yosys writes for the same memory.
- nextpnr printed no hold result for these runs, and hold was not checked.
- The routed delays of the crossings were not checked.
- The spill rate with the quiet cycle and the new builder was not measured; the smoke cases check
  results, not rates.

## Second pass: 166.7 MHz on every seed

This pass starts from the RTL of ce0ab8b. We rebuilt the harness, `sdram.lpf`, `clocks_sdram.py`
and the file list in a scratch folder from the commands above (the list names the files of
`rtl/common`, `rtl/spill` and `rtl/sdram` and the two packages) and ran seeds 1 to 3 of both units
on that RTL first. They gave the "after" figures of the first pass to the last digit, so the
"before" rows below are those runs. Seeds 1 to 3 ran side by side, three processes at a time.

We read the worst paths in a second run of each seed whose flip-flops keep their RTL names
(`rename -wire` on the flip-flops before `abc9`). That run places differently, so its figures
are not in the tables.

### Cause

In the SDRAM controller every seed's worst path started at `state`, went through the
free-slot test (`state == RUN`, `issued`, `refresh_pending`, the held burst's settle test and the
exclusions between flags) and ended in the next value of a bank wait or of `init_count`:

```
clk-to-q  0.46  0.46 Source u.state[0].Q
logic     0.21  2.70 Source u.access_go_LUT4_Z.F
logic     0.21  6.74 Source u.precharge_wait[8]_LUT4_B_Z_LUT4_B_Z_LUT4_Z_1.F
setup     0.00  6.86 Source u.precharge_wait[10].DI
1.71 ns logic, 5.15 ns routing
```

Once each command was one gate, the row compare behind the flags came next (`held_bank` through
the bank multiplexer, the 13-bit compare and the wait tests into `held_any_go`, six levels), and
so did `write_next` as the enable of the 32 `pin_dq` registers, which sit along the whole bank
(0.88 ns logic, 5.39 ns routing).

In the spill engine the worst paths ran from `room` and `cur_committed` through `build` and the
window shift into the enable of `fetch_word` (six levels, 5.9 to 6.6 ns), from `cur_k` through the
incrementer of `next_k` into the stamp (6.17 ns), and from a FIFO's held reset through the take
select into `lane_take` and the take pointer (6.08 ns).

### Fix

SDRAM controller:

- Each command is one gate on registers. `run_slot` says RUN with no command in the last cycle,
  the held flags include `held_valid`, and the speculation flags include the held burst's bank and
  a burst being accepted. The held flags exclude each other, and so do the two speculation flags,
  so the priority chain is gone and `command_taken` is formed from the flags. The initialization
  has its own flags, and entering INIT_PRECHARGE takes one cycle longer after power-up.
- `held_select` is loaded with the burst at acceptance and `spec_select` with the speculation, so
  both always match their bank, and every bank is tested before the select picks it.
- The row compares are registered. `held_match`, `spec_match`, `next_match` and `held_spec_match`
  follow each ACTIVE and each new speculation exactly, from compares made a cycle earlier on
  registers that the quiet cycle keeps still. A newly accepted burst whose row differs from the
  burst before it has no compare yet, so its READ, WRITE or PRECHARGE waits one cycle more. An
  ACTIVE needs no compare and keeps its timing.
- `pin_dq` is loaded every cycle. The data pins are driven only in the cycles after `write_next`.

Spill engine:

- `advance` (room is not zero) is a register of its own beside `room`.
- The shift fetches without a look at `load_state`, because `fetch_more` is clear from LOAD_TAKE
  to LOAD_SECOND.
- LOAD_TAKE, LOAD_FIRST and LOAD_SECOND are also held as flags, and `fetch_word` holds the word
  being fetched from LOAD_TAKE on, so the take, the block RAM enables and the read address no
  longer decode `load_state`.
- The stamp word is chosen by `cur_stamp`, a one-hot copy of `cur_k` at 15, 16 and 17.

`spill_fifo.sv` is unchanged.

### Results

Fmax after routing. "Before" is the RTL of ce0ab8b, "after" the RTL of this pass.

| Unit | Clock (aim) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `spill_engine`, before | `sdram_clk` (166.7) | 169.09 MHz | 176.52 MHz | 157.11 MHz |
| `spill_engine`, after | `sdram_clk` (166.7) | 180.93 MHz | 182.62 MHz | 184.47 MHz |
| `spill_engine`, before | `core_clk` (100) | 159.62 MHz | 160.51 MHz | 170.97 MHz |
| `spill_engine`, after | `core_clk` (100) | 177.15 MHz | 166.56 MHz | 173.70 MHz |
| `sdram_ctrl`, before | `clk` (166.7) | 165.98 MHz | 155.64 MHz | 160.28 MHz |
| `sdram_ctrl`, after | `clk` (166.7) | 172.86 MHz | 177.21 MHz | 176.55 MHz |

Both units now meet the aim on seeds 1 to 3. From the logs of seed 3 after the change:

```
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 176.55 MHz (PASS at 166.67 MHz)
Info: 2.46 ns logic, 3.21 ns routing
Info: Max frequency for clock  'core_clk': 173.70 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'sdram_clk': 184.47 MHz (PASS at 166.67 MHz)
```

| Step | `sdram_ctrl` `clk`, seeds 1 to 3 | `spill_engine` `sdram_clk`, seeds 1 to 3 |
|---|---|---|
| before | 166.0, 155.6, 160.3 MHz | 169.1, 176.5, 157.1 MHz |
| one gate a command; `advance` registered, shift without `load_state` | 164.2, 160.8, 166.1 MHz | 162.1, 175.1, 164.6 MHz |
| per-bank tests, exact selects, `pin_dq` without enable | 167.3, 169.5, 157.8 MHz | as above |
| registered row compares, every new burst waits | 177.3, 173.2, 171.8 MHz | as above |
| load flags and stamp select | as above | 180.9, 182.6, 184.5 MHz |
| a new burst waits only on a row change (final) | 172.9, 177.2, 176.6 MHz | 180.9, 182.6, 184.5 MHz |

We also kept one row for writes and one for reads, so that the first read after a write run would
not wait either. The direction select sat in front of the compare, and the controller fell to
162.0, 157.4 and 158.2 MHz, and with the next-row compare a cycle earlier to 159.9, 159.3 and
174.6 MHz. We dropped it.

| Resource (seed 1) | `spill_engine` before | after | `sdram_ctrl` harness before | after |
|---|---|---|---|---|
| LUT4 | 1,408 | 1,418 | 529 | 566 |
| of which carry | 312 | 312 | 40 | 40 |
| TRELLIS_COMB | 1,514 | 1,524 | 545 | 582 |
| Flip-flops | 975 | 982 | 447 | 481 |
| DP16KD | 4 | 4 | 0 | 0 |

### SDRAM rate and device timing

The waits, their loads and the timing parameters are unchanged, so every command keeps the
device figures of the specification (SDRAM efficiency): tRP and tRCD 3 cycles, tWR 2 and tRFC 9,
with tRAS 6, tRC 8, tRRD 2 and tMRD 2 as before. The testbench's SDRAM model checks tRCD, tRP,
tRAS, tRC, tRRD, tWR, tRFC and tMRD on every command of the smoke set and reported no violation.
The ports are unchanged.

We measured the data rate in a throwaway testbench that drives the controller alone with the
pattern of the burst arbiter: five bursts a record with an idle cycle between records, read runs
of 90 bursts after two idle cycles, and the two pointers in the places given. Each run takes
200,000 bursts, and the figure is the share of cycles that carry data, refresh included.

| Traffic | Before | After |
|---|---|---|
| writes only | 98.20 % | 98.19 % |
| 16 records written, 18 read, same bank, other rows | 96.94 % | 96.77 % |
| 16 records written, 18 read, neighbouring banks | 96.93 % | 96.77 % |
| 16 records written, 18 read, writes 100,000 words ahead | 96.94 % | 96.76 % |
| 16 records written, 18 read, writes 3,000 words ahead | 96.91 % | 96.75 % |
| 1 record written, 18 read, same bank, other rows | 96.30 % | 95.96 % |
| 1 record written, 1 read, same bank, other rows | 73.77 % | 71.16 % |

The loss is one cycle at each turn from writes to reads, because the first read burst has a row
other than the last write, so it grows as the runs get shorter. Runs of one record each only
occur under light load, when the drain sends short frames. The first version of the registered
compares made every new burst wait and lost a cycle after each record (93.56 % with writes
only), which is why the wait now depends on the row. The 70 % that the spill figures assume, and
the 2.19 M records/s that follow from it, still hold in every case, with a wide margin for the
long runs of a loaded log and by 1.2 points for runs of one record.

### Testbench

`make lint` is clean, and `make tb-smoke TB_JOBS=3` on the RTL of this pass passed 53 of 54 cases
in 419 s. The one miss is the known `murphi_drain_mutation_free_at_send`.

### What failed and what was not checked

- The controller's rate is lower by about 0.17 points with long runs and by 2.6 points with runs
  of one record, as above. The specification's efficiency table was not derived again for
  this pass or the first one.
- The rates come from a throwaway testbench with a simple model of the burst arbiter, not from the
  spill engine, and no top-level run measures the spill or drain rate.
- A one-row-a-direction version that would remove the turn cycle did not meet 166.7 MHz and was
  not kept.
- `burst_valid` now reaches the speculation flags in the cycle it rises. In the harness it comes
  from a register, and in the chip from the spill engine's arbiter, which has not been timed
  together with the controller.
- nextpnr printed no hold result, and the routed delays of the crossings were not checked.
