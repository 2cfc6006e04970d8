# The block at block bars (signoff/psm.toml), and the kit's density rules on the same filled
# GDS. Density is judged here and not in psm.toml, because the kit's rules include TM2.c, a
# minimum global TopMetal2 density that only the chip can meet: the specification gives
# TopMetal2 to the chip's supply straps and their fill. Every other density rule (Activ,
# Metal1 to Metal5, TopMetal1, the 800 um windows) belongs to the block and must pass here.
include = "signoff/psm.toml"
name = "psm-fill"

[decks]
density = true
