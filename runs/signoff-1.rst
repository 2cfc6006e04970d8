First full sign-off of the routed block
=======================================

Run ``full1`` of the sign-off command on the layout built at commit
``1f7bde2`` with the tool include of ``d90a905`` (FFT_WIDTH 13). It ran every
check that needs no testbench: the function group (bench, gate simulation,
coverage, mutants) and power, IR drop and the project checks were left out,
because the testbench had not landed yet. DRC took 29 minutes of the 31.

Result: 16 checks passed and four failed.

========================  ======================================================
Check                     Result
========================  ======================================================
size, structure           pass (28,750 logic cells of 64,000)
placement, macros, grid   pass (37,629 placed cells, 53.4% utilization)
routing, antenna          pass (0 router violations, 2.29 m of wire)
drc, lvs                  pass (kit deck, main and extra rules; SRAMs as black boxes)
corners, parasitics       pass
clocks, sdc, constrained  pass (skew 376 ps, port skew 143 ps, clock slew 55 ps)
crossings, exceptions     pass (273 crossing bits, 12 exceptions)
slack                     fail: hold and removal, setup met (+0.319 ns at slow)
electrical                fail: one SRAM address slew, seven unbuffered ports
equiv, rtl                fail: the scan was not declared as inserted
========================  ======================================================

Lines from the report::

    fail hold/func/fast_1p32V_m40C: -0.02452 ns (at least 0), scan_in[1] to u_fft.u_stage8.write_point[13]$_DFF_P_/SCD
    fail removal/shift/slow_1p08V_125C: -0.04776 ns (at least 0), ring_rst_n to u_ring_reset_sync.stage1$_DFF_PN0_/RESET_B
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_hist.u_bank5.g_1024.u_sram/A_ADDR[0] 0.6472 ns (at most 0.5952)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: ring_in_data[3], ring_rst_n, scan_in[1], ...
    fail registers: 5656 of 5864 registers' next states differ from the synthesised netlist

Diagnosis and the fixes that followed:

* The equivalence and RTL checks compared the stitched netlist with
  ``scan_en`` free. The scan is now declared under ``[[inserted]]`` with
  ``scan_en`` held at 0 and the scan ports left out.
* The flow repaired hold only in the functional mode and with both corners
  loaded together, so a scan input path and the reset synchronizers' removal
  in the shift mode were left a few tens of picoseconds short at the fast
  corner. Hold repair in the shift mode follows in the layout scripts.
* Seven input ports drive logic directly after repair; each switching port
  gets a buffer that repair keeps.
* The bank 5 address bit is driven over a long channel route and misses the
  SRAM's own slew limit by 52 ps.
