# THREADS
export LAYOUT_THREADS ?= 8

# PRODUCT
# Both products are laid out from one netlist by the same stages. PRODUCT=compact builds the
# derivative for the 61.44 Msps chip's slot under build/psm-compact, with the floorplan inputs
# of flow/compact.mk; the release 2.0 block takes the settings below as they stand.
export PRODUCT ?=
LAYOUT_NAME := psm$(if $(PRODUCT),-$(PRODUCT))

# SPEED GRADE
# The layout is closed at 122.88 MHz (constraints/psm_func_122mhz.sdc and its shift twin) and
# signed off at both grades; the suffix picks the grade's constraint files ("" for 102.4 MHz).
export LAYOUT_GRADE = _122mhz

# FLOORPLAN
export CORE_UTILIZATION = 52
# Placed cell area at RTL freeze (run closure-4, um2), which sizes the outline.
export PLACED_CELL_AREA = 672780
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 10.08 11.34
export MACRO_HALO = 40
# The FFT macros' pinless edges face the bank rows' pins and each other, and take a smaller
# halo, so that banks 0 and 3 keep rows at their pins where the stack covers them.
export MACRO_HALO_PINLESS = 10
export SITE = CoreSite
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# SCAN
export SCAN_CELL_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_RING_CLK = 1
export SCAN_STRIP = 40

# POWER GRID
export PDN_RAIL_WIDTH = 0.44
export PDN_TOP_WIDTH = 2.2
export PDN_TOP_PITCH = 75.6
export PDN_TOP_OFFSET = 18.9
export PDN_M5_WIDTH = 2.0
export PDN_M5_PITCH = 90.72
export PDN_M5_OFFSET = 20.79
export PDN_MACRO_M5_WIDTH = 2.0
export PDN_MACRO_M5_PITCH = 15.0
# Rail ends fed from one end over more than half a strap pitch get a feed of their own
# (0 leaves them, for the check's bad case).
export PDN_FEED_RAIL_ENDS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
# Units placed again in a square of free core nearest the loads of their registers, at
# PLACE_REGION_DENSITY (doc/plan.rst, Placement).
export PLACE_REGION_UNITS = u_fft.u_twiddle8
export PLACE_REGION_DENSITY = 0.5
# Ideal clocks before the tree carry the scheduled skew: the read clock group (the SRAM read
# clocks) READ_GROUP_ADVANCE early, the bank read registers SCHEDULE_READ_MIN to
# SCHEDULE_READ_MAX after them, and the readout port gate behind PORT_GATE_CELLS (about
# 0.32 ns at slow).
export SCHEDULE_READ_MIN = 0.95
export SCHEDULE_READ_MAX = 1.15
export SCHEDULE_PORT_GATE_LATENCY = 0.32

# REPAIR
export PORT_BUFFER_CELL = sg13g2_buf_4
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20
# A tie cell drives at most Liberty's default fanout limit, within a square of this side (um).
export TIE_MAX_FANOUT = 8
export TIE_GROUP_SPAN = 40

# SPARE CELLS
# One group for each 200 um square of the grid that holds registers, which keeps every
# register within 250 um of a complete group (doc/plan.rst, spare cells). Kinds as
# name:master:count.
export SPARE_PREFIX = spare_
export SPARE_PITCH = 200
export SPARE_MAX_DISTANCE = 250
# Setup endpoints that the post-route stage lists for the spare check's reach at the grade.
export SPARE_REACH_ENDPOINTS = 4000
export SPARE_CELLS = inv:sg13g2_inv_1:2 nand:sg13g2_nand2_1:2 nor:sg13g2_nor2_1:2 aoi:sg13g2_a21oi_1:1 \
  oai:sg13g2_o21ai_1:1 mux:sg13g2_mux2_1:1 xor:sg13g2_xor2_1:1 buf:sg13g2_buf_2:1 flop:sg13g2_dfrbpq_1:1

# CLOCK TREE
# Leaf clusters of 100 um fill to the fanout limit of 8. The leaf slew aim of 0.12 ns at the
# slow corner stays under the 0.15 ns that sign-off allows at the typical one.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW = 0.12
# The trunk's buffers, delay cells and clock gates are held to 0.18 ns at slow, where a clock
# buffer's delay is about 25 ps over its delay at the sinks' aim (doc/plan.rst, Clock trunk
# and balance); a net with one load gets CTS_REPEATER_CELL. Leaves more than
# CTS_BALANCE_WINDOW from the mean are evened out with CTS_BALANCE_CELL, and again after global
# routing within GRT_BALANCE_WINDOW. Global route stops at a skew over GRT_SKEW_STOP outside the
# scheduled groups, which leaves 30 ps of the 255 ps aim for detailed routing; the tree stage
# stops only where its balance failed.
export CTS_TRUNK_SLEW = 0.18
# Rounds of each clock net slew repair.
export CTS_SLEW_ROUNDS = 4
export CTS_REPEATER_CELL = sg13g2_buf_4
export CTS_BALANCE_WINDOW = 0.10
export CTS_BALANCE_CELL = sg13g2_buf_1
export CTS_SKEW_STOP = 0.280
export GRT_BALANCE_WINDOW = 0.08
export GRT_SKEW_STOP = 0.225
# The routed block's skew outside the scheduled groups, which the clock-target check holds
# beside the plan's targets.
export CLOCK_SKEW_AIM = clk:slow:0.255
# Scheduled skew (doc/plan.rst, speed grade of 122.88 MHz, read clock group). The six banks'
# and the overlap buffer's A_CLK pins are a sink group that the tree builds READ_GROUP_ADVANCE
# before the mean at slow, within READ_GROUP_TOLERANCE; a pin outside it moves one level up or
# gets READ_GROUP_DELAY_CELL. No A_CLK may lead its own B_CLK by more than the period less the
# macro's read access and READ_WRITE_MARGIN, so that a write is done before the next read of its
# word on the other port. Each bank's read registers follow a delay cell (0.58 to 0.71 ns at
# slow) and as many as SKEW_TRIM_ROUNDS trim cells (about 0.1 ns each), until their read keeps
# the tree's margin and SKEW_READ_EXTRA and they sit SCHEDULE_READ_MIN after A_CLK. SKEW_MIN
# and SKEW_MAX are the plan's window after A_CLK at slow, which the stage reports. The port
# gate's clock pin waits behind PORT_GATE_CELLS, about 0.32 ns at slow, and then behind up to
# PORT_GATE_TRIM_ROUNDS of PORT_GATE_TRIM_CELL while rd_ready into the gate has PORT_GATE_GAP
# less slack than the readout outputs and the port flops stay PORT_GATE_GAP inside
# SKEW_PORT_MAX, the plan's late edge for them after the mean.
export READ_GROUP_ADVANCE = 0.30
export READ_GROUP_TOLERANCE = 0.05
export READ_GROUP_DELAY_CELL = sg13g2_buf_2
export READ_WRITE_MARGIN = 0.05
export SKEW_CELL = sg13g2_dlygate4sd3_1
export SKEW_TRIM_CELL = sg13g2_buf_2
export SKEW_TRIM_ROUNDS = 4
export SKEW_MIN = 0.80
export SKEW_MAX = 1.15
export SKEW_READ_EXTRA = 0.05
export PORT_GATE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_buf_1
export PORT_GATE_TRIM_CELL = sg13g2_buf_1
export PORT_GATE_TRIM_ROUNDS = 4
export PORT_GATE_GAP = 0.10
export SKEW_PORT_MAX = 0.45

# GLOBAL ROUTE
# The share of tracks that global routing holds back on each layer. With 0.65 on Metal2 and
# 0.5 on Metal3, the first routes overflowed 9,758 tracks in the FFT logic south-west of the
# 256-deep delay line, and rip-up sent nets there far round: one 4-pin net of rotator 8 had
# 1,250 um of guides where detailed routing drew about a fifth of that. Its estimate then read
# 0.4 ns of setup that extraction did not, and 3 of the 200 worst endpoints fell outside the
# 3% slack correlation. With 0.4 and 0.25 the same netlist routed globally with no overflow,
# detailed routing stayed at 0 violations, and the largest gap was 0.177 ns (runs/layout.rst).
export GRT_ADJUST_METAL2 = 0.4
export GRT_ADJUST_METAL3 = 0.25
export GRT_ADJUST_METAL4 = 0.15
export GRT_ADJUST_METAL5 = 0.15

# HOLD
# Hold is repaired twice. Behind the clock tree only the ends that miss are mended, above all
# the SRAM data inputs, which miss by about 0.6 ns, so that their delay cells are placed before
# routing. After routing the stage times sign-off's RC corners, so its margin is sign-off's
# 0.05 ns and 0.03 ns for the gap between the stage's timing and sign-off's. That gap was
# 8.5 ps at most in release 1.2; with the global-route adjustments of release 1.3 it was
# 27 ps at input ports (u_ingest.sample_data, rd_ready), and sign-off hold fell to 0.045 ns
# at a margin of 0.06 (make eco-hold-gap). At fast the stage's extraction gives the clock
# trunk about half of sign-off's delay, and each picks its own register nearest the mean
# arrival as the ports' reference, so a port path's launch and capture clocks move apart.
export CTS_HOLD_MARGIN = 0.0
export ECO_HOLD_MARGIN = 0.08
export ECO_ENDPOINTS = 200

ifneq ($(PRODUCT),)
include flow/$(PRODUCT).mk
endif
