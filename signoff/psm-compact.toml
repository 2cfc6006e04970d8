# The derivative in the 61.44 Msps chip's slot, at 122.88 MHz, laid out from the same netlist
# by the same flow with PRODUCT=compact.
include = ["signoff/psm-compact.limits.toml", "signoff/psm.block.toml", "signoff/feed/$feed.toml"]

[vars]
results = "build/psm-compact"      # a layout's results folder, for runs on a trial layout
feed = "pins"                      # the block's own TopMetal1 pins
grade = "_122mhz"                  # picks design_122mhz.json and constraints/psm_*_122mhz.sdc
views = "views/psm-compact"        # the committed hand-off views of this layout

# RELEASE TARGETS
# Power on the workload at the typical corner, at most 84 mW, as for the 122.88 MHz grade.
[[goal]]
figure = "power_mw"
max = 84.0
