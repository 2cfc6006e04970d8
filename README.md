# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with 38,254 placed cells and ten SRAM macros.

![Routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, registers, behaviour),
[doc/datapath.rst](doc/datapath.rst) (the exact arithmetic) and
[doc/protocol_models.rst](doc/protocol_models.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

The block is **signed off**: sign-off run `full5` of the `signoff` command
gave `SIGNOFF PASS` on the routed block of commit `65bbf26` (29 checks
passed, both modes, slow, typical and fast corners), and the own checks
(`make checks`) pass on the same layout. The RTL was frozen at `d90a905`
with `FFT_WIDTH` = 13 and changed once since, at `7a58630`, to make `REF`
signed (review row 16); the figures at freeze are in
[doc/plan.rst](doc/plan.rst). Nothing is pending, so `signoff/pending` is
not committed. The records are [runs/signoff-4.rst](runs/signoff-4.rst)
(this pass) and the earlier `runs/signoff-*.rst`, and
[runs/runs.csv](runs/runs.csv) has every run.

The block is flat, so flat timing across a hierarchy does not apply. Open
points: three surviving mutants that change no port
([runs/verification.rst](runs/verification.rst)), and the limits of what
each check measured, listed in the run records.

## Targets and results

All figures come from sign-off run `full5` on commit `65bbf26`, except
where the row names an own check, which ran on the same layout.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 102.4 MHz at slow (1.08 V, 125 C) with 5% OCV, 3% setup uncertainty | setup slack +1.188 ns (func), +8.67 ns (shift) | full5 slack |
| hold at every corner, 50 ps uncertainty | +0.076 ns (func, fast), +0.134 ns (shift, fast) | full5 slack |
| `ring_clk` 25 MHz asynchronous; modes `func` and `shift` | both timed; 274 crossing bits with listed schemes | full5 slack, crossings |
| port budgets: samples 3.9 ns, trigger 4.4 ns, ring 20 ns, readout 6.35 ns | SDC checked against the limits; port skew 81 ps | full5 sdc, clocks |
| full scan and clock gating | 9 chains (8 on `clk`, 1 on `ring_clk`) shift their full length; 20 clock gates | own check-scan |
| about 32,000 placed cells, limit 64,000 | 38,254 placed (30,248 synthesized) | full5 placement, size |
| rectangle, width 1.5 x height, 52% starting utilization | core 2,765.76 x 1,844.64 um, 52.0% | full5 placement; own check-targets |
| pin sides: samples west, readout and trigger east, ring, clocks, reset, scan south | held | own check-targets |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | full5 routing; own check-targets |
| static IR drop 3% per rail | 0.11% (1.35 mV), fed over the TopMetal1 pins | full5 ir |
| one spectrum per 512 cycles | 512.0 cycles (least-squares slope over 80 spectra, 512.039 unrounded) | full5 goals (bench) |
| estimated signal-net capacitance within 5% of extraction | +0.01% (290.45 against 290.42 pF) | own check-flow-results |
| global-route slack of the 200 worst endpoints within 3% of the period | largest gap 0.058 ns of 0.293 ns | own check-flow-results |
| each stage meets its own setup margin | placement 1.03 of 0.78 ns, tree 1.05 of 0.49, global route 1.18 of 0.29, sign-off 1.20 of 0 | own check-flow-results |
| clock skew and insertion delay (plan) | `clk` 172 ps, 1.55 to 1.72 ns at slow, routed | own check-clock-targets |
| DRC and LVS, no waiver | 0 markers (main and extra rules), LVS clean | full5 drc, lvs |
| coverage 90% of lines and branches | 100%, 99.6% | full5 coverage |
| mutants 85% of 30 and 70% of 20 | 28 of 30, 19 of 20 | full5 mutants |
| power (workload, typical) | 84.4 mW | full5 power |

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
