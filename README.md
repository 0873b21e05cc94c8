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
| `rtl/` | SystemVerilog of the engine |
| `constraints/chilkoot.lpf` | frozen pinout |
| `sw/chilkoot/` | bit-exact model and host library (Python, standard library only) |
| `sw/tests/` | model tests |
| `model/murphi/` | Murphi models of the drain protocol and the lane pipeline |
| `tests/cases/` | generated test inputs with expected results (`make cases` regenerates them) |
| `scripts/` | pinout check and report tools |

## Use

The test command, which CI runs through `.ci/run`, is:

```
make test
```

Other targets: `make model` runs both Murphi models with rumur (outside CI), `make pinout` checks
the constraints against the Trellis database, and `make cases` regenerates the test inputs.

The tools are those of the build machine: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1,
ecppack, Verilator 5.046, Icarus Verilog 13, rumur from Debian and Python 3 with pytest.

## Status

Figures below come from commit fbbc08b.

### Met

- Specification, interface and review table, with every main figure derived once in the
  specification.
- Frozen pinout: `constraints/chilkoot.lpf` passes `scripts/check_pinout.py` against the Trellis
  database, and each of the 25 bad cases in `tests/cases/pinout/` fails it with its own message.
- Bit-exact model and host library with 269 model tests and 31 pinout tests, all passing under
  `make test`.
- `make model`: the drain and lane Murphi models both pass (runs/model-drain.md,
  runs/model-lane.md).

### Open

- The RTL of every unit, the top level, the top-level testbench and the lane rate sweep are being
  built and are not part of this commit's tests.
- Place and route: not yet run on the whole design. The I/O ring alone routes only with a fix of
  the edge-clock assignment that stock nextpnr-ecp5 0.11.1 gets wrong (runs/pinout-io-ring.md).
- Statistics counters and the flash updater are not built.

### Known issues

- Resident capacity under the seeded hash falls short of the required 1,024 groups per lane: full
  rate holds to about 560 groups (specification, Capacity), and direct mode holds 1,024 dense keys.
- The DR-1 order pair +(2^71 - 1), +1, -2 cannot be made from rows, because every prime factor of
  2^71 - 1 is wider than the 18-bit factor port. The model test feeds the values to the lane
  directly, and the generated cases reach 2^71 - 1 with two rows (2^70 and 2^70 - 1).
- `make model` needs four or more threads to stay under five minutes per model.
