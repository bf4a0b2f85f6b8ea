# Release 1.4, built from rtl/ and tb/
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
