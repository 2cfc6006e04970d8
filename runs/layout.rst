Layout runs
===========

First complete layout
---------------------

The first run took the synthesized netlist of the full RTL (FFT_WIDTH 14, 30,020
cells and ten SRAMs) from floorplan to a merged GDS with ``make layout``. Every
stage ran on 8 threads and the whole flow took under a minute. All figures are
from the router's own timer at the slow and fast corners together. The final row
uses extracted parasitics. The SRAM views are the kit's Liberty at each corner.

Floorplan
~~~~~~~~~

The outline follows from the netlist and the LEF sizes:

- The ten macros take 1.979 mm2, and the cells take 0.600 mm2 once every flop
  is counted as its scan flop.
- At 52% utilization the core is 4.97 mm2. Width 1.5 times height then gives
  2,727.84 x 1,821.96 um after snapping to the site and the row height.
- The two bank rows take 2 x 385.37 um of the height, which leaves a centre band
  of 1,051.2 um. The FFT stack needs 558.1 um of macros and three gaps of two
  40 um halos, so each of the two facing channels is 126.6 um wide and keeps a
  46.6 um strip of rows between its halos.
- The three banks of a row with two 80 um channels take 2,216.5 um, so the bank
  rows start 510.7 um from the west core edge. The ring, clock, reset and scan
  pins sit on the south edge in that space.

The core Metal5 straps run along row centres. Placed over the rails, they cut off
the via stacks between Metal1 and TopMetal1 and the grid generator stopped with
unconnected rails.

Results
~~~~~~~

========== ========= ========= ======== ============= ============
Stage      WNS (ns)  TNS (ns)  Hold     Overflow      Utilization
========== ========= ========= ======== ============= ============
place      +0.62     0         n/a      n/a           52.0%
repair     +1.03     0         -0.62    n/a           52.7%
cts        +0.89     0         +0.10    n/a           53.0%
groute     +0.63     0         +0.07    0             53.0%
droute     +0.61     0         +0.08    0             53.0%
final      +0.59     0         +0.03    0             53.2%
========== ========= ========= ======== ============= ============

Setup is repaired against the margins of the technology set-up (0.78 ns at
placement, 0.49 ns after the clock tree, 0.29 ns at global route) and hold
against 0.1 ns. The detailed router ended with no violations, and the antenna
check found none. The check of the floorplan and scan targets passes on the
placed and the final DEF::

  pass  utilization 53.2% of cells and macros, within 49 to 56%
  pass  0 cells inside a 40 um macro halo
  pass  chain 8: 528 flops from scan_in[8] to scan_out[8] on ring_clk, expected ring_clk
  pass  scan_en tree of 1039 nets, fanout at most 8 (8), 0 loads other than scan pins, buffers and inverters

The chains hold 666 or 667 flops each on ``clk`` and 528 on ``ring_clk``. The
clock tree reports::

  Latency 2711.9 - 2844.3 ps, skew 132.5 ps, largest slew at a register 86.0 ps
  Tightest area (1022.4, 1353.6) (1051.2, 1382.4) um: 91% of what detailed routing can fill

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

In a trial run on the same RTL the extracted hold slack was -0.03 ns at
``u_ingest.u_ovl.g_512.u_sram/B_DIN[13]``, although global route had reported
+0.07 ns. The repair at global route was followed by legalization and a new
global route, which moved its buffers. We now repair hold once more on the new
routes. The extracted hold slack of that trial went from -0.03 ns to +0.02 ns. In
the run above it is +0.03 ns, and the worst SRAM input reads +0.05 ns.

Scan flops
~~~~~~~~~~

A scan flop has two pins more than its plain flop, so the database refused to
swap the master in place. The swap script now builds each scan flop under the
old name, moves the connections over and deletes the plain flop. All 5,859 flops
were swapped.

Open items
~~~~~~~~~~

- The 64x64 SRAM view in the technology set-up states its output
  ``max_capacitance`` as 6.4e-14 in a library whose unit is the picofarad. The
  repair then sees a limit of zero on all 64 outputs of ``u_dly128`` and leaves
  52 of them failing. The kit's own view states 0.064 pF, and a trial with that
  view repaired every output.
- The flow constraints hold ``scan_en`` at 0, so shift paths get no hold repair
  of their own. The SCD pins are still timed through the scan mux, and their
  worst hold slack is +0.03 ns.
- The tree is 13 to 17 levels deep, with 2.7 to 2.8 ns of latency. Buffering
  every 100 um across the die causes most of it.
- Sign-off was not run on this layout, so slack with its extraction, static IR
  drop, DRC and LVS are not known yet. The GDS was merged with the standard
  cell and SRAM views but was not checked.
- The failing case of the target check is ``tests/cases/targets_bad_floorplan.def``.
  It has bank 3 mirrored, a sample pin on the south edge, a flop without scan and
  no chains, and the check reported 16 failures and exited with 1.
