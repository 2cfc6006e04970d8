# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with 36,923 placed cells (928 of them spare cells and their
ties) and ten SRAM macros.

![Routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, registers, behaviour),
[doc/datapath.rst](doc/datapath.rst) (the exact arithmetic) and
[doc/protocol_models.rst](doc/protocol_models.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.3 is under way and not released.** It adds spare cells to the
base layers and makes the first metal-only ECO on them: `trig_pulse` now
holds from a mask firing until the ack command
([doc/interface.rst](doc/interface.rst), Trigger output). What has landed:

- 58 groups of spare cells (two inverters, two NAND2, two NOR2, AOI21,
  OAI21, MUX2, XOR2, a buffer and a flop with reset, inputs tied), placed
  after the first legalized placement, one in each 200 um square that holds
  registers (`flow/spares.tcl`, doc/plan.rst, Spare cells). Every register
  is within 206.9 um of a complete group, against 250 um allowed
  (`make check-spares`, picture [doc/spares.png](doc/spares.png)). The scan
  check tells spare flops from forgotten ones.
- The ECO (`flow/eco_trigger.tcl`, [runs/eco-trigger.rst](runs/eco-trigger.rst))
  on the base's routed database: four cells of one spare group, nine nets
  routed again, no cell added, removed, resized or moved
  (`signoff/psm-eco.toml`, `[frozen]`). The RTL and test changes are
  patches in `eco/`, applied to copies; `rtl/`, `tb/psm_tb.sv` and the case
  files are as in release 1.2, and `signoff lock` passes.
- Mutant 90 is killed by a readout unit bench (`make unit-mutants`).

Release 1.3 is not signed off. The working runs with the density rules, on
layouts of this flow ([runs/eco-trigger.rst](runs/eco-trigger.rst)), gave:

| Configuration | Verdict | Open or failed |
|---|---|---|
| base with spares, `signoff/psm-fill.toml` | `SIGNOFF OPEN`, 30 passed | TM2.c only |
| ECO'd block, `signoff/psm-eco-fill.toml` | `SIGNOFF FAIL`, 30 passed | TM2.c; `record`, for want of rows, since written by `--record --only` |

Both blocks hold setup +1.056 ns, hold +0.052 ns in both modes, 36,865
placed cells and 54.39 mW (66.10 mW with the SRAM edges priced as wired).
The ECO'd block has no cell added, removed, resized or moved and nine nets
routed again, and its new path from the ack decode to `trig_pulse` has
+7.72 ns of setup at slow and +0.34 ns of hold at fast. Not done yet: the
release runs (`--release`) of both configurations, the clean-checkout
`make signoff` that rebuilds base and ECO (now written to run both pairs
side by side), and `runs/release-1.3.rst`. One own check misses: the
global-route slack gap of the flow results is 0.404 ns against 0.293 ns at
three outputs of FFT rotator 8, next to a spare group
(`signoff/pending`, `flow-results-slack-gap`). The views in `views/` and
the layout picture are those of the ECO'd block.


**Release 1.2 is commit `97873b4`** (tag `release-1.2`). From a clean
checkout of that commit with an empty build folder, one `make signoff`
rebuilt synthesis, the layout with its fill and the views, ran the sign-off
command twice, then the own checks, the unit benches and the mutant proofs
([runs/release-1.2.rst](runs/release-1.2.rst)). It took 57 minutes. The release
run (`signoff/psm.toml --release`) ended `SIGNOFF PASS`, so the block is
signed off at release bars. The working run (`signoff/psm-fill.toml`, every
check and the kit's density rules) ended `SIGNOFF OPEN` with one open item,
TM2.c, the chip's TopMetal2 density rule (below). Every own check passed,
and `make signoff` ended with status 0.

Release 1.2 is the power recovery of release 1.1.1, made at the causes that
[runs/power.rst](runs/power.rst) traced, with the same function at the
ports, the same outline and the same targets:

- Power on the workload at the typical corner is 54.96 mW by the sign-off
  power check, against 83.22 mW. That check prices the banks' accesses too
  low once their selects follow their enables, and priced with the selects
  tied to the enables the block takes 66.68 mW (`make check-power`, target
  70 mW). That is 6.7 mW over the plan's 60 mW allowance. The SRAMs are
  within theirs (34.9 of 39 mW); the cells take 31.7 mW against about 20,
  held there by the FFT, which moves on 97.9% of the cycles: its pipeline,
  rotator and twiddle flops (8.0 mW), its gated trees (2.9 mW) and its
  logic (about 7.3 mW).
- The delay lines of FFT stages 4 to 6 are register files behind word clock
  gates, the twiddles come from one registered table, the rotators lost
  their half-product register (the FFT's latency falls by four cycles), and
  thirteen clock gates sit on enables that the flops already loaded under.
  The banks' and the overlap buffer's selects follow their enables.
- The grid feeds every Metal1 rail end within half a strap pitch
  (`make check-rail-stubs`); the worst drop is 0.099% on `VSS`.
- The locked testbench and cases are unchanged. The new survivors of the
  mutant draw are killed by unit benches (`make unit-mutants`), mutants 2
  and 15 are proved equivalent at the ports with the FFT boxed, and mutant
  90 has no proof since the readout control is gated.

Release 1.1.1 is commit `4f21793` (tag `release-1.1.1`,
[runs/release-1.1.1.rst](runs/release-1.1.1.rst)), release 1.1 is `2fb6d9a`
(tag `release-1.1`, [runs/release-1.1.rst](runs/release-1.1.rst)) and
release 1.0 is `114b589` (tag `release-1.0`,
[runs/release-1.0.rst](runs/release-1.0.rst)). Their commits are unchanged,
and each builds on its own; none was rebuilt in this release's session. The
RTL was frozen at `d90a905` with `FFT_WIDTH` = 13, changed at `7a58630` to
make `REF` signed (review row 16), and changed for power in release 1.2
(review rows 19 to 25). The records are
[runs/layout.rst](runs/layout.rst), [runs/views.rst](runs/views.rst),
[runs/ir_feed.rst](runs/ir_feed.rst),
[runs/verification.rst](runs/verification.rst), the earlier
`runs/signoff-*.rst`, and [runs/runs.csv](runs/runs.csv) with every run.

Open points, each written up in its record:

- Release 1.3: the release runs, the clean-checkout run and its record, as
  above, and the global-route slack gap (`flow-results-slack-gap`).
- Sign-off hold in release 1.3 is 0.052 ns, 2 ps above the 0.05 ns kept at
  sign-off.
- The six tests of the held trigger run as a second bench, which the
  sign-off bench check does not count, since the bench takes twelve runs
  at most (`make eco-trigger-tests` runs them).

- TM2.c, as above: the chip's TopMetal2 straps and fill must bring the layer
  to 25% over the block (the assumed chip grid gives 29.7%).
- The sign-off power figure (54.96 mW) understates the SRAM accesses; the
  corrected figure rests on `flow/sram_power.py` and the macro's Liberty.
  The IR drop is computed at the sign-off power.
- The sign-off command lists seven survivors (2, 15, 19, 20, 90, 107, 108)
  and passes its bars with 26 of 30, no margin. Unit benches kill 19, 20,
  90, 107 and 108, and 2 and 15 are proved equivalent at the ports
  (runs/verification.rst).
- The sweep unit bench holds the sweeper to its exact pace, which the
  interface leaves open.
- The throughput figure is exact but shows no margin: with the regular strobe
  a frame enters every 512 cycles, so it reads 512 while no frame is lost.
- The block is 35,995 placed cells against the planned 32,000 (the FFT is
  over its estimate; doc/plan.rst).
- The router's noise cures on reset nets and SRAM inputs were kept, though
  no sign-off check asks for them (runs/layout.rst).
- The chip feed grid for the IR figure is assumed, not the chip's.
- TopMetal1 is 2.72 points above its 25% minimum; no fill goes over the
  macros (doc/integration.rst).
- Sign-off hold is about 10 ps above the 0.05 ns kept by the ECO stage, and
  the global-route slack gap (0.258 ns) is 35 ps inside its 0.293 ns limit.

## Targets and results

The table is that of release 1.2, the last release signed off; the release
1.3 figures so far are above and in runs/eco-trigger.rst. All figures come
from the release 1.2 run (`make signoff` on commit
`97873b4`, sign-off folders `build/signoff/psm-fill` and
`build/signoff/psm-release`), where a row names an own check it ran in the
same call.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk` 102.4 MHz at slow (1.08 V, 125 C) with 5% OCV, 3% setup uncertainty | setup slack +1.133 ns (func), +8.96 ns (shift) | slack |
| hold at every corner, 50 ps uncertainty, 0.05 ns kept at sign-off | +0.061 ns (func, fast), +0.066 ns (shift, fast) | slack; own eco-hold-gap |
| `ring_clk` 25 MHz asynchronous; modes `func` and `shift` | both timed; crossing bits with listed schemes | slack, crossings |
| port budgets: samples 3.9 ns, trigger 4.4 ns, ring 20 ns, readout 6.35 ns | SDC checked against the limits | sdc, clocks |
| full scan and clock gating | 9 chains (8 on `clk`, 1 on `ring_clk`) shift their full length; 89 clock gates | own check-scan |
| placed cells at most 38,000 (limit 64,000) | 35,995 placed (30,841 synthesized) | placement, size, goals; own census |
| power on the workload, typical corner, at most 70 mW | 54.96 mW by the sign-off check; 66.68 mW with the SRAM selects priced as wired | power, goals; own check-power |
| outline fixed at RTL freeze, die 2,785.92 x 1,867.32 um within 0.5% | die 2,785.92 x 1,867.32 um, core 2,765.76 x 1,844.64 um | placement, goals; own check-targets |
| pin sides: samples west, readout and trigger east, ring, clocks, reset, scan south | held | own check-targets |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | routing; own check-targets, check-views, check-top-metal2 |
| static IR drop 3% per rail (block share 1%) | 0.099% (1.19 mV, `VSS`) fed over the pins; 0.100% (1.20 mV) fed at the chip's TopMetal2 crossings | ir; own ir-feed |
| no rail stub fed from one end over half a strap pitch | longest 11.34 um on `VDD`, 36.30 um on `VSS`, limit 37.8 um | own check-rail-stubs |
| one spectrum per 512 cycles | 512 cycles | goals (bench) |
| estimated signal-net capacitance within 5% of extraction | -0.75% (304.59 against 306.89 pF) | own check-flow-results |
| global-route slack of the 200 worst endpoints within 3% of the period | largest gap 0.258 ns of 0.293 ns | own check-flow-results |
| each stage meets its own setup margin | placement 1.07 of 0.78 ns, tree 1.05 of 0.49, global route 1.10 of 0.29, ECO 1.13 of 0, extracted 1.14 of 0 | own check-flow-results |
| clock skew and insertion delay (plan: `clk` slow skew 400 ps, insertion at most 3 ns) | skew 251 ps, insertion 1.629 to 1.880 ns routed at slow | own check-clock-targets |
| timing models and abstract match the layout | every port within 10 ps (largest 3.8 ps, slow); abstract equals the DEF | own check-views |
| committed views equal a fresh build | 6 of 6 | rebuilt |
| DRC and LVS, no waiver | release run: no marker, LVS clean; with the density rules (psm-fill): TM2.c only (pending) | drc, lvs |
| coverage 90% of lines and branches | 100%, 99.6% | coverage |
| mutants 85% of 30 and 70% of 20 | 26 of 30, 17 of 20; new survivors killed by unit benches, 2 and 15 proved, 90 open | mutants; own unit-mutants, mutant-proofs |

## Building and testing

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: the four sign-off configurations validated, the function checks of the sign-off command (lock, design, bench, mutants, coverage), the unit benches and their mutants, the mutant proofs with their bad inputs, synthesis, the flow through legalized placement with its own checks and the rail stub check, equivalence of the placed netlist with the RTL (through the synthesized netlist) and on a bad netlist, the early sign-off on the placed DEF, and the flow on to the filled GDS with the flow results, the TopMetal2 check, the spare check, the trigger ECO on that layout with its frozen comparison and its views' check, the views, their check and the cell census; before the flow, the ECO patches applied, the patched bench and the tests of the held trigger |
| `make synth` | technology set-up and synthesis into `build/psm/synth/` |
| `make layout` | floorplan to routed block, post-route ECO, filler cells, GDS and metal and active fill, one database a stage under `build/psm/<stage>/` |
| `make views` | hand-off views in `build/psm/views/`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC; `make views-commit` copies the text views to `views/` |
| `make signoff` | everything from a clean checkout to GDS and views, base and ECO, the sign-off command as a working run with the density rules (`signoff/psm-fill.toml`, `signoff/psm-eco-fill.toml`) and as a release run (`signoff/psm.toml`, `signoff/psm-eco.toml`, `--release`), the base's pair beside the ECO's, the own checks, the mutant proofs, the ECO hold gap, the worst paths, the census, the IR drop at the chip feed, the TopMetal2 check, the TopMetal1 budget, the corrected power and the rail stubs; it fails unless the release run passes and the working run leaves only TM2.c open (`SIGNOFF_RECORD=--record` renews the `psm-fill` rows of `runs/signoff.csv`) |
| `make checks` | the own checks: four-state simulation, scan shift through every chain, flow correlation results, clock targets, views against the layout |
| `make census` | placed cells by kind and synthesized cells by unit |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-views` | the trigger ECO: patched copies of the RTL and bench under `build/psm-eco/src/`, their synthesis, the ECO on the base's routed database and its final stage, and its views (`make eco-views-commit` copies them to `views/`) |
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
