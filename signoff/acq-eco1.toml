# Release 1.1: the register port ECO on the routed database of release 1.0
include = ["signoff/acq.limits.toml", "signoff/acq-common.toml"]
name = "acq-eco1"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/acq.v"
def = "build/eco/final/acq.def"
gds = "build/eco/final/acq.gds"

# The ECO starts from the routed 1.0 layout and may change only cells and
# wires of the patch.
[frozen]
start = "build/acq/final/acq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed: the gates of the old fan-in of the start-up count, the capture and the count's clock gate enable, which the patch replaces; added to the clock tree: the four new flops, each on the clock net of its neighbours"
except = [
    # old fan-in of the count, its clock gate enable and the capture
    "_28492_",
    "_28493_",
    "_28494_",
    "_55266_",
    "_55267_",
    "_55268_",
    "_55269_",
    "_55270_",
    "_55271_",
    # new flops: the clk_cfg edge level, its two-stage synchronizer and the level seen
    "u_cfg_port.cfg_tick$_DFF_PP0_",
    "u_cfg_port.tick_seen$_DFF_PP0_",
    "u_cfg_port.u_tick_sync.sync_stage1$_DFF_PP0_",
    "u_cfg_port.u_tick_sync.sync_stage2$_DFF_PP0_",
]

# Crossing that the ECO adds
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_tick"]
to = ["u_cfg_port.u_tick_sync.sync_stage1"]
reason = "level that changes at every clk_cfg edge, taken into clk_core by two flops for the core's start-up wait"

# Size of the ECO
# The patch holds 13 gates and 4 flops, and replaces 9 gates of the old
# fan-in. Repair may add a few buffers and drop a few old ones. The patch
# changes 38 nets, and the detailed router may move up to one and a half
# times as many neighbours to clear its own violations around them. Fill
# cells are not counted.
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "nets_rerouted"
max = 100
