Sign-off pass of the routed block
=================================

Run ``full3`` of the sign-off command with ``--record``, on the layout built
at commit ``bc6f587`` (RTL frozen at ``d90a905``, FFT_WIDTH 13). It ran
every check in both modes (``func``, ``shift``) at the slow, typical and fast
corners, and ended with ``SIGNOFF PASS`` after 33 minutes, of which DRC took
the last 20. ``runs/signoff.csv`` holds the figures that it recorded.

The verdict and the checks, as the command printed them::

    signoff 1.6d: psm (block, ihp-sg13g2); logs in /var/cache/psm-build/signoff/full3
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  crossings    6 of 6 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        42 of 42 items passed, 96 s
    PASS  corners      12 of 12 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  clocks       16 of 16 items passed, 143 s
    PASS  constrained  19 of 19 items passed, 143 s
    PASS  exceptions   3 of 3 items passed, 144 s
    PASS  sdc          23 of 23 items passed, 144 s
    PASS  macros       19 of 19 items passed, 152 s
    PASS  gatesim      24 of 24 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 313 s
    PASS  power        4 of 4 items passed, 320 s
    PASS  ir           2 of 2 items passed, 603 s
    PASS  routing      6 of 6 items passed, 611 s
    PASS  rtl          7 of 7 items passed, 649 s
    PASS  lvs          13 of 13 items passed, 833 s
    PASS  drc          3 of 3 items passed, 2007 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures of the run:

=======================================  ===========================
Figure                                   Value
=======================================  ===========================
setup slack, func, slow                  +1.082 ns
hold slack, func, fast                   +0.077 ns
hold slack, shift, fast                  +0.124 ns
clock skew, latency (clk, slow)          101 ps, 1.80 ns
port skew                                58 ps
clock slew at registers (typical)        53 ps
placed cells, cell area                  37,834, 0.673 mm2
utilization (cells and macros)           52.0%
core, die                                2,765.76 x 1,844.64 um, 2,785.92 x 1,867.32 um
router violations, DRC, LVS              0, 0, clean
power (workload, typical)                84.5 mW (macros 34.6 mW, clock 9.8 mW)
static IR drop                           0.11% (1.32 mV)
coverage, lines and branches             100%, 99.6%
mutants caught                           28 of 30, 19 of 20
bench_spectrum_cycles                    512.0
=======================================  ===========================

Notes that the run printed and that bound what it says:

* IR drop is static with the block fed over all 36 VDD and 37 VSS pin
  shapes on TopMetal1, as the chip's grid will feed it. The figure leaves
  the rest of the specification's 3% to the chip's own grid.
* Power comes from the workload run without cell delays, so glitch power
  is left out.
* The SRAMs are the kit's black boxes in DRC and LVS, and the density
  rules were not checked.
* Three mutants survive (``u_ingest.read_first``, the clear engine's write
  enable in its wait state, ``u_readout.active``); runs/verification.rst
  gives why none of them changes a port.
