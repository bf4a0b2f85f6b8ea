# Limits of the acquisition engine specification, 140 MHz speed grade, one flat level
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "chn_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_pass_cycles"
max = 140

# Outline fixed at RTL freeze: die 1,557.60 x 1,247.40 um, core 1,549.92 x
# 1,239.84 um, from 54% starting utilization and width 1.25 times height
[[goal]]
figure = "die_area_um2"
min = 1942950
max = 1942951
