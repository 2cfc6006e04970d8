# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with 37,834 placed cells and ten SRAM macros.

![Routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, registers, behaviour),
[doc/datapath.rst](doc/datapath.rst) (the exact arithmetic) and
[doc/protocol_models.rst](doc/protocol_models.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

The block is **signed off**: sign-off run `full3` of the `signoff` command
gave `SIGNOFF PASS` on the routed block of commit `bc6f587` (29 checks
passed, both modes, slow, typical and fast corners), and the own checks
(`make checks`) pass on the same layout. The RTL is frozen at commit
`d90a905` with `FFT_WIDTH` = 13; the figures at freeze are in
[doc/plan.rst](doc/plan.rst). `signoff/pending` is empty, so it is not
committed. The record of the run is [runs/signoff-3.rst](runs/signoff-3.rst),
and [runs/runs.csv](runs/runs.csv) has every run.

The block is flat, so flat timing across a hierarchy does not apply. Known
open points are listed in [doc/design_review.rst](doc/design_review.rst)
(row 16: rows 43 to 47 are not reached at `FFT_WIDTH` 13 because `REF` is
unsigned) and [runs/verification.rst](runs/verification.rst) (three
surviving mutants that change no port).

## Targets and results

All figures come from sign-off run `full3` on commit `bc6f587`, except
where the row names an own check, which ran on the same layout.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 102.4 MHz at slow (1.08 V, 125 C) with 5% OCV, 3% setup uncertainty | setup slack +1.082 ns (func), +8.53 ns (shift) | full3 slack |
| hold at every corner, 50 ps uncertainty | +0.077 ns (func, fast), +0.124 ns (shift, fast) | full3 slack |
| `ring_clk` 25 MHz asynchronous; modes `func` and `shift` | both timed; 273 crossing bits with listed schemes | full3 slack, crossings |
| port budgets: samples 3.9 ns, trigger 4.4 ns, ring 20 ns, readout 6.35 ns | SDC checked against the limits; port skew 58 ps | full3 sdc, clocks |
| full scan and clock gating | 9 chains (8 on `clk`, 1 on `ring_clk`) shift their full length; 20 clock gates | own check-scan |
| about 32,000 placed cells, limit 64,000 | 37,834 placed (29,780 synthesized) | full3 placement, size |
| rectangle, width 1.5 x height, 52% starting utilization | core 2,765.76 x 1,844.64 um, 52.0% | full3 placement; own check-targets |
| pin sides: samples west, readout and trigger east, ring, clocks, reset, scan south | held | own check-targets |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | full3 routing; own check-targets |
| static IR drop 3% per rail | 0.11% (1.32 mV), fed over the TopMetal1 pins | full3 ir |
| one spectrum per 512 cycles | 512.0 cycles (least-squares slope over 80 spectra, 512.039 unrounded) | full3 goals (bench) |
| estimated signal-net capacitance within 5% of extraction | +0.20% (283.3 against 282.8 pF) | own check-flow-results |
| global-route slack of the 200 worst endpoints within 3% of the period | largest gap 0.054 ns of 0.293 ns | own check-flow-results |
| each stage meets its own setup margin | placement 1.03 of 0.78 ns, tree 0.96 of 0.49, global route 1.10 of 0.29, sign-off 1.08 of 0 | own check-flow-results |
| clock skew and insertion delay (plan) | `clk` 143 ps, 1.66 to 1.80 ns at slow | own check-clock-targets |
| DRC and LVS, no waiver | 0 markers (main and extra rules), LVS clean | full3 drc, lvs |
| coverage 90% of lines and branches | 100%, 99.6% | full3 coverage |
| mutants 85% of 30 and 70% of 20 | 28 of 30, 19 of 20 | full3 mutants |
| power (workload, typical) | 84.5 mW | full3 power |

## Building and testing

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: the function checks of the sign-off command (lock, design, bench, mutants, coverage), synthesis, the flow through legalized placement with its own checks, equivalence of the placed netlist with the RTL and the early sign-off on the placed DEF |
| `make synth` | technology set-up and synthesis into `build/psm/synth/` |
| `make layout` | floorplan to routed, filled block and GDS, one database a stage under `build/psm/<stage>/` |
| `make views` | hand-off views in `build/psm/views/`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command and the own checks |
| `make checks` | the own checks: four-state simulation, scan shift through every chain, flow correlation results, clock targets |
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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, interface, review, integration notes and pictures |
| `tools/` | tool include, synthesis script and tool notes |
