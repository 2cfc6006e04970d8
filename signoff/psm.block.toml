# The block at one speed grade: signoff/psm.toml (102.4 MHz) and signoff/psm-122mhz.toml
# (122.88 MHz) include this file with their own limits and set grade, which picks the
# grade's design file and constraint files. Both judge the same layout.
design = "design$grade.json"

[[goal]]
figure = "placed_cells"
max = 38000

[files]
synth = "build/psm/synth/psm.v"
def = "$results/final/psm.def"
gds = "$results/final/psm.gds"

[[mode]]
name = "func"
sdc = ["constraints/psm_func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psm_shift$grade.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.u_cfg_transfer.request", "u_cfg_cdc.u_cfg_transfer.acknowledge",
        "u_cfg_cdc.u_status_transfer.request", "u_cfg_cdc.u_status_transfer.acknowledge"]
reason = "request and acknowledge of the four-phase configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.u_cfg_transfer.hold_data", "u_cfg_cdc.u_status_transfer.hold_data"]
reason = "held image words, captured through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives the reset pins from the ports"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into nine chains after the first global placement"

# TESTS OF THE HELD TRIGGER
# The bench takes twelve runs at most, and the locked list holds twelve, so the six tests of
# the held trigger run as a second bench of the same top.
[[extra_bench]]
top = "psm_tb"
files = ["tb/psm_tb.sv"]
plusargs = ["+test=trig_ack", "+test=trig_ack_idle", "+test=trig_rearm", "+test=trig_core_reset",
            "+test=trig_ring_reset", "+test=trig_reset_access"]

# HAND-OFF VIEWS
# The views are written from the release layout (make views) and copied to views/ by
# make views-commit: the abstract, the Liberty at three corners and the SDC of each grade that the
# product is sold at, in views/ for the release 2.0 block and views/psm-compact for the derivative.
[[rebuilt]]
committed = "$views/psm.lef"
built = "$results/views/psm.lef"

[[rebuilt]]
committed = "$views/psm_*.lib"
built = "$results/views/psm_*.lib"

[[rebuilt]]
committed = "$views/psm_*.sdc"
built = "$results/views/psm_*.sdc"
