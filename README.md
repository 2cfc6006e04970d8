# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with 40,426 placed cells and ten SRAM macros.

![Routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, registers, behaviour),
[doc/datapath.rst](doc/datapath.rst) (the exact arithmetic) and
[doc/protocol_models.rst](doc/protocol_models.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0 is commit `114b589`.** From a clean checkout of that commit
with an empty build folder, one `make signoff` rebuilt synthesis, the layout
and the views, and gave `SIGNOFF PASS` from the sign-off command both as a
working run and with `--release`, in 42 minutes
([runs/release-1.0.rst](runs/release-1.0.rst)). The own checks ran in the
same call and all passed but one: the earliest registers of `clk` see the
clock at 1.476 ns at the slow corner, 24 ps under the plan's range of 1.5 to
3 ns, so `make signoff` ended with status 2. The miss is listed below and
stands in `signoff/pending` as a row of the project's own
(`own:check-clock-targets`); no check of the sign-off command is pending.
The row was added after the release run.

The RTL was frozen at `d90a905` with `FFT_WIDTH` = 13 and changed once
since, at `7a58630`, to make `REF` signed (review row 16). Since the freeze
the flow gained a post-route ECO stage that repairs on extracted wires,
placement estimates from the layers' own resistance and capacitance, the
64x64 SRAM's load limit read in its own unit, committed hand-off views with
their own check, and an IR drop run fed at the chip's TopMetal2 crossings.
The records are [runs/layout.rst](runs/layout.rst),
[runs/views.rst](runs/views.rst), [runs/ir_feed.rst](runs/ir_feed.rst),
[runs/verification.rst](runs/verification.rst), the earlier
`runs/signoff-*.rst`, and [runs/runs.csv](runs/runs.csv) with every run.

Open points, each written up in its record:

- Own check `check-clock-targets` fails on the plan's lower bound of
  `clk` insertion delay at slow (1,476 ps against 1,500 ps). The faster
  tree followed the per-layer clock wire estimate; the plan gives a reason
  only for the upper bound, and the target was left as it stands.

- Three mutants survive (ingest `read_first` stuck at 1, the clear's write
  enable in its wait state, readout `active` never falling). Each ran through
  all twelve runs with no port change; none is proved equivalent.
- The throughput figure is exact but shows no margin: with the regular strobe
  a frame enters every 512 cycles, so it reads 512 while no frame is lost.
- The block grew to 40,426 placed cells against the planned 32,000 (the FFT
  and the layout's buffers, tie and hold cells; doc/plan.rst).
- The ECO stage extracts with nominal capacitance; its hold margin covers the
  measured gap to sign-off's minimum-RC corner rather than timing that corner.
- The chip feed grid for the IR figure is assumed, not the chip's.

## Targets and results

All figures come from the release run (`make signoff` on commit `114b589`,
sign-off folders `build/signoff/psm` and `build/signoff/psm-release`), where
a row names an own check it ran in the same call.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 102.4 MHz at slow (1.08 V, 125 C) with 5% OCV, 3% setup uncertainty | setup slack +1.093 ns (func), +8.80 ns (shift) | slack |
| hold at every corner, 50 ps uncertainty | +0.149 ns (func, fast), +0.149 ns (shift, fast) | slack |
| `ring_clk` 25 MHz asynchronous; modes `func` and `shift` | both timed; 274 crossing bits with listed schemes | slack, crossings |
| port budgets: samples 3.9 ns, trigger 4.4 ns, ring 20 ns, readout 6.35 ns | SDC checked against the limits | sdc, clocks |
| full scan and clock gating | 9 chains (8 on `clk`, 1 on `ring_clk`) shift their full length; 20 clock gates | own check-scan |
| about 32,000 placed cells, limit 64,000 | 40,426 placed (31,766 synthesized) | placement, size; own census |
| outline fixed at RTL freeze, die 2,785.92 x 1,867.32 um within 0.5% | die 2,785.92 x 1,867.32 um, core 2,765.76 x 1,844.64 um, 52.3% | placement, goals; own check-targets |
| pin sides: samples west, readout and trigger east, ring, clocks, reset, scan south | held | own check-targets |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | routing; own check-targets, check-views |
| static IR drop 3% per rail (block share 1%) | 0.098% (1.17 mV) fed over the pins; 0.100% (1.20 mV) fed at the chip's TopMetal2 crossings | ir; own ir-feed |
| one spectrum per 512 cycles | 512.0000 cycles (40,960 cycles over 80 spectra, frames fed checked) | goals (bench) |
| estimated signal-net capacitance within 5% of extraction | +0.43% (280.64 against 279.44 pF) | own check-flow-results |
| global-route slack of the 200 worst endpoints within 3% of the period | largest gap 0.084 ns of 0.293 ns | own check-flow-results |
| each stage meets its own setup margin | placement 1.04 of 0.78 ns, tree 0.98 of 0.49, global route 1.06 of 0.29, ECO 1.11 of 0, extracted 1.11 of 0 | own check-flow-results |
| clock skew and insertion delay (plan: `clk` slow 400 ps, 1.5 to 3 ns) | skew 221 ps, insertion 1.476 to 1.697 ns routed: **miss** on the lower bound by 24 ps | own check-clock-targets |
| post-route ECO stage hold margin 0.12 ns, 0.05 ns kept at sign-off | sign-off hold +0.149 ns in both modes; stage within 5 ps of sign-off on the 200 worst | own eco-hold-gap |
| timing models and abstract match the layout | every port within 10 ps (largest 3.1 ps, slow); abstract equals the DEF | own check-views |
| committed views equal a fresh build | 6 of 6 | rebuilt |
| DRC and LVS, no waiver | 0 markers, LVS clean | drc, lvs |
| coverage 90% of lines and branches | 100%, 99.6% | coverage |
| mutants 85% of 30 and 70% of 20 | 28 of 30, 19 of 20 | mutants |
| power (workload, typical) | 84.8 mW | power |

## Building and testing

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: the function checks of the sign-off command (lock, design, bench, mutants, coverage), synthesis, the flow through legalized placement with its own checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the flow on to GDS with the flow results, the views, their check and the cell census |
| `make synth` | technology set-up and synthesis into `build/psm/synth/` |
| `make layout` | floorplan to routed block, post-route ECO, fill and GDS, one database a stage under `build/psm/<stage>/` |
| `make views` | hand-off views in `build/psm/views/`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC; `make views-commit` copies the text views to `views/` |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command as a working run and with `--release`, the own checks, the ECO hold gap, the worst paths, the census and the IR drop at the chip feed (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make checks` | the own checks: four-state simulation, scan shift through every chain, flow correlation results, clock targets, views against the layout |
| `make census` | placed cells by kind and synthesized cells by unit |
| `make model` | the Murphi models of the update loop and the handshake (outside CI) |

A stage runs again only when the content of its inputs changes. `build/`
may be a link to a cache folder; every result rebuilds from the committed
files.

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, OpenROAD and KLayout
for pictures and the GDS merge, Verilator, Python 3 with NumPy, and the IHP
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
