# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with 36,874 placed cells (928 of them spare cells and their
ties) and ten SRAM macros.

![Routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, registers, behaviour),
[doc/datapath.rst](doc/datapath.rst) (the exact arithmetic) and
[doc/protocol_models.rst](doc/protocol_models.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.3 is commit `797ed47`** (tag `release-1.3`). From a clean
checkout of that commit with an empty build folder, one
`make signoff SIGNOFF_RECORD=--record` rebuilt synthesis, the base layout
with its spare cells, fill and views, the trigger ECO on the base's routed
database with its own views, ran the sign-off command four times, then the
own checks on both blocks, the unit benches and the mutant proofs
([runs/release-1.3.rst](runs/release-1.3.rst)). It took 73 minutes and
ended with status 0:

| Configuration | Verdict |
|---|---|
| base, `signoff/psm.toml --release` | `SIGNOFF PASS`, 30 passed |
| base with the density rules, `signoff/psm-fill.toml` | `SIGNOFF OPEN`, 28 passed, TM2.c only |
| ECO'd block, `signoff/psm-eco.toml --release` | `SIGNOFF PASS`, 32 passed |
| ECO'd block with the density rules, `signoff/psm-eco-fill.toml` | `SIGNOFF OPEN`, 30 passed, TM2.c only |

Both blocks are signed off at release bars. The block handed to chip
integration is the ECO'd layout; `views/` and the layout picture come from
it. Release 1.3 adds to release 1.2:

- 58 groups of spare cells in the base layers (two inverters, two NAND2,
  two NOR2, AOI21, OAI21, MUX2, XOR2, a buffer and a flop with reset,
  inputs tied), one in each 200 um square that holds registers
  (`flow/spares.tcl`, doc/plan.rst, Spare cells). Every register is within
  206.9 um of a complete group, against 250 um allowed (`make check-spares`,
  picture [doc/spares.png](doc/spares.png)). The scan check tells spare
  flops from forgotten ones.
- The first metal-only ECO on them: `trig_pulse` now holds from a mask
  firing until the ack command ([doc/interface.rst](doc/interface.rst),
  Trigger output). `flow/eco_trigger.tcl` wires four cells of one spare
  group on the base's routed database and routes nine nets again, with no
  cell added, removed, resized or moved (`signoff/psm-eco.toml`, `[frozen]`,
  [runs/eco-trigger.rst](runs/eco-trigger.rst)). The new path has +7.69 ns
  of setup at slow and +0.37 ns of hold at fast in the ECO stage's timing.
  The RTL and test changes are patches in `eco/`, applied to copies;
  `rtl/`, `tb/psm_tb.sv` and the case files are as in release 1.2, and
  `signoff lock` passes.
- Mutant 90 is killed by a readout unit bench (`make unit-mutants`).
- Global routing's Metal2 and Metal3 adjustments are 0.4 and 0.25, which
  closed a global-route slack gap that the spares' layout had opened, and
  the post-route hold margin is 0.08 ns, which keeps sign-off hold above
  0.05 ns at the input ports ([runs/layout.rst](runs/layout.rst)).

Release 1.2 is commit `97873b4` (tag `release-1.2`,
[runs/release-1.2.rst](runs/release-1.2.rst)), the power recovery of
release 1.1.1. Release 1.1.1 is commit `4f21793` (tag `release-1.1.1`,
[runs/release-1.1.1.rst](runs/release-1.1.1.rst)), release 1.1 is `2fb6d9a`
(tag `release-1.1`, [runs/release-1.1.rst](runs/release-1.1.rst)) and
release 1.0 is `114b589` (tag `release-1.0`,
[runs/release-1.0.rst](runs/release-1.0.rst)). Their commits are unchanged,
and each builds on its own; none was rebuilt in this release's session. The
RTL was frozen at `d90a905` with `FFT_WIDTH` = 13, changed at `7a58630` to
make `REF` signed (review row 16), and changed for power in release 1.2
(review rows 19 to 25); release 1.3 changes it only through `eco/`. The
records are [runs/layout.rst](runs/layout.rst),
[runs/views.rst](runs/views.rst), [runs/ir_feed.rst](runs/ir_feed.rst),
[runs/verification.rst](runs/verification.rst),
[runs/eco-trigger.rst](runs/eco-trigger.rst), the earlier
`runs/signoff-*.rst`, and [runs/runs.csv](runs/runs.csv) with every run.

Open points, each written up in its record:

- TM2.c: the chip's TopMetal2 straps and fill must bring the layer to 25%
  over the block (the assumed chip grid gives 29.7%).
- The sign-off power figure (54.46 mW) understates the SRAM accesses; the
  corrected figure (66.17 mW) rests on `flow/sram_power.py` and the macro's
  Liberty. The IR drop is computed at the sign-off power.
- The six tests of the held trigger run as a second bench, which the
  sign-off bench check does not count, since the bench takes twelve runs
  at most (`make eco-trigger-tests` runs them). At the ports the bench
  cannot see the cycle in which an ack is handled; the exact cycles rest on
  the trigger unit bench.
- The spare check runs on the base only; on the ECO'd block group
  `spare_g50` is no longer complete.
- Sign-off hold (0.055 ns) rests on a 0.03 ns allowance in the post-route
  hold margin for the gap between the flow's timing and sign-off's at the
  input ports (27 ps). The flow's fast-corner clock trunk delay, about half
  of sign-off's, was not traced.
- The sign-off command lists seven survivors on the base (2, 15, 19, 20,
  90, 107, 108) and passes its bars with 26 of 30, no margin. Unit benches
  kill 19, 20, 90, 107 and 108, and 2 and 15 are proved equivalent at the
  ports on the base RTL (runs/verification.rst). The ECO's draw has 3 and
  16, the same faults as 2 and 15, not proved on the patched copy.
- The sweep unit bench holds the sweeper to its exact pace, which the
  interface leaves open.
- The throughput figure is exact but shows no margin: with the regular strobe
  a frame enters every 512 cycles, so it reads 512 while no frame is lost.
- The block is 36,874 placed cells against the planned 32,000 (the FFT is
  over its estimate; doc/plan.rst), within the 38,000 goal.
- The router's noise cures on reset nets and SRAM inputs were kept, though
  no sign-off check asks for them (runs/layout.rst).
- The chip feed grid for the IR figure is assumed, not the chip's.
- TopMetal1 is 2.72 points above its 25% minimum; no fill goes over the
  macros (doc/integration.rst).

## Targets and results

All figures come from the release 1.3 run (`make signoff` on commit
`797ed47`, sign-off folders `build/signoff/psm-fill`, `psm-release`,
`psm-eco-fill` and `psm-eco-release`), where a row names an own check it
ran in the same call. Where base and ECO'd block differ, both are given.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 102.4 MHz at slow (1.08 V, 125 C) with 5% OCV, 3% setup uncertainty | setup slack +1.150 ns (func), +8.98 ns (shift), both blocks | slack |
| hold at every corner, 50 ps uncertainty, 0.05 ns kept at sign-off | +0.055 ns (func and shift, fast), both blocks | slack; own eco-hold-gap |
| `ring_clk` 25 MHz asynchronous; modes `func` and `shift` | both timed; crossing bits with listed schemes | slack, crossings |
| port budgets: samples 3.9 ns, trigger 4.4 ns, ring 20 ns, readout 6.35 ns | SDC checked against the limits | sdc, clocks |
| full scan and clock gating | 9 chains (8 on `clk`, 1 on `ring_clk`) shift their full length in both netlists; 89 clock gates; 58 spare flops off the chains | own check-scan, eco-check-scan |
| placed cells at most 38,000 (limit 64,000), spares included | 36,874 placed (30,841 synthesized; 30,483 for the patched RTL), 928 of them spares and ties | placement, size, goals; own census, eco-census |
| spares: every register within the plan's 250 um of a complete group | 206.9 um, 58 groups complete on the base | own check-spares |
| metal-only ECO: no cell added or removed, nine nets rerouted, base layers, pins, outline, clock tree and TopMetal1 frozen | 0 added, removed, resized, moved; 9 rerouted | frozen, goals |
| power on the workload, typical corner, at most 70 mW | 54.46 mW by the sign-off check; 66.17 mW with the SRAM selects priced as wired | power, goals; own check-power |
| outline fixed at RTL freeze, die 2,785.92 x 1,867.32 um within 0.5% | die 2,785.92 x 1,867.32 um, core 2,765.76 x 1,844.64 um | placement, goals; own check-targets |
| pin sides: samples west, readout and trigger east, ring, clocks, reset, scan south | held | own check-targets; frozen |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | routing; own check-views, check-top-metal2 |
| static IR drop 3% per rail (block share 1%) | 0.075% (0.90 mV) fed over the pins; 0.077% (0.92 mV) fed at the chip's TopMetal2 crossings, both blocks | ir; own ir-feed, eco-ir-feed |
| no rail stub fed from one end over half a strap pitch | longest 11.34 um on `VDD`, 36.30 um on `VSS`, limit 37.8 um | own check-rail-stubs |
| one spectrum per 512 cycles | 512 cycles | goals (bench) |
| estimated signal-net capacitance within 5% of extraction | -0.68% base, -0.71% ECO'd | own check-flow-results, eco-check-flow-results |
| global-route slack of the 200 worst endpoints within 3% of the period | largest gap 0.177 ns of 0.293 ns, both blocks | own check-flow-results, eco-check-flow-results |
| each stage meets its own setup margin | placement 1.07 of 0.78 ns, tree 1.09 of 0.49, global route 1.10 of 0.29, ECO 1.13 of 0, metal-only ECO 1.17 of 0, extracted 1.155 of 0 | own check-flow-results, eco-check-flow-results |
| clock skew and insertion delay (plan: `clk` slow skew 400 ps, insertion at most 3 ns) | skew 268 ps, insertion 1.581 to 1.849 ns routed at slow (sign-off skew 237 ps) | own check-clock-targets, eco-check-clock-targets |
| timing models and abstract match the layout | every port within 10 ps (largest 3.7 ps, slow); abstract equals the DEF | own check-views, eco-check-views |
| committed views equal a fresh build of the ECO'd block | 6 of 6 | rebuilt |
| DRC and LVS, no waiver | release runs: no marker, LVS clean; with the density rules: TM2.c only (pending) | drc, lvs |
| coverage 90% of lines and branches | 100%, 99.6% | coverage |
| mutants 85% of 30 and 70% of 20 | base 26 of 30, ECO'd 27 of 30; 17 of 20; survivors killed by unit benches or proved, as above | mutants; own unit-mutants, mutant-proofs |

## Building and testing

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: the four sign-off configurations validated, the function checks of the sign-off command (lock, design, bench, mutants, coverage), the unit benches and their mutants, the mutant proofs with their bad inputs, synthesis, the flow through legalized placement with its own checks and the rail stub check, equivalence of the placed netlist with the RTL (through the synthesized netlist) and on a bad netlist, the early sign-off on the placed DEF, and the flow on to the filled GDS with the flow results, the TopMetal2 check, the spare check, the trigger ECO on that layout with its frozen comparison, its flow results (and a broken stage chain, which must fail) and its views' check, the views, their check and the cell census; before the flow, the ECO patches applied, the patched bench and the tests of the held trigger |
| `make synth` | technology set-up and synthesis into `build/psm/synth/` |
| `make layout` | floorplan to routed block, post-route ECO, filler cells, GDS and metal and active fill, one database a stage under `build/psm/<stage>/` |
| `make views` | hand-off views in `build/psm/views/`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC; `make views-commit` copies the text views to `views/` |
| `make signoff` | everything from a clean checkout to GDS and views, base and ECO, the sign-off command as a working run with the density rules (`signoff/psm-fill.toml`, `signoff/psm-eco-fill.toml`) and as a release run (`signoff/psm.toml`, `signoff/psm-eco.toml`, `--release`), the base's pair beside the ECO's, the own checks, the mutant proofs, the ECO hold gap, the worst paths, the census, the IR drop at the chip feed, the TopMetal2 check, the TopMetal1 budget, the corrected power and the rail stubs, the spare check, the tests of the held trigger, and on the ECO'd block the four-state run, scan, views, flow results, clock targets, census, IR drop at the chip feed and corrected power; it fails unless both release runs pass and the working runs leave only TM2.c open (`SIGNOFF_RECORD=--record` renews the `psm-fill` and `psm-eco-fill` rows of `runs/signoff.csv`) |
| `make checks` | the own checks: four-state simulation, scan shift through every chain, flow correlation results, clock targets, views against the layout |
| `make census` | placed cells by kind and synthesized cells by unit |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-views` | the trigger ECO: patched copies of the RTL and bench under `build/psm-eco/src/`, their synthesis, the ECO on the base's routed database and its final stage, and its views (`make eco-views-commit` copies them to `views/`) |
| `make eco-check-flow-results`, `eco-check-clock-targets`, `eco-census`, `eco-ir-feed`, `eco-check-scan`, `eco-check-xprop`, `eco-check-views` | the own checks on the ECO'd database (`eco-check-flow-results-bad` breaks its stage chain and must fail); `make eco-picture` draws `doc/layout.png` from it |
| `make eco-trigger-tests` | the six tests of the held trigger and its unit bench, passing on the patched RTL and failing on the release 1.2 RTL |
| `make check-spares` | spares by kind and group and the largest register-to-group distance against the plan (`check-spares-bad` drops a group near the east edge and must fail); `doc/spares.png` |
| `make mutant-proofs` | proofs from reset that the surviving mutants 2 and 15 change nothing at the ports, with the FFT boxed (`make mutant-proofs-bad` must find a difference at the readout scope and at the block ports) |
| `make fft-unit`, `make unit-benches`, `make unit-mutants` | unit benches of the register-file FFT stage, the masks, the sweeper, the ring and the readout, and the check that each kills its mutant |
| `make check-power` | the sign-off power with the SRAM clock edges priced as the netlist wires the selects, held to 70 mW |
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
| `constraints/` | SDC by mode (`func`, `shift`) with shared parts by clock and interface |
| `flow/` | technology set-up, layout stages, floorplan and hand-off scripts |
| `checks/` | the own sign-off checks and the CI script |
| `views/` | the committed hand-off views (abstract LEF, Liberty, SDC), generated by `make views-commit` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, interface, review, integration notes and pictures |
| `tools/` | tool include, synthesis script and tool notes |
