# 140 MHz grade, built from the same rtl/ and tb/ as acq
include = ["signoff/acq140.limits.toml", "signoff/acq-common.toml"]
name = "acq140"
design = "design-acq140.json"

[files]
synth = "build/acq140/synth/acq.v"
def = "build/acq140/final/acq.def"
gds = "build/acq140/final/acq.gds"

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
vars = { SIGNOFF_MODE = "func", ACQ_CORE_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/acq.sdc"]
vars = { SIGNOFF_MODE = "shift", ACQ_CORE_PERIOD = "7.142" }
