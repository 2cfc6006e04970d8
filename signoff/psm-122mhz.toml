# The block at the 122.88 MHz speed grade, on the same layout as signoff/psm.toml.
include = ["signoff/psm-122mhz.limits.toml", "signoff/psm.block.toml", "signoff/feed/$feed.toml"]

[vars]
results = "build/psm"              # a layout's results folder, for runs on a trial layout
feed = "pins"                      # or "chip" for the crossings of the chip's TopMetal2 straps
grade = "_122mhz"                  # picks design_122mhz.json and constraints/psm_*_122mhz.sdc
views = "views"                    # the committed hand-off views of this layout

# RELEASE TARGETS
# Power on the workload at the typical corner, at most 84 mW: the energy per cycle of the
# 70 mW goal at 102.4 MHz, at 122.88 MHz.
[[goal]]
figure = "power_mw"
max = 84.0
