Sign-off pass after the signed reference level
==============================================

The RTL changed once after the first freeze (``7a58630``, review row 16:
``REF`` became a signed 12-bit register so that rows 43 to 47 can be
reached). Synthesis and the layout were run again, then the sign-off
command twice.

Run ``full4`` failed one check and was stopped before DRC::

    fail synchroniser/u_cfg_cdc.u_cfg_transfer.request: ... stage 1 of 2
    (u_cfg_cdc.u_cfg_transfer.u_acknowledge_sync.stage1) must feed one flip-flop
    of its own clock and nothing else, and feeds scan_out[8], ...

The new placement made scan chain 8 end on the first stage of the
configuration transfer's acknowledge synchronizer. The stitch script does
keep first stages off chain ends, but synthesis keeps this stage, which
resets to 1, as an inverted flop, so its D comes through an inverter and the
script saw no foreign flop behind it. The script now traces a first stage's
input through inverters and buffers (``65bbf26``), and chain 8 ends on a
holding register bit.

Run ``full5``, with ``--record``, on the layout of ``65bbf26`` gave
``SIGNOFF PASS`` in both modes at the slow, typical and fast corners::

    signoff 1.6d: psm (block, ihp-sg13g2); logs in /var/cache/psm-build/signoff/full5
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  crossings    6 of 6 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 58 s
    PASS  electrical   19 of 19 items passed, 59 s
    PASS  corners      12 of 12 items passed, 60 s
    PASS  slack        42 of 42 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  constrained  19 of 19 items passed, 101 s
    PASS  clocks       16 of 16 items passed, 101 s
    PASS  exceptions   3 of 3 items passed, 102 s
    PASS  sdc          23 of 23 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 132 s
    PASS  macros       19 of 19 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 175 s
    PASS  power        4 of 4 items passed, 251 s
    PASS  routing      6 of 6 items passed, 499 s
    PASS  ir           2 of 2 items passed, 506 s
    PASS  rtl          7 of 7 items passed, 533 s
    PASS  lvs          13 of 13 items passed, 682 s
    PASS  drc          3 of 3 items passed, 1727 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  =============  =============
Figure                              full3          full5
==================================  =============  =============
synthesized cells                   29,780         30,248
placed cells                        37,834         38,254
utilization                         52.0%          52.0%
setup slack, func, slow             +1.082 ns      +1.188 ns
hold slack, func, fast              +0.077 ns      +0.076 ns
hold slack, shift, fast             +0.124 ns      +0.134 ns
clock skew, latency (clk, slow)     101 ps, 1.80   132 ps, 1.72
power (workload, typical)           84.5 mW        84.4 mW
static IR drop                      0.11%          0.11%
DRC markers, LVS                    0, clean       0, clean
==================================  =============  =============

The own checks (``make checks check-cases``) pass on the same layout, and
each still fails on its bad input. The notes of ``full3`` on IR drop
sources, glitch power, SRAM black boxes and the three surviving mutants
hold here too.
