include = ["signoff/psm.limits.toml", "signoff/feed/$feed.toml"]
design = "design.json"

[vars]
results = "build/psm"              # a layout's results folder, for runs on a trial layout
feed = "pins"                      # or "chip" for the crossings of the chip's TopMetal2 straps

# RELEASE TARGETS
# Power on the workload at the typical corner, and the placed cells of the power recovery.
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "placed_cells"
max = 38000

[files]
synth = "build/psm/synth/psm.v"
def = "$results/final/psm.def"
gds = "$results/final/psm.gds"

[[mode]]
name = "func"
sdc = ["constraints/psm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psm_shift.sdc"]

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

# HAND-OFF VIEWS
# The views in views/ are those of the ECO'd block, so signoff/psm-eco.toml compares them.
