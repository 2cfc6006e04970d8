# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with 36,270 placed cells and ten SRAM macros.

![Routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, registers, behaviour),
[doc/datapath.rst](doc/datapath.rst) (the exact arithmetic) and
[doc/protocol_models.rst](doc/protocol_models.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1.1 is commit `4f21793`** (tag `release-1.1.1`). From a clean
checkout of that commit with an empty build folder, one `make signoff`
rebuilt synthesis, the layout with its fill and the views, ran the sign-off
command twice, then the own checks and the mutant proofs
([runs/release-1.1.1.rst](runs/release-1.1.1.rst)). It took 58 minutes. The
release run (`signoff/psm.toml --release`) ended `SIGNOFF PASS`, so the
block is signed off at release bars. The working run (`signoff/psm-fill.toml`,
every check and the kit's density rules) ended `SIGNOFF OPEN` with one open
item, TM2.c, the chip's TopMetal2 density rule (below). Every own check
passed, and `make signoff` ended with status 0.

Release 1.1.1 keeps the RTL, the outline, the layout and the fill of release
1.1, whose routed DEF it rebuilds byte for byte:

- The block is judged at block bars by `signoff/psm.toml`. The kit's density
  rules run on the same filled GDS in `signoff/psm-fill.toml`, where every
  rule passes but TM2.c, a minimum global TopMetal2 density that only the
  chip can meet, since the specification gives TopMetal2 to the chip's
  straps (design review row 18). TM2.c stands open in `signoff/pending`
  under `psm-fill`, and `make check-top-metal2` holds the block to no
  TopMetal2. The block's TopMetal1 reaches 27.8% against 25%
  (`make top-metal1-budget`, doc/integration.rst).
- The three surviving mutants (2, 15 and 90) are proved equivalent to the
  RTL at the block ports from reset by the equivalence checker, so each
  marks redundant logic; the RTL is unchanged
  ([runs/verification.rst](runs/verification.rst)).
- [runs/power.rst](runs/power.rst) breaks the 83.22 mW down by unit, kind,
  register group and clock domain, prices the fixes for the next release's
  power recovery (about 13.9 mW), and traces the IR drop rise of release 1.1
  to a rail stub that its placement filled with stage 9's clock buffers.

Release 1.1 is commit `2fb6d9a` (tag `release-1.1`,
[runs/release-1.1.rst](runs/release-1.1.rst)); its `--release` run failed on
TM2.c alone. Release 1.0 is commit `114b589` (tag `release-1.0`,
[runs/release-1.0.rst](runs/release-1.0.rst)). A clean checkout of release
1.1, rebuilt through the layout on this machine, gave the routed DEF and
the GDS of release 1.1.1 byte for byte. Release 1.0, rebuilt the same way,
gave its recorded cell count, power and IR drop (run `r10-ir`,
runs/power.rst), and an earlier rebuild gave its DEF byte for byte. The RTL was frozen at
`d90a905` with `FFT_WIDTH` = 13 and changed once since, at `7a58630`, to make
`REF` signed (review row 16). The records are
[runs/layout.rst](runs/layout.rst), [runs/views.rst](runs/views.rst),
[runs/ir_feed.rst](runs/ir_feed.rst),
[runs/verification.rst](runs/verification.rst), the earlier
`runs/signoff-*.rst`, and [runs/runs.csv](runs/runs.csv) with every run.

Open points, each written up in its record:

- TM2.c, as above: the chip's TopMetal2 straps and fill must bring the layer
  to 25% over the block (the assumed chip grid gives 29.7%).
- The sign-off command still lists three mutants as survivors (ingest
  `read_first` stuck at 1, the clear's write enable in its wait state,
  readout `active` never falling). Each is proved equivalent at the ports
  (`make mutant-proofs`), the proof of the second with a model of the
  banks' word 0 whose match to the macro was read, not proved.
- Power is 83.22 mW against the plan's 60 mW; runs/power.rst sets about
  69 mW as the next release's target.
- The throughput figure is exact but shows no margin: with the regular strobe
  a frame enters every 512 cycles, so it reads 512 while no frame is lost.
- The block is 36,270 placed cells against the planned 32,000 (the FFT is
  25% over its estimate; doc/plan.rst).
- The router's noise cures on reset nets and SRAM inputs were kept, though
  no sign-off check asks for them (238 cells fewer in the one trial without
  them, runs/layout.rst).
- The chip feed grid for the IR figure is assumed, not the chip's.
- TopMetal1 is 2.8 points above its 25% minimum; no fill goes over the
  macros (doc/integration.rst).
- Sign-off hold is 8 to 10 ps above the 0.05 ns kept by the ECO stage, so a
  later layout change may need that stage again.

## Targets and results

All figures come from the release 1.1.1 run (`make signoff` on commit
`4f21793`, sign-off folders `build/signoff/psm-fill` and
`build/signoff/psm-release`), where a row names an own check it ran in the
same call.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 102.4 MHz at slow (1.08 V, 125 C) with 5% OCV, 3% setup uncertainty | setup slack +1.162 ns (func), +8.90 ns (shift) | slack |
| hold at every corner, 50 ps uncertainty | +0.058 ns (func, fast), +0.060 ns (shift, fast) | slack |
| `ring_clk` 25 MHz asynchronous; modes `func` and `shift` | both timed; 274 crossing bits with listed schemes | slack, crossings |
| port budgets: samples 3.9 ns, trigger 4.4 ns, ring 20 ns, readout 6.35 ns | SDC checked against the limits | sdc, clocks |
| full scan and clock gating | 9 chains (8 on `clk`, 1 on `ring_clk`) shift their full length; 20 clock gates | own check-scan |
| about 32,000 placed cells, limit 64,000 | 36,270 placed (31,766 synthesized) | placement, size; own census |
| outline fixed at RTL freeze, die 2,785.92 x 1,867.32 um within 0.5% | die 2,785.92 x 1,867.32 um, core 2,765.76 x 1,844.64 um, 51.6% | placement, goals; own check-targets |
| pin sides: samples west, readout and trigger east, ring, clocks, reset, scan south | held | own check-targets |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | routing; own check-targets, check-views, check-top-metal2 |
| static IR drop 3% per rail (block share 1%) | 0.126% (1.51 mV) fed over the pins; 0.127% (1.52 mV) fed at the chip's TopMetal2 crossings | ir; own ir-feed |
| one spectrum per 512 cycles | 512.0000 cycles (40,960 cycles over 80 spectra, frames fed checked) | goals (bench) |
| estimated signal-net capacitance within 5% of extraction | +0.11% (264.08 against 263.79 pF) | own check-flow-results |
| global-route slack of the 200 worst endpoints within 3% of the period | largest gap 0.095 ns of 0.293 ns | own check-flow-results |
| each stage meets its own setup margin | placement 1.13 of 0.78 ns, tree 1.01 of 0.49, global route 1.15 of 0.29, ECO 1.15 of 0, extracted 1.17 of 0 | own check-flow-results |
| clock skew and insertion delay (plan: `clk` slow skew 400 ps, insertion at most 3 ns) | skew 225 ps, insertion 1.422 to 1.647 ns routed at slow | own check-clock-targets |
| post-route ECO stage hold margin 0.06 ns, 0.05 ns kept at sign-off | sign-off hold +0.058 and +0.060 ns; stage within 8.5 ps of sign-off on the 200 worst | own eco-hold-gap |
| timing models and abstract match the layout | every port within 10 ps (largest 3.9 ps, slow); abstract equals the DEF | own check-views |
| committed views equal a fresh build | 6 of 6 | rebuilt |
| DRC and LVS, no waiver | release run: no marker, LVS clean; with the density rules (psm-fill): TM2.c only (pending) | drc, lvs |
| coverage 90% of lines and branches | 100%, 99.6% | coverage |
| mutants 85% of 30 and 70% of 20 | 28 of 30, 19 of 20; survivors 2, 15, 90 proved equivalent at the ports | mutants; own mutant-proofs |
| power (workload, typical) | 83.22 mW | power |

## Building and testing

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: both sign-off configurations validated, the function checks of the sign-off command (lock, design, bench, mutants, coverage), the mutant proofs with their bad input, synthesis, the flow through legalized placement with its own checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the flow on to the filled GDS with the flow results, the TopMetal2 check, the views, their check and the cell census |
| `make synth` | technology set-up and synthesis into `build/psm/synth/` |
| `make layout` | floorplan to routed block, post-route ECO, filler cells, GDS and metal and active fill, one database a stage under `build/psm/<stage>/` |
| `make views` | hand-off views in `build/psm/views/`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC; `make views-commit` copies the text views to `views/` |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command as a working run with the density rules (`signoff/psm-fill.toml`) and as a release run (`signoff/psm.toml --release`), the own checks, the mutant proofs, the ECO hold gap, the worst paths, the census, the IR drop at the chip feed, the TopMetal2 check and the TopMetal1 budget; it fails unless the release run passes and the working run leaves only TM2.c open (`SIGNOFF_RECORD=--record` renews the `psm-fill` rows of `runs/signoff.csv`) |
| `make checks` | the own checks: four-state simulation, scan shift through every chain, flow correlation results, clock targets, views against the layout |
| `make census` | placed cells by kind and synthesized cells by unit |
| `make mutant-proofs` | proofs from reset that the surviving mutants 2, 15 and 90 change nothing at the ports (`make mutant-proofs-bad` must find a difference) |
| `make top-metal1-budget` | the block's TopMetal1 density and what limits it |
| `make model` | the Murphi models of the update loop and the handshake (outside CI) |

A stage runs again only when the content of its inputs changes. `build/`
may be a link to a cache folder; every result rebuilds from the committed
files.

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and KLayout
for pictures, the GDS merge and the fill, Verilator, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. Everything that names one of the four design tools
is kept in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `psm` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and case generator, and the Murphi models |
| `tests/` | unit testbenches and the test inputs (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) with shared parts by clock and interface |
| `flow/` | technology set-up, layout stages, floorplan and hand-off scripts |
| `checks/` | the own sign-off checks and the CI script |
| `views/` | the committed hand-off views (abstract LEF, Liberty, SDC), generated by `make views-commit` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, interface, review, integration notes and pictures |
| `tools/` | tool include, synthesis script and tool notes |
