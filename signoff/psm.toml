# The block at the 102.4 MHz speed grade, the specification's core clock.
include = ["signoff/psm.limits.toml", "signoff/psm.block.toml", "signoff/feed/$feed.toml"]

[vars]
results = "build/psm"              # a layout's results folder, for runs on a trial layout
feed = "pins"                      # or "chip" for the crossings of the chip's TopMetal2 straps
grade = ""                         # picks design.json and constraints/psm_*.sdc
views = "views"                    # the committed hand-off views of this layout

# RELEASE TARGETS
# Power on the workload at the typical corner, at most 70 mW.
[[goal]]
figure = "power_mw"
max = 70.0
