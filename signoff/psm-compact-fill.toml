# The derivative at its block bars (signoff/psm-compact.toml), and the kit's density rules on the
# same filled GDS. TM2.c, the minimum global TopMetal2 density, is the chip's to meet, as for
# signoff/psm-fill.toml.
include = "signoff/psm-compact.toml"
name = "psm-compact-fill"

[decks]
density = true
