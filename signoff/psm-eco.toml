# The block after the metal-only ECO of the trigger (flow/eco_trigger.tcl), on the frozen base
# of signoff/psm.toml. The bench, mutants and coverage run on the patched copies of the RTL and
# the testbench (eco/), and the equivalence and RTL checks take the patched RTL's synthesis.
include = ["signoff/psm.limits.toml", "signoff/feed/$feed.toml"]
design = "build/psm-eco/design.json"

[vars]
results = "build/psm-eco"          # the ECO's results folder
feed = "pins"                      # or "chip" for the crossings of the chip's TopMetal2 straps

# RELEASE TARGETS
# Power on the workload at the typical corner, and the placed cells of the power recovery.
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "placed_cells"
max = 38000

# ECO TARGETS
# A metal-only change: no cell is added or removed, and only the nine nets that the plan lists
# for the change are routed again (doc/plan.rst, spare cells): the four nets that gain or lose
# a load (the fire term, mask_trigger, trig_pulse and the ack decode), the four new nets
# between the spares, and the tie net that the spares leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

[frozen]
start = "build/psm/final/psm.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]
layers = ["TopMetal1"]
reason = "the trigger change is made on the base's spare cells in Metal1 to Metal5 only"

[files]
synth = "build/psm-eco/synth/psm.v"
def = "$results/final/psm.def"
gds = "$results/final/psm.gds"

# TESTS OF THE CHANGE
# The bench takes twelve runs at most, and the locked list holds twelve, so the six tests of
# the held trigger run as a second bench of the same top from the patched copy.
[[extra_bench]]
top = "psm_tb"
files = ["build/psm-eco/src/tb/psm_tb.sv"]
plusargs = ["+test=trig_ack", "+test=trig_ack_idle", "+test=trig_rearm", "+test=trig_core_reset",
            "+test=trig_ring_reset", "+test=trig_reset_access"]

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
# The views are written from the ECO'd block (make eco-views), and make views-commit-eco copies
# them to views/.
[[rebuilt]]
committed = "views/psm.lef"
built = "$results/views/psm.lef"

[[rebuilt]]
committed = "views/psm_*.lib"
built = "$results/views/psm_*.lib"

[[rebuilt]]
committed = "views/psm_*.sdc"
built = "$results/views/psm_*.sdc"
