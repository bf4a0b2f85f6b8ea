include = "signoff/acq.limits.toml"
design = "design.json"

[files]
synth = "build/acq/synth/acq.v"
def = "build/acq/final/acq.def"
gds = "build/acq/final/acq.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/acq.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/acq.sdc"]
vars = { SIGNOFF_MODE = "shift" }
