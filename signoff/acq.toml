# 120 MHz grade, built from rtl/ and tb/
include = ["signoff/acq.limits.toml", "signoff/acq-common.toml"]
name = "acq"
design = "design.json"

[files]
synth = "build/acq/synth/acq.v"
def = "build/acq/final/acq.def"
gds = "build/acq/final/acq.gds"

# Channel sets that the testbench never enables, each held over several blocks, and passes
# that fall due in input gaps
[[extra_bench]]
top = "acq_sets_tb"
files = ["tb/acq_model_pkg.sv", "tests/channel_sets/acq_sets_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+test=passes"]

# Modes, at this grade's clk_core period
[[mode]]
name = "func"
sdc = ["constraints/acq.sdc"]
vars = { SIGNOFF_MODE = "func", ACQ_CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/acq.sdc"]
vars = { SIGNOFF_MODE = "shift", ACQ_CORE_PERIOD = "8.333" }
