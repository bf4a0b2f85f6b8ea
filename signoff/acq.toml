# Release 1.2, built from rtl/ and tb/
include = ["signoff/acq.limits.toml", "signoff/acq-common.toml"]
name = "acq"
design = "design.json"

[files]
synth = "build/acq/synth/acq.v"
def = "build/acq/final/acq.def"
gds = "build/acq/final/acq.gds"
