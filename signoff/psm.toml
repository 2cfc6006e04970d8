include = "signoff/psm.limits.toml"
design = "design.json"

[files]
synth = "build/psm/synth/psm.v"
def = "build/psm/final/psm.def"
gds = "build/psm/final/psm.gds"

[[mode]]
name = "func"
sdc = ["constraints/psm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
