# FLOORPLAN
# The 61.44 Msps chip gives the block a slot of at most 2,300 x 1,840 um (doc/plan.rst,
# Derivative for the 61.44 Msps chip). The core is the largest on the grid inside it, and the
# south pins stand in the west bank gap, so their clearance from the macros is half a halo.
export DIE_MAX = 2300 1840
export PIN_CLEARANCE = 20

# VIEWS
# The derivative is sold at 122.88 MHz only.
VIEW_MODES := func_122mhz shift_122mhz
VIEW_MODEL_MODE := func_122mhz
