# psm: persistence spectrum monitor

`psm` is a real-time persistence spectrum monitor block for IHP SG13G2 at a
102.4 MHz or 122.88 MHz core clock. Complex 12-bit samples at 51.2 Msps go through a 50%
overlap buffer and a 512-point pipelined FFT with a Hann window in the
frequency domain. Each bin is mapped to one of 48 amplitude rows, and an
8-bit count for every (bin, row) cell is kept in six SRAM banks, incremented
once per spectrum and decayed over time. Four density masks freeze the
histogram and pulse a trigger, and the frozen snapshot streams out on a
32-bit valid/ready port. Settings arrive over the chip's register ring. The
block is flat, with about 37,000 placed cells (spare cells and their ties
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

**Release 2.4 is commit `991a42c`.** It lays out the two products of release
2.3, from the same RTL and netlist, with four changes to the flow's placement
and tree stages:

- the release 2.0 block (die 2,785.92 x 1,867.32 um), signed off at 102.4 MHz
  (`signoff/psm.toml`) and 122.88 MHz (`signoff/psm-122mhz.toml`), with
  `signoff/psm-fill.toml` for the kit's density rules;
- the derivative for the 61.44 Msps chip's slot (`PRODUCT=compact`, die
  2,299.68 x 1,837.08 um, 122.88 MHz only), signed off by
  `signoff/psm-compact.toml`, with `signoff/psm-compact-fill.toml` for density.

From a clean checkout of that commit with an empty build folder, one
`make signoff` rebuilt synthesis, both layouts with their fill and views, ran
the sign-off command five times (three side by side), then every own check,
bench, proof and bad input on each layout
([runs/release-2.4.rst](runs/release-2.4.rst)). It took 66 min 31 s and ended
with status 0, every own check passing and every bad input failing as it must:

| Configuration | Verdict |
|---|---|
| release 2.0 block, 102.4 MHz, `signoff/psm.toml --release` | `SIGNOFF PASS`, 31 passed |
| release 2.0 block, 122.88 MHz, `signoff/psm-122mhz.toml --release` | `SIGNOFF PASS`, 31 passed |
| release 2.0 block, density rules, `signoff/psm-fill.toml` | `SIGNOFF OPEN`, 30 passed, TM2.c only |
| derivative, 122.88 MHz, `signoff/psm-compact.toml --release` | `SIGNOFF PASS`, 31 passed |
| derivative, density rules, `signoff/psm-compact-fill.toml` | `SIGNOFF OPEN`, 30 passed, TM2.c only |

The `runs/signoff.csv` rows of all five configurations were recorded on the
same layouts before that call. Release 2.4 changes release 2.3 as follows:

- Both products meet every stage margin of the flow results check with no
  listed miss, and the derivative's global-route estimate of its 200 worst
  endpoints is within 0.156 ns of extraction (release 2.3: 0.367 ns, over
  the limit of 0.244 ns).
- Placement puts the gates that `rd_ready` reaches, the readout port gate,
  `loaded` and `rdo_done` at the `rd_ready` port buffer, and holds FFT stage
  8's twiddle table with its counter and registers in a square of free core
  next to the loads of its registers (doc/plan.rst, Placement, Readout
  ready).
- The tree stage trims a bank's read registers for up to four rounds, and
  balances the readout port gate's clock against the readout outputs.
- Setup at 122.88 MHz is +0.511 ns on the block and +0.524 ns on the
  derivative (release 2.3: +0.355 and +0.242 ns), hold +0.072 and +0.076 ns
  (+0.079 and +0.078 ns). The models' `clk` insertion delay at slow is 1.39
  to 2.57 ns and 1.30 to 2.40 ns (release 2.3: 1.37 to 2.54 and 1.13 to
  2.25 ns), so a chip balanced to release 2.3 must balance again
  (doc/integration.rst, Timing models).
- doc/interface.rst gives `STATUS[1]` for a readout command that arrives
  during a clear.

Release 2.4 is a new layout and needed no ECO or metal change beyond the
flow's own post-route stage. The scripts of the one earlier metal-only ECO,
the held trigger of release 1.3 (`eco/`, `flow/eco_trigger.tcl`,
`flow/eco_trigger.mk`, `signoff/psm-eco.toml`), are not in this tree, since
release 2.0 put that change into the RTL; they run at commit `797ed47`
([runs/eco-trigger.rst](runs/eco-trigger.rst)).

Release 2.3 is commit `5d40035` ([runs/release-2.3.rst](runs/release-2.3.rst)),
release 2.2 is `ec82924` ([runs/release-2.2.rst](runs/release-2.2.rst)),
release 2.1 is `183e11c` ([runs/release-2.1.rst](runs/release-2.1.rst)),
release 2.0 is `368320a` ([runs/release-2.0.rst](runs/release-2.0.rst)),
release 1.3 is `797ed47` ([runs/release-1.3.rst](runs/release-1.3.rst)), with
the metal-only trigger ECO, release 1.2 is `97873b4`, release 1.1.1 `4f21793`,
release 1.1 `2fb6d9a` and release 1.0 `114b589`, each with its record in
`runs/`. Their commits are unchanged and each builds on its own; none was
rebuilt in this release's session.

Open points, each written up in its record:

- The ten SRAM macros have no memory test. Their BIST ports are tied inactive
  inside the block, and the block has no BIST controller, no scan bypass
  around the macros and no repair. Scan stops at the flops around the macros,
  and `scan_mode` holds every memory enable low (doc/integration.rst, SRAM
  test).
- Only the six histogram banks can be written and read back at the ports,
  through the clear, the counts and the readout of all 6144 words. The overlap
  buffer and the three FFT delay lines show only through the histogram
  counts, and some of their bits and words are reached by no functional test
  (`u_ovl` bits 31:24, 12 and 0, the FFT lines' pad bits, `u_dly64` words 64
  to 255). A memory BIST needs a new revision of the block; a controller
  inside `psm` run over the register ring would need no new ports. No ATPG,
  fault simulation or memory test program has been run.
- The read clocks lead the write clocks by up to 0.386 ns at the tree stage; the tree stage
  bounds the offset by the macro's read access, which the datasheet does not
  give for a write followed by a read on the other port, and the same-word
  runs ignore the offset.
- The overlap buffer's `A_CLK` window at the fast corner takes 50 ps after
  the mean (doc/plan.rst, Speed grade of 122.88 MHz).
- TM2.c on both products: the chip's TopMetal2 straps and fill must bring the
  layer to 25% over the block.
- The sign-off power figures understate the SRAM accesses; the corrected
  figures rest on `flow/sram_power.py` and the macro's Liberty.
- In Verilator the same-word SRAM model returns 0 where the four-state
  simulator gives X, and its own bench fails there; it runs in the four-state
  simulator only.
- The windows of 10, 14 and 16 `ring_clk` cycles around the resets rest on
  the RTL's clocks and the crossing bench; the handshake model has no clock
  ratio and leaves out the status direction.
- The sign-off command passes its mutant bars with 27 of 30 and 17 of 20;
  the held trigger's six tests run as a second bench; the throughput figure is
  exact (512) and shows no margin.
- The chip feed grid for the IR figures is assumed, not the chip's.

## Targets and results

Figures come from the release 2.4 run (`make signoff` on commit `991a42c`),
from the sign-off folders `psm-release`, `psm-122mhz-release` and
`psm-compact-release` and from the own checks of the same call.

| Target (specification) | Release 2.0 block | Derivative | Source |
|---|---|---|---|
| die | 2,785.92 x 1,867.32 um (fixed at RTL freeze) | 2,299.68 x 1,837.08 um, 4,224,696 um2, inside the slot of 2,300 x 1,840 um | placement, goals; own check-targets, check-slot-bad |
| `clk` 102.4 MHz, slow corner, 5% OCV | setup +2.091 ns (func), +8.47 ns (shift) | not sold | slack |
| `clk` 122.88 MHz, slow corner, 5% OCV | setup +0.511 ns (func), +6.84 ns (shift) | setup +0.524 ns (func), +7.27 ns (shift) | slack |
| hold at every corner, 0.05 ns kept at sign-off | +0.072 ns (func), +0.079 ns (shift) | +0.076 ns (func), +0.081 ns (shift) | slack |
| each stage's own setup margin at 122.88 MHz in one run (placement 0.651 ns, tree 0.407 ns, global route 0.244 ns, post-route 0.163 ns) | +0.700, +0.480, +0.530, +0.520 ns | +0.700, +0.530, +0.540, +0.440 ns | own check-flow-results, no listed miss |
| global-route slack of the 200 worst setup endpoints within 3% of the period (0.244 ns) of extraction | 0.114 ns, none outside | 0.156 ns, none outside | own check-flow-results |
| `clk` skew outside the scheduled groups at slow, routed, at most 255 ps | 206 ps | 239 ps | own check-clock-targets |
| clock trunk slew at slow at most 0.18 ns, sinks 0.12 ns (tree stage) | 0.178 ns | 0.177 ns | tree stage stops; own check-trunk-bad |
| port budgets in ns, both modes, ring and shift clocks at 25 MHz | held | held | sdc, clocks |
| placed cells at most 38,000, spares included | 37,245 | 37,118 | placement, goals |
| power at 122.88 MHz at most 84 mW (102.4 MHz: 70 mW) | 65.35 mW (54.56 mW at 102.4 MHz) | 65.92 mW | power, goals; own check-power |
| static IR drop at most 3% per rail, pins feed | 0.094% at 122.88 MHz (0.078% at 102.4 MHz) | 0.114% | ir |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held | held | routing; own check-top-metal2 |
| DRC and LVS, no waiver | clean; density rules: TM2.c only | clean; density rules: TM2.c only | drc, lvs |
| committed views equal a fresh build | held (`views/`) | held (`views/psm-compact/`) | rebuilt; own check-views |

## Building and testing

| Command | What it does |
|---|---|
| `make check` | the test command, run by CI: the five sign-off configurations validated and the derivative's locked, the function checks of the sign-off command at 102.4 MHz (lock, design, bench, mutants, coverage) and at 122.88 MHz (lock, design, bench), the tests of the held trigger, the unit benches and their mutants, the sweeper forward bench and its two bad copies, the mutant proofs with their bad inputs, synthesis, the flow through legalized placement for both products with their own checks (the derivative's slot check on a die 10 um too tall must fail), equivalence of both placed netlists with the RTL and a bad netlist, the early sign-off of all five configurations, and the release 2.0 block on to the filled GDS with the flow results, the TopMetal2 check, the spare check, the views, their check and the cell census |
| `make synth` | technology set-up and synthesis into `build/psm/synth/`, at the grade of `LAYOUT_GRADE` in `flow/config.mk` (122.88 MHz) |
| `make layout` | floorplan to routed block, post-route repair, filler cells, GDS and metal and active fill, one database a stage under `build/psm/<stage>/`; `PRODUCT=compact` builds the derivative under `build/psm-compact/` with the floorplan inputs of `flow/compact.mk` |
| `make views` | hand-off views in `build/psm/views/`: GDS, abstract LEF, Liberty at three corners, netlists, SPEF, the SDC of each grade; `make views-commit` copies the text views to `views/` (`views/psm-compact/` with `PRODUCT=compact`) |
| `make signoff` | everything from a clean checkout to GDS and views of both products, the sign-off command as working runs with the density rules (`signoff/psm-fill.toml`, `signoff/psm-compact-fill.toml`) and as release runs (`signoff/psm.toml`, `signoff/psm-122mhz.toml`, `signoff/psm-compact.toml`, `--release`), three side by side, then on each layout the own checks with their bad inputs, the post-route hold gap, the worst paths, the integration figures, the census, the IR drop at the chip feed, the TopMetal2 check, the TopMetal1 budget, the corrected power, the rail stubs and the spare check, and the mutant proofs, unit benches, tests of the held trigger, same-word SRAM runs and the sweeper forward bench once (`SIGNOFF_RECORD=--record` first renews the rows of all five in `runs/signoff.csv`) |
| `make checks` | the own checks: four-state simulation, scan shift through every chain, flow correlation results and stage margins, clock targets with the scheduled skew and the routed skew aim, views against the layout |
| `make census` | placed cells by kind and synthesized cells by unit |
| `make trigger-tests` | the six tests of the held trigger at 9.765625 and 8.138021 ns and the trigger unit bench (`trigger-tests-bad` must fail all of them on release 1.2's pulse) |
| `make collision-tests` | every bench case at both periods on a model of the two-port SRAMs that reads X when a read meets a write of its word, with outputs compared to the kit's model (`collision-tests-bad` must fail on the merge without its forward) |
| `make forward-tests` | sweeps and updates of one histogram word at spacings 1 to 4 in both orders on the same-word SRAM model, every count against a reference, in Verilator and the four-state simulator (`forward-tests-bad` must fail on the sweeper without its match and on the update lane without its forward from a sweep) |
| `make check-trunk-bad` | the tree stage on its own input with a trunk slew aim of 0.10 ns, which must stop on the trunk |
| `make check-spares` | spares by kind and group, the largest register-to-group distance against the plan, and the registers with too little slack at 122.88 MHz for a one-gate fix from their nearest group (`check-spares-bad` drops a group near the east edge and must fail); `doc/spares.png` |
| `make mutant-proofs` | proofs from reset that the surviving mutants 3 and 16 change nothing at the ports, with the FFT boxed (`make mutant-proofs-bad` must find a difference at the readout scope and at the block ports) |
| `make fft-unit`, `make unit-benches`, `make unit-mutants` | unit benches of the register-file FFT stage, the masks, the sweeper, the ring, the readout, the sample scheduler (`ingest`) and the reset crossing (`crossing`), and the check that each kills its mutant (`ingest_start` and `first_word` restore the two faults of release 2.0's RTL) |
| `make check-power` | the sign-off power with the SRAM clock edges priced as the netlist wires the selects, held to 70 mW (`POWER_LIMIT_MW=84` with the 122.88 MHz run) |
| `make ir-feed`, `make ir-feed-122mhz` | power and IR drop with the supply held at the chip's TopMetal2 crossings, at each grade |
| `make check-rail-stubs` | no Metal1 rail fed from one end over half a strap pitch |
| `make top-metal1-budget` | the block's TopMetal1 density and what limits it |
| `make model` | the Murphi models of the update loop and the handshake, with rumur from Debian's `rumur` package (outside CI) |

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
