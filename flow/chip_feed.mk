# CHIP FEED POINTS
# The chip's TopMetal2 straps run horizontally across the block's TopMetal1 straps. The
# offset is the centre of the lowest VDD strap above the block origin, and each VSS strap
# lies half a pitch above a VDD strap.
CHIP_FEED_DEF := build/psm/final/psm.def
CHIP_STRAP_WIDTH := 15
CHIP_STRAP_PITCH := 100
CHIP_STRAP_OFFSET := 25

.PHONY: chip-feed chip-feed-check ir-feed

chip-feed: signoff/feed/chip.toml

signoff/feed/chip.toml: flow/chip_feed.py flow/chip_feed.mk $(CHIP_FEED_DEF)
	python3 flow/chip_feed.py --def $(CHIP_FEED_DEF) --width $(CHIP_STRAP_WIDTH) \
	  --pitch $(CHIP_STRAP_PITCH) --offset $(CHIP_STRAP_OFFSET) --out $@

chip-feed-check:
	python3 flow/chip_feed.py --def $(CHIP_FEED_DEF) --check signoff/feed/chip.toml

# IR DROP AT THE CHIP FEED
ir-feed: signoff/feed/chip.toml
	signoff run signoff/psm.toml -D feed=chip --only power,ir -j $(SIGNOFF_CORES) --out build/irfeed/chip
