#!/bin/sh
# Builds and runs the histogram unit testbench; extra arguments go to the run (e.g. +test=clear).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${HIST_BUILD:-$root/build/hist/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module psm_hist_tb -Mdir "$out" -o psm_hist_tb \
  "$root/rtl/psm_pkg.sv" "$root/rtl/psm_sram_2p.sv" "$root/rtl/psm_clock_gate.sv" \
  "$root/rtl/psm_hist_ctrl.sv" "$root/rtl/psm_hist_clear.sv" "$root/rtl/psm_hist_sweep.sv" \
  "$root/rtl/psm_hist_pipe.sv" "$root/rtl/psm_hist.sv" "$root/rtl/psm_masks.sv" \
  "$root/rtl/psm_readout.sv" "$root/tests/unit/hist/cell_models.sv" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$root/tests/unit/hist/psm_hist_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/psm_hist_tb" "$@"
