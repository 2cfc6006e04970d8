# The ECO'd block at block bars (signoff/psm-eco.toml), and the kit's density rules on its filled
# GDS, as signoff/psm-fill.toml does for the base. Only TM2.c, the chip's rule, may stay open.
include = "signoff/psm-eco.toml"
name = "psm-eco-fill"

[decks]
density = true
