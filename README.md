# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz or 122.88 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with about 36,700 placed cells (spare cells and their ties
included) and ten SRAM macros. It comes as two products from one netlist: the
block of release 2.0, whose one layout serves the specification's core clock
of 102.4 MHz and 122.88 MHz for a 61.44 Msps front end, and a derivative at
122.88 MHz in the smaller slot of the 61.44 Msps chip.

| Release 2.0 block (2,785.92 x 1,867.32 um) | Derivative (2,299.68 x 1,837.08 um) |
|---|---|
| ![Routed block](doc/layout.png) | ![Routed derivative](doc/layout-compact.png) |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, registers, behaviour),
[doc/datapath.rst](doc/datapath.rst) (the exact arithmetic) and
[doc/protocol_models.rst](doc/protocol_models.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

**Release 2.1 is commit `183e11c`.** It holds two products, built from the same
RTL and the same synthesized netlist by one flow:

- the release 2.0 block (die 2,785.92 x 1,867.32 um), laid out again and signed
  off at 102.4 MHz (`signoff/psm.toml`) and 122.88 MHz (`signoff/psm-122mhz.toml`),
  with `signoff/psm-fill.toml` for the kit's density rules;
- the derivative for the 61.44 Msps chip's slot (`PRODUCT=compact`, die
  2,299.68 x 1,837.08 um, 122.88 MHz only), signed off by
  `signoff/psm-compact.toml`, with `signoff/psm-compact-fill.toml` for density.

From a clean checkout of that commit with an empty build folder, one
`make signoff` rebuilt synthesis, both layouts with their fill and views, ran
the sign-off command five times (three side by side), then every own check,
bench, proof and bad input on each layout
([runs/release-2.1.rst](runs/release-2.1.rst)). It took 92 min 16 s and ended
with status 0:

| Configuration | Verdict |
|---|---|
| release 2.0 block, 102.4 MHz, `signoff/psm.toml --release` | `SIGNOFF PASS`, 31 passed |
| release 2.0 block, 122.88 MHz, `signoff/psm-122mhz.toml --release` | `SIGNOFF PASS`, 31 passed |
| release 2.0 block, density rules, `signoff/psm-fill.toml` | `SIGNOFF OPEN`, 30 passed, TM2.c only |
| derivative, 122.88 MHz, `signoff/psm-compact.toml --release` | `SIGNOFF PASS`, 31 passed |
| derivative, density rules, `signoff/psm-compact-fill.toml` | `SIGNOFF OPEN`, 30 passed, TM2.c only |

The `runs/signoff.csv` rows of all five configurations were recorded on the
same layouts before that call (commit `59ff978`). Release 2.1 changes release
2.0 as follows:

- The derivative: the core is the largest on the grid inside the slot, the
  west bank column moves to the west edge and the south pins into the widened
  west bank gap, and the FFT macros' pinless edges take a 10 um halo, so that
  the bank rows keep a strip of rows at their pins (doc/plan.rst, Derivative
  for the 61.44 Msps chip; review rows 44 to 50).
- The placement and repair stages time the tree's schedule on ideal clocks, the
  bank read registers are placed at their `A_DOUT` pins, and the placement
  stage's worst slack at 122.88 MHz went from -0.33 to +0.55 ns
  ([runs/layout-2.1.rst](runs/layout-2.1.rst)).
- Each advanced `A_CLK` has a clock buffer of its own, the tree stage repairs
  leaf slew and stops on any clock pin over its aim of 0.12 ns (release 2.0:
  0.21 ns at banks 4 and 5).
- Scan is stitched after the port flops are placed, and no chain ends on a
  late-clocked flop (longest port-flop link 635 um in release 2.0, 560 and
  319 um now).
- The same-word SRAM runs ([runs/collision.rst](runs/collision.rst)) show the
  outputs unchanged with a macro model that reads X when a read meets a write
  of its word, and the merge without its forward fails every case.
- The IR drop's rise between releases 1.3 and 2.0 is traced to where FFT
  stages 8 and 9 and their clock buffers were placed, with the grid unchanged
  ([runs/ir-trace.rst](runs/ir-trace.rst)).
- The post-route stage extracts the routed DEF as sign-off does and routes
  again any net whose extracted network is open (one spare tie net failed
  sign-off's parasitics check on the first release run).
- TopMetal1 fill also lies over the macros (the derivative had 24.3%, under
  the kit's 25%).
- The release 2.0 block's west sample pins moved 7.56 um south with the FFT
  macros (doc/integration.rst); its other pins and straps are where release 2.0
  put them.

Release 2.0 is commit `368320a` ([runs/release-2.0.rst](runs/release-2.0.rst)),
release 1.3 is `797ed47` ([runs/release-1.3.rst](runs/release-1.3.rst)), with
the metal-only trigger ECO, release 1.2 is `97873b4`, release 1.1.1 `4f21793`,
release 1.1 `2fb6d9a` and release 1.0 `114b589`, each with its record in
`runs/`. Their commits are unchanged and each builds on its own; none was
rebuilt in this release's session. The RTL is that of release 2.0.

Open points, each written up in its record:

- The placement stage misses its setup margin at 122.88 MHz on both products
  (+0.55 and +0.54 ns against 0.651 ns): the bank reads, timed at the
  schedule's earliest read-register clock (`A_CLK` + 0.80 ns), keep only what
  the macro's clock-to-output leaves, and the tree's trims aim them at
  0.457 ns. `make check-flow-results` reports it as a listed miss and fails if
  it is met (runs/layout-2.1.rst).
- The clock trunk above the leaves reaches 0.26 to 0.27 ns of slew at a buffer
  input on the tree stage's estimates; the stage stops only on clock pins.
- The read clocks now lead the write clocks by up to 0.27 ns; the same-word
  runs cover any such access, but the model ignores the offset itself.
- The overlap buffer's `A_CLK` window at the fast corner was widened to 50 ps
  after the mean (doc/plan.rst, Speed grade of 122.88 MHz); at that corner the
  advance serves nothing.
- TM2.c on both products: the chip's TopMetal2 straps and fill must bring the
  layer to 25% over the block.
- The sign-off power figures understate the SRAM accesses; the corrected
  figures rest on `flow/sram_power.py` and the macro's Liberty.
- The sweeper's forward is barely exercised by the same-word runs (10 of
  136,730 collisions); disabling its match alone still passes `workload`.
- The sign-off command passes its mutant bars with 27 of 30 and 17 of 20;
  the held trigger's six tests run as a second bench; the throughput figure is
  exact (512) and shows no margin.
- The chip feed grid for the IR figures is assumed, not the chip's.

## Targets and results

Figures come from the release 2.1 run (`make signoff` on commit `183e11c`),
from the sign-off folders `psm-release`, `psm-122mhz-release` and
`psm-compact-release` and from the own checks of the same call.

| Target (specification) | Release 2.0 block | Derivative | Source |
|---|---|---|---|
| die | 2,785.92 x 1,867.32 um (fixed at RTL freeze) | 2,299.68 x 1,837.08 um, 4,224,696 um2, inside the slot of 2,300 x 1,840 um | placement, goals; own check-targets, check-slot-bad |
| `clk` 102.4 MHz, slow corner, 5% OCV | setup +2.017 ns (func), +8.82 ns (shift) | not sold | slack |
| `clk` 122.88 MHz, slow corner, 5% OCV | setup +0.437 ns (func), +7.19 ns (shift) | setup +0.495 ns (func), +7.33 ns (shift) | slack |
| hold at every corner, 0.05 ns kept at sign-off | +0.077 ns (func), +0.081 ns (shift) | +0.077 ns (func), +0.083 ns (shift) | slack |
| port budgets in ns, both modes, ring and shift clocks at 25 MHz | held | held | sdc, clocks |
| placed cells at most 38,000, spares included | 36,677 | 36,412 | placement, goals |
| power at 122.88 MHz at most 84 mW (102.4 MHz: 70 mW) | 65.10 mW (54.36 mW at 102.4 MHz) | 65.07 mW | power, goals; own check-power |
| static IR drop at most 3% per rail, pins feed | 0.125% at 122.88 MHz (0.105% at 102.4 MHz) | 0.090% | ir |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | held | routing; own check-top-metal2 |
| DRC and LVS, no waiver | clean; density rules: TM2.c only | clean; density rules: TM2.c only | drc, lvs |
| committed views equal a fresh build | held (`views/`) | held (`views/psm-compact/`) | rebuilt; own check-views |

## Building and testing

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: the five sign-off configurations validated and the derivative's locked, the function checks of the sign-off command at 102.4 MHz (lock, design, bench, mutants, coverage) and at 122.88 MHz (lock, design, bench), the tests of the held trigger, the unit benches and their mutants, the mutant proofs with their bad inputs, synthesis, the flow through legalized placement for both products with their own checks (the derivative's slot check on a die 10 um too tall must fail), equivalence of both placed netlists with the RTL and a bad netlist, the early sign-off of all five configurations, and the release 2.0 block on to the filled GDS with the flow results, the TopMetal2 check, the spare check, the views, their check and the cell census |
| `make synth` | technology set-up and synthesis into `build/psm/synth/`, at the grade of `LAYOUT_GRADE` in `flow/config.mk` (122.88 MHz) |
| `make layout` | floorplan to routed block, post-route repair, filler cells, GDS and metal and active fill, one database a stage under `build/psm/<stage>/`; `PRODUCT=compact` builds the derivative under `build/psm-compact/` with the floorplan inputs of `flow/compact.mk` |
| `make views` | hand-off views in `build/psm/views/`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, the SDC of each grade; `make views-commit` copies the text views to `views/` (`views/psm-compact/` with `PRODUCT=compact`) |
| `make signoff` | everything from a clean checkout to GDS and views of both products, the sign-off command as working runs with the density rules (`signoff/psm-fill.toml`, `signoff/psm-compact-fill.toml`) and as release runs (`signoff/psm.toml`, `signoff/psm-122mhz.toml`, `signoff/psm-compact.toml`, `--release`), three side by side, then on each layout the own checks with their bad inputs, the post-route hold gap, the worst paths, the integration figures, the census, the IR drop at the chip feed, the TopMetal2 check, the TopMetal1 budget, the corrected power, the rail stubs and the spare check, and the mutant proofs, unit benches, tests of the held trigger and same-word SRAM runs once (`SIGNOFF_RECORD=--record` first renews the rows of all five in `runs/signoff.csv`) |
| `make checks` | the own checks: four-state simulation, scan shift through every chain, flow correlation results and stage margins, clock targets with the scheduled skew, views against the layout |
| `make census` | placed cells by kind and synthesized cells by unit |
| `make trigger-tests` | the six tests of the held trigger at 9.765625 and 8.138021 ns and the trigger unit bench (`trigger-tests-bad` must fail all of them on release 1.2's pulse) |
| `make collision-tests` | every bench case at both periods on a model of the two-port SRAMs that reads X when a read meets a write of its word, with outputs compared to the kit's model (`collision-tests-bad` must fail on the merge without its forward) |
| `make check-spares` | spares by kind and group, the largest register-to-group distance against the plan, and the registers with too little slack at 122.88 MHz for a one-gate fix from their nearest group (`check-spares-bad` drops a group near the east edge and must fail); `doc/spares.png` |
| `make mutant-proofs` | proofs from reset that the surviving mutants 3 and 16 change nothing at the ports, with the FFT boxed (`make mutant-proofs-bad` must find a difference at the readout scope and at the block ports) |
| `make fft-unit`, `make unit-benches`, `make unit-mutants` | unit benches of the register-file FFT stage, the masks, the sweeper, the ring and the readout, and the check that each kills its mutant |
| `make check-power` | the sign-off power with the SRAM clock edges priced as the netlist wires the selects, held to 70 mW (`POWER_LIMIT_MW=84` with the 122.88 MHz run) |
| `make ir-feed`, `make ir-feed-122mhz` | power and IR drop with the supply held at the chip's TopMetal2 crossings, at each grade |
| `make check-rail-stubs` | no Metal1 rail fed from one end over half a strap pitch |
| `make top-metal1-budget` | the block's TopMetal1 density and what limits it |
| `make model` | the Murphi models of the update loop and the handshake (outside CI) |

A stage runs again only when the content of its inputs changes. `build/`
may be a link to a cache folder; every result rebuilds from the committed
files.

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and KLayout
for pictures, the GDS merge, the fill and the post-route stage's extraction of the routed DEF (sign-off's extractor, which the router's own does not match on split networks), Verilator, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. Everything that names one of the four design tools
is kept in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `psm` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and case generator, and the Murphi models |
| `tests/` | unit testbenches and the test inputs (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) and grade, with shared parts by clock and interface |
| `flow/` | technology set-up, layout stages, floorplan and hand-off scripts |
| `checks/` | the own sign-off checks and the CI script |
| `views/` | the committed hand-off views (abstract LEF, Liberty, SDC), generated by `make views-commit` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, interface, review, integration notes and pictures |
| `tools/` | tool include, synthesis script and tool notes |
