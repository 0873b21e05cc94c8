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
| `syn/` | synthesis and place-and-route flow (`syn/flow.mk`), edge-clock hooks for nextpnr |
| `sw/chilkoot/` | bit-exact model and host library (Python, standard library only) |
| `sw/tests/` | model tests |
| `model/murphi/` | Murphi models of the drain protocol and the lane pipeline |
| `tests/tb/` | self-checking top-level testbench (Verilator) |
| `tests/lane/` | lane-level rate sweep |
| `tests/cases/` | generated test inputs with expected results (`make cases` regenerates the model's) |
| `tests/mutants/draws.csv` | planted-bug table, drawn by `scripts/plant_bugs.py` |
| `scripts/` | pinout check, planted bugs, report tools |

## Use

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It lints the RTL, runs the model and pinout tests, the pinout check, the testbench smoke set (every
top-level case, in parallel), the planted bugs of `tests/mutants/draws.csv` in copies of the tree,
and synthesizes the whole design. Other targets:

| Target | What it does |
|---|---|
| `make model` | both Murphi models with rumur (outside CI, about 5 minutes on 15 threads) |
| `make tb CASE=<name>` | one top-level case; `make tb-smoke` runs them all |
| `make lane-sweep` | the lane rate sweep |
| `make synth`, `make pnr SEED=<n>`, `make pack` | full synthesis, place and route, bitstream |
| `make ooc UNIT=<module>` | one unit out of context, a third above its clock |
| `make pinout`, `make cases` | pinout check, regenerated model cases |

The tools are those of the build machine: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1,
ecppack, Verilator 5.046, Icarus Verilog 13, rumur from Debian and Python 3 with pytest.

## Status

Figures below come from commit 3de0a45 (runs/synth-after-area.md) unless a run record in `runs/` names another.
`.ci/run` also passed on a clean clone of 1b784bf, the last change to the RTL, in 14 min 9 s with
the same test counts (synthesis: 69,187 LUT4, 60,872 TRELLIS_FF).

### Met

- Specification, interface and review table, with every main figure derived once in the
  specification and every review finding (DR-1 to DR-25) given its covering test or run.
- Frozen pinout: `constraints/chilkoot.lpf` passes `scripts/check_pinout.py` against the Trellis
  database, and each of the 27 bad cases in `tests/cases/pinout/` fails it with its own message.
- Bit-exact model and host library: 269 model tests and 33 pinout tests pass.
- `make model`: the drain and lane Murphi models pass (runs/model-drain.md, runs/model-lane.md).
  Their counterexamples and mutation traces are top-level cases.
- RTL of every unit of the row path at full size, the spill and drain engine, the SDRAM
  controller, the Ethernet port with the register server and the control unit, under one top level
  with PLL A and B and the real I/O cells. `make lint` is clean.
- Top-level testbench: 49 of 50 smoke cases pass, among them Query 1 end to end on all four links,
  the hot group, DR-1's overflow cases and order pair, DR-5's structured keys with no eviction,
  colliding keys, DR-11's factor, a corrupted page, a clock lost after the page pointers wrapped
  (ready fell 212 ns after the clock stopped, re-lock within 54.9 us), START with one link down,
  board pauses with late acknowledgements, a lost start word, pages of a foreign scan, a reset of
  each domain in mid-traffic, and the Murphi traces. The one miss is listed below.
- Planted bugs: all four rows of `tests/mutants/draws.csv` (three in the RTL, one in the
  constraints) are caught by `make test`.
- Lane rate sweep at 400, 600, 800 and 1,000 groups, 1,024 dense keys and the hot group on both
  sides of the overflow bound, with every record equal to the model's (runs/lane-sweep.md).

### Open

- The design does not fit the LFE5U-85F. The first full place and route packed and then failed
  to legalize at 105 % of LUT positions and 110 % of flip-flops (runs/pnr-first.md). Moving the
  expression unit's carried values into distributed RAM cut its flip-flops from 10,851 to 2,985,
  but LUT positions remain over the device (runs/area-parse-expr.md, runs/synth-after-area.md:
  81,399 LUT positions before 1,368 distributed RAMs, against 83,640). The cause is the
  descriptor's generality: any of 18 readers may take any column, any stage any earlier product
  and any slot any product, and the parser extracts 14 fields at any byte offset. Fitting needs a
  narrower descriptor, which is an architecture change and gets its own review.
- With no legal placement there is no achieved frequency, hold result, routed crossing delay,
  placement picture or bitstream, and CI synthesizes but does not pack.
- Out of context, the lane reaches 74.7 to 77.1 MHz against the 100 MHz aim (runs/lane-sweep.md),
  so 75 MHz in the full chip is at risk. link_clk reaches 158.3 MHz on one of four seeds and the
  Ethernet clocks 142 to 158 MHz against the 167 MHz aim (runs/ooc-link.md, runs/ooc-eth.md).
- Statistics counters, the flash updater and an MDIO master are not built. The flash pins are held
  inactive, `program_n` is released and MDC is held low.
- Release checks not yet run: line coverage, the smoke test on the synthesized netlist, the
  four-state Icarus run of the whole chip, four place-and-route seeds.
- The field upgrade (membership filter) has not started.

### Known issues

- Resident capacity under the seeded hash falls short of the required 1,024 groups per lane: full
  rate holds to about 560 groups (specification, Capacity), and direct mode holds 1,024 dense keys.
- The DR-1 order pair +(2^71 - 1), +1, -2 cannot be made from rows, because every prime factor of
  2^71 - 1 is wider than the 18-bit factor port. The model test feeds the values to the lane
  directly, and the generated cases reach 2^71 - 1 with two rows (2^70 and 2^70 - 1).
- Known miss `murphi_drain_mutation_free_at_send`: the trace needs a full log, and the log of
  838,860 records cannot be filled in a top-level run. It still runs in the smoke set.
- `reset_ctrl` drops PLL A's lock, which resets `core_clk` and `sdram_clk` too, because `ctrl_clk`
  has no reset source of its own. A reset of `ctrl_clk` alone is not tested.
- The testbench's access "in the first cycle after a reset" is sent in the frame that carries the
  reset, so it lands a few cycles after the release, not in the first one.
- The lane sweep's eviction rates include the start of each scan, so they sit above the
  specification's steady-state figures (3.0 % against about 0.5 % at 600 groups).
- An unsigned 8-byte column of 2^63 or more is computed exactly by the hardware, while the model
  refuses it, so that range is untested.
- `make model` needs four or more threads to stay under five minutes per model.
- No floorplan regions are drawn yet.
