# chilkoot-agg

A four-link decimal GROUP BY engine on an LFE5U-85F (grade 7, CABGA554). Four flash boards each
stream 4 KB pages of fixed-width rows over their own LVDS link. Each row is filtered, its derived
values are computed and rescaled by powers of ten, its key is hashed, and it is folded into a
banked table of partial sums (SUM, COUNT, MIN, MAX over six 72-bit slots with sticky overflow
flags). Evicted partials spill to SDR SDRAM and drain to the host over gigabit Ethernet, which also
carries the register bus.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, derived sizes and rates, clocks, crossings, resets, interface budgets |
| `doc/interface.rst` | ports, link page, descriptor, register map, spill record, register and drain frames |
| `doc/pinout.rst` | pin and bank plan |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | records of runs that decided something |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, top level `rtl/chilkoot_top.sv` |
| `rtl/sim/` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints/chilkoot.lpf` | frozen pinout |
| `syn/` | synthesis and place-and-route flow (`syn/flow.mk`), edge-clock and floorplan hooks for nextpnr |
| `sw/chilkoot/` | bit-exact model and host library (Python, standard library only) |
| `sw/tests/` | model tests |
| `model/murphi/` | Murphi models of the drain protocol and the lane pipeline |
| `tests/tb/` | self-checking top-level testbench (Verilator) |
| `tests/lane/` | lane-level bench: rate sweep and random streams against the model |
| `tests/expr/` | expression-unit bench on model vectors |
| `tests/parse/` | row parser and filter bench on model vectors |
| `tests/cases/` | generated test inputs with expected results (`make cases` regenerates the model's) |
| `tests/ctrl/`, `tests/mdio/`, `tests/flash/` | benches of the statistics unit, the MDIO master and the flash updater |
| `tests/link/` | bench of the link control unit: the abort cause across `link_clk` to `ctrl_clk` (Icarus) |
| `tests/rate/` | rate tests at full length and the SDRAM efficiency bench |
| `tests/release/` | release checks: line coverage, netlist smoke test, four-state run |
| `tests/signoff/` | tests of the sign-off flow and the crossing check, with stand-ins for nextpnr-ecp5 and ecppack |
| `tests/mutants/draws.csv` | planted-bug table, drawn by `scripts/plant_bugs.py` |
| `scripts/` | pinout check, planted bugs, boot sector check, crossing check, report tools |
| `syn/crossings.txt` | the crossing table: every crossing of the specification by the names of its two ends, with its bound |

## Use

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It lints the RTL, runs the model and pinout tests, the tests of the sign-off flow and the
crossing check (a stand-in nextpnr and a small routed design, about 10 s), the pinout check,
the expression-unit, parser, statistics, MDIO and flash-updater benches, the testbench smoke set
(every top-level case, in parallel), the planted bugs of `tests/mutants/draws.csv` in copies of
the tree and the link cause bench, and synthesizes the whole design beside them.
After synthesis, `make device-pack` maps the netlist onto the device's cells with nextpnr's packer
under the frozen constraints, and `scripts/pnr_summary.py --packed` fails the test if any resource
exceeds the device or the packer's report or log is incomplete. Placing and routing the whole
chip is not part of the test, because the chip has not yet routed (runs/pnr-route.md).
`make pack-check` places and routes seed 1 and packs the bitstream even when a clock misses its
target; timing sign-off is `make pnr` and `make signoff`, which fail on any miss. Each place and
route also runs `scripts/crossings.py`, which measures every routed path between two clocks and
judges it against the bound of its crossing in `syn/crossings.txt`, and reports the RXC insertion
delay against the RGMII budget. Other targets:

| Target | What it does |
|---|---|
| `make model` | both Murphi models with rumur (outside CI, about 2 to 5 minutes on 15 threads) |
| `make tb CASE=<name>` | one top-level case; `make tb-smoke` runs them all |
| `make expr-bench` | the expression unit against the model's vectors (`make expr-vectors` rewrites them) |
| `make parse-bench` | the row parser and filter against the model's vectors (`make parse-vectors` rewrites them) |
| `make lane-sweep`, `make lane-random` | the lane rate sweep, and 240 random streams against the model |
| `make synth`, `make device-pack` | full synthesis; the netlist packed into the device's cells and checked against it |
| `make pnr SEED=<n>`, `make pack` | place and route with sign-off checks, bitstream; a run that has not routed after `PNR_TIME_LIMIT` (4 h) fails |
| `make signoff` | seeds 1 to 4 side by side, each run afresh, all four summaries and crossing reports; fails unless seed 1 and one of seeds 2 to 4 pass every check of `make pnr`, then the placement picture and the bitstream |
| `make crossing-structure` | the crossings of the packed chip matched with the crossing table, without delays |
| `make ooc UNIT=<module>` | one unit out of context, a third above its clock, with the crossing check of the crossings inside it |
| `make area` | synthesis with the hierarchy kept, each budget-table unit against its budget |
| `make stats-bench`, `make mdio-bench`, `make flash-bench` | the statistics unit, MDIO master and flash updater in their own benches |
| `make link-cause-bench` | every link abort cause through the link control unit, over 40 phases of `ctrl_clk` and 7 patterns of routing delay within the crossing's bound (a few seconds) |
| `make rate-tests`, `make sdram-bench` | the rate tests at full length (outside CI, about an hour), and the SDRAM efficiency bench |
| `make coverage`, `make netlist-smoke`, `make fourstate` | release checks: line coverage, the smoke test on the synthesized netlist, the four-state run in Icarus (outside CI) |
| `make images` | field image, golden image and the boot sector's jump command from a signed-off routed seed |
| `make pinout`, `make cases` | pinout check, regenerated model cases |

The tools are those of the build machine: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1,
ecppack, Verilator 5.046, Icarus Verilog 13, rumur from Debian and Python 3 with pytest.

## Status

The synthesis and packing figures below are those of ffa6337, which has the RTL of this landing;
later commits change documents, run records, the crossing check and the planted-bug table only.
The unit areas come from `make area` at ffa6337 (runs/area-by-unit.md), the placement figures from
36bcb31 (runs/pnr-paths.md), and the routing figures from 8480fad (runs/pnr-route.md); no place
and route of the whole chip was run on the RTL of this landing. Other figures come from the runs
in `runs/` that name their trees. `.ci/run` passed on a clean clone of 7e644f8 in 9 min 23 s
with an empty HOME: 1,043 model, pinout and sign-off-flow tests, lint, the expression, parser,
statistics, MDIO and flash-updater benches, 72 of 73 smoke cases with the listed miss, all four
planted bugs caught, the link cause bench, synthesis and the device packing.

### Met

- Specification, interface and review table, with every main figure derived once in the
  specification and every review finding (DR-1 to DR-39) given its covering test or run. DR-26
  and DR-27 narrow the descriptor so that the chip fits the device. DR-28 to DR-39 come from a
  review of the control plan (statistics, PHY management, flash update, the reset of `ctrl_clk`
  alone), and each is fixed.
- Frozen pinout: `constraints/chilkoot.lpf` passes `scripts/check_pinout.py` against the Trellis
  database, and each of the 27 bad cases in `tests/cases/pinout/` fails it with its own message.
- Bit-exact model and host library: 1,027 model and pinout tests pass (7e644f8), among them
  unsigned 8-byte columns up to 2^64 - 1, which the interface now defines as the hardware
  computes them.
- `make model`: the drain and lane Murphi models pass (runs/model-drain.md, runs/model-lane.md).
  Their counterexamples and mutation traces are top-level cases.
- RTL of every unit that the requirements name except the field upgrade: the row path at full
  size, the spill and drain engine, the SDRAM controller, the Ethernet port with the register
  server, and the control unit with the statistics (80 counters of 48 bits, coherent two-word
  reads, the log's high-water mark), the clock monitors' status, an MDIO master with link polling,
  the flash updater with golden fallback and a REBOOT command, and `SOFT_RESET.ctrl`, a reset
  source of `ctrl_clk`'s own. `make lint` is clean.
- Top-level testbench: 72 of 73 smoke cases pass. Every case now ends by reading every counter
  and comparing it with the model's and the bench's counts. Besides Query 1 on all four links, the
  hot group, DR-1's overflow cases, colliding keys, corrupted pages, lost clocks, board pauses,
  foreign pages, a reset of each domain in mid-traffic and the Murphi traces, the set covers a
  field image installed, checked and committed against an SPI flash model that fails on any
  write to the golden region, the updater's refusals, a reset in the middle of programming, MDIO
  frames against a Clause 22 PHY model, the clock status, a clear in mid-scan, `SOFT_RESET.ctrl`
  in mid-traffic, and accesses as soon after a reset as the register server allows. Eight cases
  were added with the mends of this landing, and each failed on the RTL before its mend (5d66089):
  a reset of `sdram_clk`, `eth_tx_clk` or `eth_rx_clk` while a link is FLUSHING with records in
  its eviction path, followed by a scan whose records must be its own alone; one bad idle word
  outside a scan; ARP replies on the wire when `SOFT_RESET.ctrl` takes effect; and register
  requests and acknowledgements with a wrong UDP checksum. The one miss is listed below.
- Unit benches: the expression unit matches the model's vectors (3,297 rows with stalls, gaps and
  resets), the parser and filter match them on 7,738 rows and 1,271 end markers, checking every
  row in flight at each of 50 resets, the lane matches the model on 240 random streams and the
  rate sweep (runs/lane-sweep.md), and the statistics, MDIO and flash-updater benches pass. The
  link cause bench passes all 1,120 runs (4 causes, 7 patterns of routing delay within the
  crossing's bound, 40 phases of `ctrl_clk`), where the RTL before the mend failed 40.
- Sign-off checks: `make pnr` and `make signoff` fail on any missed clock, hold or crossing, and
  `make signoff` fails unless seed 1 and one of seeds 2 to 4 pass; `tests/signoff` shows each check
  failing on a bad input. The crossing tables of the specification and `syn/crossings.txt` list
  every crossing of the RTL: the packed chip matches them with no unlisted crossing and no empty
  row (`make crossing-structure` at ffa6337), and out of context every measured crossing is within
  its bound (runs/crossings-ooc.md).
- Rate tests at full length (`make rate-tests`, runs/rate-tests.md, on 89b5913 with the tests
  added): 8-byte rows reach 247.7 M rows/s on four links against 240 M, Query 1-width rows 493
  MB/s a link against 480 MB/s, evictions enter the log at 4.16 M/s against about 2.2 M/s through
  a full log and its back-pressure, and a link re-locks 38.4 to 43.8 us after its clock returns
  while the other three keep their rate. Every result matches the model. The SDRAM efficiency
  table is derived again from the controller as built and measured by `make sdram-bench`: 89 to
  97 % against the 70 % assumed.
- Planted bugs: all four rows of `tests/mutants/draws.csv` (three in the RTL, one in the
  constraints) are caught by `make test`.
- Line coverage of the RTL by the smoke set: 95.8 % of 3,776 lines at 3ff085a, against 90 %
  (runs/coverage.md). The smoke test on the synthesized netlist passed the 10 cases that were run
  at ac66c71 (runs/release-checks.md).
- The whole chip fits: 43,764 LUT4, 5,843 CCU2C, 890 TRELLIS_DPR16X4, 60,305 flip-flops, 196
  block RAMs and 96 MULT18X18D at ffa6337, which nextpnr's packer counts as 62,734 TRELLIS_COMB
  (75 %) and 60,241 TRELLIS_FF (72 %). CI packs it on every run. The static placer placed it in
  27 and 36 minutes on two seeds of a loaded machine (runs/pnr-paths.md, with a picture of the
  placement).
- The link receivers are within their budget: 5,494 LUT positions for four against 6,000 at ffa6337
  (runs/area-by-unit.md, runs/area-link.md).
- Floorplan: each link's block RAMs and multipliers are fixed in the quarter next to its pins by
  the pre-place hook (specification, Floorplan).

### Open

- The whole chip does not route, so there is no achieved frequency, hold result, worst path,
  routed crossing delay or bitstream. At 8480fad router2 ended near 37,000 overused wires and
  router1 slowed to under one arc a second with about 31,000 arcs left (runs/pnr-route.md). At
  36bcb31 router2 left 54,031 overused wires after iteration 7, against 48,236 to 50,219 at
  8480fad. The route waits for the chip to pack below about 58,500 TRELLIS_COMB, and it is at
  62,734.
- Routed crossing delays of the whole chip: every crossing whose two ends lie in different units
  is matched by name in the packed chip but not measured, because the chip does not route. Out of
  context the units and two harnesses measured every crossing inside them within its bound
  (runs/crossings-ooc.md), the longest 4.4 ns against 20 ns.
- The RXC insertion delay is not measured. nextpnr-ecp5 gives the global buffer and the primary
  clock net no delay and the pad buffer no arc, so the crossing check fails it as not measured,
  and the RGMII budget's 2.6 to 3.4 ns stays an assumption.
- The placer's estimates at 36bcb31 are 45.0 to 45.3 MHz for `core_clk` against 75 MHz, 78.1 to
  79.4 MHz for `sdram_clk`, 68.6 to 72.1 MHz for `eth_tx_clk` and 45.7 to 58.9 MHz for RXC
  against 125 MHz, and 56.3 to 62.9 MHz for `ctrl_clk` against 50 MHz (runs/pnr-paths.md).
  nextpnr names no path before routing, so the record lists the longest high fan-out nets
  instead. Configuration registers that synthesis shared across the four links are now kept per
  unit and the expression unit's enable has a copy per stage, which removed the longest of those
  nets but did not raise the estimates; the domain resets are now the longest nets, and a reset
  tree per region is the next fix.
- Units over their budget-table LUTs at ffa6337 (runs/area-by-unit.md): parsers 12,148 against
  8,800, expression units 14,328 against 7,200, lanes 22,555 against 18,000, spill and drain
  2,383 against 2,000, Ethernet 3,162 against 3,000, and control 3,891 against 2,500 with 4 block
  RAMs against 2. The expression unit's two cuts that worked out of context made the chip worse
  (runs/area-expr.md), so its budget needs a narrower descriptor and the review that goes with
  it. The spill engine lost 545 positions (runs/area-spill.md).
- Out of context, the lane reaches 99.1 to 101.2 MHz against its 100 MHz aim (seed 1 misses by
  0.09 ns, runs/ooc-lane.md) and the Ethernet port's `eth_tx_clk` misses 166.7 MHz on seed 1 at
  157.4 MHz (runs/ooc-eth.md). The other units meet their aims.
- Release checks: the four-state run (`make fourstate`) compiled for an hour and did not reach
  the end of reset, so it has no result and fails. The netlist smoke test ran 10 of its cases,
  at ac66c71, before the control units, and was not run again on this landing.
- The field upgrade (membership filter) has not started. 12 of the device's 208 block RAMs are
  free, against the 4 it needs.

### Known issues

- The descriptor is narrower than the architecture first drew it (DR-26, DR-27). The host library
  lays queries out on the stage chain and refuses those that do not fit six stages and six
  columns.
- The expression units hold their key and slot lanes in 56 block RAMs that the budget table does
  not give them, and the control unit takes 4 against 2, so the chip uses 196 against the
  budget's 142. The lane's hash (about 510 LUT positions) sits in the expression unit, although
  the budget table books it to the lane.
- The parsers are already over their budget, so the field upgrade's tenth of their LUTs fits the
  device but not the budget table.
- Resident capacity under the seeded hash falls short of the required 1,024 groups per lane: full
  rate holds to about 560 groups (specification, Capacity), and direct mode holds 1,024 dense keys.
- The DR-1 order pair +(2^71 - 1), +1, -2 cannot be made from rows, because every prime factor of
  2^71 - 1 is wider than the 18-bit factor port. The model test feeds the values to the lane
  directly.
- Known miss `murphi_drain_mutation_free_at_send`: the trace needs a full log, which no smoke run
  can fill. It passes in the rate harness from a log preloaded to 3 records short of full
  (runs/rate-tests.md), and stays a miss in the smoke set.
- The drain of the rate case `evict_q1` averages 1.397 M records/s against about 1.4 M, because
  the bench's host polls the link status every 5 us over the same transmitter. While a drain frame
  waits, the spill engine ends a write run after one record, so with reads always waiting writes
  fall to 0.32 M records/s; the Ethernet pace keeps this from binding in the chip. The rate cases'
  preloaded records exist only as pointers, so a resend under a full log is not exercised.
- The lane Murphi model allows three updates a scan, because four did not finish within five
  minutes, so forwarding among three older updates to one entry is covered only by the random
  lane streams.
- The block RAM and multiplier behaviour that the RTL relies on is taken from the cell
  documentation. The netlist smoke test simulates these cells with models written from the same
  reading, so it checks the mapping onto the cells but not that reading. No vendor model is
  installed.
- The statistics unit's abort counters are 4 bits wide on an argued bound (at least 12 cycles
  per START and abort), not a proof. A clear takes up to 2 us to reach every counter, an event in
  the cycle its domain's reset asserts may or may not be counted, a clock that returns within 68
  cycles of being lost is not counted, and the width of counter 69 assumes at least 4 `sdram_clk`
  cycles per acknowledgement. The top-level checks see no counter pass 2^32 and check counter 69
  only as a lower bound.
- The accesses after a reset land at the first cycle only for `eth_rx_clk`. For `core_clk` and
  `sdram_clk` the first one carried out lands 9 and 6 `ctrl_clk` cycles after the release, the
  register server's pace. A board cannot start a page in a link's first cycle (it waits for
  training and START), both sides of the transmit FIFOs reset together so nothing waits in them
  for `eth_tx_clk`, and the first frame after a `ctrl_clk` reset may be dropped, as the interface
  allows. The unit benches of the expression unit and the lane offer a row in the first cycle.
- The configuration fallback is the device's dual boot as public descriptions and Project
  Trellis's multi-boot tool give it; the Lattice configuration guide itself was not read, so the
  mechanism, the minimum PROGRAMN low time and several flash behaviours are marked assumed in the
  specification. The fallback and the reboot happen in the device's configuration logic and are
  not tested on hardware; no simulation covers them. `FLASH_STATUS.bootable` reads 0 after any
  `ctrl_clk` reset, START is not refused while a REBOOT is pending, and `USRMCLKTS` is tied to a
  constant.
- A `ctrl_clk` reset in the middle of an MDIO write frame lets the PHY finish it with ones, which
  can write 0xFFFF to another register; the documents tell the host to reset the PHY then. The
  full 10.5 ms PHY reset pulse and the 21 ms poll period are shortened in every simulation, and the
  long case `mdio_poll` is outside the smoke set.
- The specification's re-lock budget table for the link does not match the RTL (29 cycles a tap,
  64 idle words, 64-cycle monitor windows); the measured re-lock stays under 100 us. Some link
  receiver and spill registers no longer have a reset; that none reaches a control output before
  it is loaded was checked by reading, and for the aligner in Icarus.
- The Ethernet port's out-of-context figures move by up to 17 MHz with netlist changes that leave
  the logic the same (runs/ooc-eth.md), so its passing seeds are not a margin.
- The lane sweep's eviction rates include the start of each scan, so they sit above the
  specification's steady-state figures (3.0 % against about 0.5 % at 600 groups).
- The parser bench sweeps field placements exhaustively only up to 64-byte rows and at the ends
  of wider rows, and does not check when a descriptor change takes effect. It runs in Verilator
  only. Its new reset checks caught no planted fault that the old bench missed.
- The lane's take select is 432 instantiated LUT4 cells, and the expression unit's enable copies
  are 32 more. The RTL benches simulate behavioural code in their place. The netlist smoke test
  ran the lane's cells at ac66c71, before the copies were added.
- Line coverage is a weak bar: one `power_up_ready` run alone covers 92.9 %. Branch and toggle
  coverage were not measured, and the header-format and page-sequence aborts have no test.
- `make model` needs four or more threads to stay under five minutes per model.
- `idle_bit_error` corrupts only `IDLE_HIGH` words, and exactly four bad pairs, the threshold, is
  not tested. No case aims a `ctrl_clk` reset at a drain frame's header; the host would reject a
  bad one, but no case forces it. The link cause bench models the framer and cannot show
  metastability.
- The crossing check takes its figures from nextpnr's timing model, which gives the global clock
  network no delay, so no figure says anything about clock insertion or skew between two
  domains. The registers that take a quasi-static bus have no name of their own in the netlist,
  so those rows match on source and clocks alone, and where nextpnr's report lists an endpoint
  twice the check accepts agreement with either figure. The reset bridges of the Ethernet port
  were not measured out of context, because the harness brings their resets in as ports.
- The eviction FIFOs, the drain frame FIFO and the Ethernet port's request and reply FIFOs
  instantiate DP16KD in 36-bit mode and take the lower half of the read word from DOA, as Yosys's
  own mapping does. nextpnr's lowering of the
  PDPW16KD primitive sends the lower half of the read word to DOB instead. Which is right is not
  settled here, and no hardware is at hand to tell.
- `make test` packs the chip into the device's cells but does not place, route or make the
  bitstream (`make pack-check`), because the chip does not route.
- The flow's `--threads 2` and router2's alternate weights were chosen on overuse alone; no run
  has yet routed with them to the end.
