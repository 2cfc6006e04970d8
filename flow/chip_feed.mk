# CHIP FEED POINTS
# The chip's TopMetal2 straps run horizontally across the block's TopMetal1 straps. The
# offset is the centre of the lowest VDD strap above the block origin, and each VSS strap
# lies half a pitch above a VDD strap.
CHIP_FEED_DEF := build/psm/final/psm.def
CHIP_STRAP_WIDTH := 15
CHIP_STRAP_PITCH := 100
CHIP_STRAP_OFFSET := 25

COMPACT_FEED_DEF := build/psm-compact/final/psm.def

.PHONY: chip-feed chip-feed-check ir-feed ir-feed-122mhz ir-feed-compact

chip-feed: signoff/feed/chip.toml signoff/feed/chip-compact.toml

signoff/feed/chip.toml: flow/chip_feed.py flow/chip_feed.mk $(CHIP_FEED_DEF)
	python3 flow/chip_feed.py --def $(CHIP_FEED_DEF) --width $(CHIP_STRAP_WIDTH) \
	  --pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSET) --out $@

chip-feed-check:
	python3 flow/chip_feed.py --def $(CHIP_FEED_DEF) --check signoff/feed/chip.toml

# The derivative's slot is fed by the same strap pattern of the chip.
signoff/feed/chip-compact.toml: flow/chip_feed.py flow/chip_feed.mk $(COMPACT_FEED_DEF)
	python3 flow/chip_feed.py --def $(COMPACT_FEED_DEF) --width $(CHIP_STRAP_WIDTH) \
	  --pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSET) --out $@

# IR DROP AT THE CHIP FEED
ir-feed: signoff/feed/chip.toml
	signoff run signoff/psm.toml -D feed=chip --only power,ir -j $(SIGNOFF_CORES) --out build/irfeed/chip

# The drop at the 122.88 MHz grade's power.
ir-feed-122mhz: signoff/feed/chip.toml
	signoff run signoff/psm-122mhz.toml -D feed=chip --only power,ir -j $(SIGNOFF_CORES) --out build/irfeed/chip_122mhz

# The derivative's drop at the chip feed, at 122.88 MHz.
ir-feed-compact: signoff/feed/chip-compact.toml
	signoff run signoff/psm-compact.toml -D feed=chip-compact --only power,ir -j $(SIGNOFF_CORES) --out build/irfeed/chip_compact

# TOPMETAL2
# The kit's TopMetal2 density rule cannot be met inside the block, whose TopMetal2 is the
# chip's. This check holds the block to no TopMetal2 shape and the assumed chip straps to
# the rule's 25 to 70% over the block.
TOP_METAL2_GDS = $(RESULTS)/final/psm.gds
top_metal2_check = python3 checks/run_check.py $(1) --log $(CHECKS_BUILD)/top_metal2/$(1).log --timeout 300 \
  --require $(TOP_METAL2_GDS) $(3) -- python3 checks/top_metal2.py --gds $(TOP_METAL2_GDS) \
  --pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSET) --width $(2)

.PHONY: check-top-metal2 check-top-metal2-bad
check-top-metal2:
	@$(call top_metal2_check,$@,$(CHIP_STRAP_WIDTH))

# Straps of 5 um give 10% and must fail.
check-top-metal2-bad:
	@$(call top_metal2_check,$@,5,--expect-fail "outside 25 to 70%")

# TOPMETAL1
# The block's TopMetal1 density against the kit's global minimum, and what holds it there.
.PHONY: top-metal1-budget
top-metal1-budget:
	$(PYTHON_EXE) flow/top_metal1_budget.py --gds $(TOP_METAL2_GDS)
