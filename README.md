# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz or 122.88 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with 36,581 placed cells (1,024 of them spare cells and their
ties) and ten SRAM macros. One layout serves two speed grades: the
specification's core clock of 102.4 MHz, and 122.88 MHz for a 61.44 Msps
front end.

![Routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, registers, behaviour),
[doc/datapath.rst](doc/datapath.rst) (the exact arithmetic) and
[doc/protocol_models.rst](doc/protocol_models.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

**Release 2.0 is commit `368320a`.** From a clean checkout of that commit
with an empty build folder, one `make signoff` rebuilt synthesis, the layout
closed at 122.88 MHz with its spare cells, fill and views, ran the sign-off
command three times side by side, then the own checks, benches and proofs
([runs/release-2.0.rst](runs/release-2.0.rst)). It took 56 min 41 s and ended
with status 0:

| Configuration | Verdict |
|---|---|
| 102.4 MHz, `signoff/psm.toml --release` | `SIGNOFF PASS`, 31 passed |
| 122.88 MHz, `signoff/psm-122mhz.toml --release` | `SIGNOFF PASS`, 31 passed |
| density rules on the shared GDS, `signoff/psm-fill.toml` | `SIGNOFF OPEN`, 30 passed, TM2.c only |

The `runs/signoff.csv` rows of the three configurations were recorded on the
same layout before that call (commit `368320a`). Release 2.0 changes release
1.3 as follows:

- The 122.88 MHz speed grade (doc/plan.rst, Speed grade of 122.88 MHz). The
  constraints of the two grades share their files by clock and interface and
  differ only in the period (`constraints/psm_*_122mhz.sdc`), and synthesis
  and layout use the faster one. The SRAMs' read clocks are moved one tree
  level up, the bank read registers are clocked about 1 ns after their
  bank's read clock, the readout port flops have a clock gate of their own
  whose clock pin waits 0.32 ns, and the port flops sit at their port
  buffers ([runs/speed-grade.rst](runs/speed-grade.rst)).
- The held trigger of release 1.3 is in the RTL and the bench, and every
  layer is laid out again. The metal-only ECO of release 1.3 and its
  machinery (`eco/`, `signoff/psm-eco*.toml`, `flow/eco_trigger.*`) stay at
  commit `797ed47`. The spare cells stay in the base layers.
- The flow picks the register that the port budgets count from once the
  stage's wires are known; before, it was picked without wires, which was
  the 27 ps hold gap at the input ports and the "half" trunk delay of
  release 1.3 ([runs/layout.rst](runs/layout.rst), Port reference pick).
- A new mutant draw; survivors 3 and 16 are proved equivalent at the ports,
  and unit benches kill 20, 90, 107 and 108 (the masks bench also kills
  release 1.3's 19, `mask3_gate`).

Release 1.3 is commit `797ed47` ([runs/release-1.3.rst](runs/release-1.3.rst)),
with the metal-only trigger ECO. Release 1.2 is commit `97873b4`
([runs/release-1.2.rst](runs/release-1.2.rst)), the power recovery of
release 1.1.1. Release 1.1.1 is commit `4f21793`
([runs/release-1.1.1.rst](runs/release-1.1.1.rst)), release 1.1 is `2fb6d9a`
([runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 is `114b589`
([runs/release-1.0.rst](runs/release-1.0.rst)). Their commits are unchanged,
and each builds on its own; none was rebuilt in this release's session. The
RTL was frozen at `d90a905`, changed at `7a58630` (review row 16), for power
in release 1.2 (review rows 19 to 25), and in release 2.0 for the held
trigger (`8dc15c1`) and the readout port gate (`fd9c840`, review rows 29
and 30). The records are [runs/layout.rst](runs/layout.rst),
[runs/speed-grade.rst](runs/speed-grade.rst), [runs/views.rst](runs/views.rst),
[runs/ir_feed.rst](runs/ir_feed.rst),
[runs/verification.rst](runs/verification.rst), the earlier release and
`runs/signoff-*.rst` records, and [runs/runs.csv](runs/runs.csv) with every
run.

Open points, each written up in its record:

- The placement stage misses its setup margin at 122.88 MHz (-0.33 ns
  against 0.651 ns, with ideal clocks): the bank reads before their skew is
  built, the overlap buffer's read and the rotators. The tree (+0.43 of
  0.407 ns), global route (+0.43 of 0.244 ns) and later stages meet theirs.
  `make check-flow-results` reports it as a listed miss and fails if it is
  met (runs/speed-grade.rst, Stage margins).
- The 122.88 MHz grade has +0.41 ns of setup at sign-off, on the rotators'
  multipliers and the SRAM reads; a metal-only fix can reach 55 of the 261
  registers under 1.0 ns only through a nearer spare group than the grid
  gives (`make check-spares`).
- Banks 4 and 5 share a tree buffer for their read clocks, whose slew is
  0.21 ns at slow and 0.13 ns at typical, over the tree's leaf aim; sign-off
  passes it (design review row 39).
- The SRAMs' read and write ports are clocked up to 0.18 ns apart on
  purpose; the macros' datasheet gives the ports no conflict handling, and
  the one same-edge access of the histogram is dropped by the merge's
  forward (review row 38). No simulation with a model that spoils such an
  access was run.
- TM2.c: the chip's TopMetal2 straps and fill must bring the layer to 25%
  over the block (the assumed chip grid gives 29.7%).
- The sign-off power figures (54.47 and 65.23 mW) understate the SRAM
  accesses; the corrected figures (66.19 and 79.35 mW) rest on
  `flow/sram_power.py` and the macro's Liberty. The IR drop is computed at
  the sign-off power.
- The six tests of the held trigger run as a second bench, which the
  sign-off bench check does not count, and in `make trigger-tests` at both
  grades. At the ports the bench cannot see the cycle in which an ack is
  handled; the exact cycles rest on the trigger and masks unit benches.
- The sign-off command passes its mutant bars with 27 of 30 and 17 of 20.
- The sweep unit bench holds the sweeper to its exact pace, which the
  interface leaves open.
- The throughput figure is exact but shows no margin: with the regular strobe
  a frame enters every 512 cycles, so it reads 512 while no frame is lost.
- The block is 36,581 placed cells against the planned 32,000 (the FFT is
  over its estimate; doc/plan.rst), within the 38,000 goal of both grades.
- The router's noise cures on reset nets and SRAM inputs were kept, though
  no sign-off check asks for them (runs/layout.rst).
- The chip feed grid for the IR figure is assumed, not the chip's.
- TopMetal1 is 2.72 points above its 25% minimum; no fill goes over the
  macros (doc/integration.rst).

## Targets and results

All figures come from the release 2.0 run (`make signoff` on commit
`368320a`, sign-off folders `build/signoff/psm-fill`, `psm-release` and
`psm-122mhz-release`), where a row names an own check it ran in the same
call. Where the grades differ, both are given.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 102.4 MHz at slow (1.08 V, 125 C) with 5% OCV, 3% setup uncertainty | setup slack +1.990 ns (func), +8.88 ns (shift) | slack |
| `clk` 122.88 MHz at slow with 5% OCV, 3% setup uncertainty (0.245 ns) | setup slack +0.411 ns (func), +7.26 ns (shift) | slack (psm-122mhz) |
| hold at every corner, 50 ps uncertainty, 0.05 ns kept at sign-off | +0.072 ns (func and shift, fast), both grades | slack; own eco-hold-gap |
| `ring_clk` 25 MHz asynchronous; modes `func` and `shift` | both timed; crossing bits with listed schemes, bound one `clk` period | slack, crossings |
| port budgets: samples 3.9 ns, trigger 4.4 ns, ring 20 ns, readout 6.35 ns, both grades | SDC checked against the limits | sdc, clocks |
| full scan and clock gating | 9 chains (8 on `clk`, 1 on `ring_clk`) shift their full length; 90 clock gates; 64 spare flops off the chains | own check-scan |
| placed cells at most 38,000 (limit 64,000), spares included | 36,581 placed (30,563 synthesized), 1,024 of them spares and ties | placement, size, goals; own census |
| spares: every register within the plan's 250 um of a complete group | 222.2 um, 64 groups complete; 261 registers under 1.0 ns at 122.88 MHz, none under 0.3 ns | own check-spares |
| power on the workload, typical corner, at most 70 mW (102.4 MHz) and 84 mW (122.88 MHz) | 54.47 and 65.23 mW by the sign-off check; 66.19 and 79.35 mW with the SRAM selects priced as wired | power, goals; own check-power at each grade |
| outline fixed at RTL freeze, die 2,785.92 x 1,867.32 um within 0.5% | die 2,785.92 x 1,867.32 um, core 2,765.76 x 1,844.64 um | placement, goals; own check-targets |
| pin sides: samples west, readout and trigger east, ring, clocks, reset, scan south | held, every pin where release 1.3 put it | own check-targets |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | routing; own check-views, check-top-metal2 |
| static IR drop 3% per rail (block share 1%), at the grade's power | 0.115% and 0.138% fed over the pins; 0.117% and 0.140% fed at the chip's TopMetal2 crossings | ir; own ir-feed, ir-feed-122mhz |
| no rail stub fed from one end over half a strap pitch | longest 11.34 um on `VDD`, 36.30 um on `VSS`, limit 37.8 um | own check-rail-stubs |
| one spectrum per 512 cycles | 512 cycles at both grades | goals (bench) |
| estimated signal-net capacitance within 5% of extraction (at 122.88 MHz) | -1.29% | own check-flow-results |
| global-route slack of the 200 worst endpoints within 3% of 8.138 ns (0.244 ns) | largest gap -0.085 ns | own check-flow-results |
| each stage meets its own setup margin (8, 5 and 3% of 8.138 ns) | placement -0.330 of 0.651 ns (listed miss), tree +0.430 of 0.407, global route +0.430 of 0.244, post-route +0.310 of 0, extracted +0.431 of 0 | own check-flow-results |
| clock skew and insertion delay (plan: `clk` slow skew 400 ps, insertion at most 3 ns), scheduled skew by group | skew 255 ps routed at slow outside the scheduled groups; bank reads 0.90 to 1.03 ns after their `A_CLK`, port flops 0.25 to 0.32 ns after the mean | own check-clock-targets |
| timing models and abstract match the layout | every port within 10 ps (largest 4.6 ps, slow); abstract equals the DEF | own check-views |
| committed views equal a fresh build | 8 of 8 | rebuilt |
| DRC and LVS, no waiver | release runs: no marker, LVS clean; with the density rules: TM2.c only (pending) | drc, lvs |
| coverage 90% of lines and branches | 100%, 99.6% | coverage |
| mutants 85% of 30 and 70% of 20 | 27 of 30; 17 of 20; survivors killed by unit benches or proved | mutants; own unit-mutants, mutant-proofs |

## Building and testing

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: the three sign-off configurations validated, the function checks of the sign-off command at 102.4 MHz (lock, design, bench, mutants, coverage) and at 122.88 MHz (lock, design, bench), the tests of the held trigger at both grades and on release 1.2's pulse, the unit benches and their mutants, the mutant proofs with their bad inputs, synthesis, the flow through legalized placement with its own checks and the rail stub check, equivalence of the placed netlist with the RTL (through the synthesized netlist) and on a bad netlist, the early sign-off of both grades on the placed DEF, and the flow on to the filled GDS with the flow results (and a met margin listed as missed, which must fail), the TopMetal2 check, the spare check, the views, their check and the cell census |
| `make synth` | technology set-up and synthesis into `build/psm/synth/`, at the grade of `LAYOUT_GRADE` in `flow/config.mk` (122.88 MHz) |
| `make layout` | floorplan to routed block, post-route repair, filler cells, GDS and metal and active fill, one database a stage under `build/psm/<stage>/` |
| `make views` | hand-off views in `build/psm/views/`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, the SDC of both grades; `make views-commit` copies the text views to `views/` |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command as a working run with the density rules (`signoff/psm-fill.toml`) and as release runs at both grades (`signoff/psm.toml`, `signoff/psm-122mhz.toml`, `--release`), the three side by side, then the own checks with their bad inputs, the mutant proofs, the unit benches, the tests of the held trigger, the post-route hold gap, the worst paths of both grades, the integration figures, the census, the IR drop at the chip feed at both grades' power, the TopMetal2 check, the TopMetal1 budget, the corrected power at 70 and 84 mW, the rail stubs and the spare check; it fails unless both release runs pass and the working run leaves only TM2.c open (`SIGNOFF_RECORD=--record` first renews the rows of all three in `runs/signoff.csv`) |
| `make checks` | the own checks: four-state simulation, scan shift through every chain, flow correlation results and stage margins, clock targets with the scheduled skew, views against the layout |
| `make census` | placed cells by kind and synthesized cells by unit |
| `make trigger-tests` | the six tests of the held trigger at 9.765625 and 8.138021 ns and the trigger unit bench (`trigger-tests-bad` must fail all of them on release 1.2's pulse) |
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
| `constraints/` | SDC by mode (`func`, `shift`) and grade, with shared parts by clock and interface |
| `flow/` | technology set-up, layout stages, floorplan and hand-off scripts |
| `checks/` | the own sign-off checks and the CI script |
| `views/` | the committed hand-off views (abstract LEF, Liberty, SDC), generated by `make views-commit` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, interface, review, integration notes and pictures |
| `tools/` | tool include, synthesis script and tool notes |
