# Parts of the configuration that both grades, and an ECO of either, share

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level"]
to = ["u_cfg_port.u_request_sync.sync_stage1"]
reason = "request level of the clk_cfg side, taken into clk_core by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.ack_level"]
to = ["u_cfg_port.u_ack_sync.sync_stage1"]
reason = "acknowledge level of the core side, taken into clk_cfg by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cfg_write_q", "u_cfg_port.cfg_addr_q", "u_cfg_port.cfg_wdata_q"]
gated_by = ["u_cfg_port.u_capture_gate.u_cell"]
reason = "the access is held from the request until the acknowledge, and the core captures it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.u_regfile.read_data"]
to = ["u_cfg_port.cfg_rdata_q"]
gated_by = ["u_cfg_port.u_rdata_gate.u_cell"]
reason = "the core holds its read data from the access until the acknowledge falls, and the cfg side loads it once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_tick"]
to = ["u_cfg_port.u_tick_sync.sync_stage1"]
reason = "level that changes at every clk_cfg edge, taken into clk_core by two flops for the core's start-up wait"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously by the chip, released through a two-flop synchronizer in each clock"

# In shift, scan_mode hands each reset port to every flop past its
# synchronizer, and the tester holds both resets inactive.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and both resets stay inactive for the whole of shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is tied low by the chip in functional use"

[[allow]]
what = "unread_input"
names = [
    "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
    "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "no register has write data above bit 17 (RATE[r] is the widest, 18 bits)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from the clk_cfg flops to the clk_core flops, so that the bit holds across the change of clock"

# Power
# The sources are where the chip's TopMetal2 straps are taken to cross the
# block's TopMetal1 straps, every 150 um. scripts/feed_points.tcl finds them on
# the final DEF, and make signoff fails when this table no longer matches it.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
  ["TopMetal1", 33.300, 75.000], ["TopMetal1", 33.300, 225.000], ["TopMetal1", 33.300, 375.000], ["TopMetal1", 33.300, 525.000], ["TopMetal1", 33.300, 675.000], ["TopMetal1", 33.300, 825.000], ["TopMetal1", 33.300, 975.000], ["TopMetal1", 33.300, 1125.000],
  ["TopMetal1", 108.300, 75.000], ["TopMetal1", 108.300, 225.000], ["TopMetal1", 108.300, 375.000], ["TopMetal1", 108.300, 525.000], ["TopMetal1", 108.300, 675.000], ["TopMetal1", 108.300, 825.000], ["TopMetal1", 108.300, 975.000], ["TopMetal1", 108.300, 1125.000],
  ["TopMetal1", 183.300, 75.000], ["TopMetal1", 183.300, 225.000], ["TopMetal1", 183.300, 375.000], ["TopMetal1", 183.300, 525.000], ["TopMetal1", 183.300, 675.000], ["TopMetal1", 183.300, 825.000], ["TopMetal1", 183.300, 975.000], ["TopMetal1", 183.300, 1125.000],
  ["TopMetal1", 258.300, 75.000], ["TopMetal1", 258.300, 225.000], ["TopMetal1", 258.300, 375.000], ["TopMetal1", 258.300, 525.000], ["TopMetal1", 258.300, 675.000], ["TopMetal1", 258.300, 825.000], ["TopMetal1", 258.300, 975.000], ["TopMetal1", 258.300, 1125.000],
  ["TopMetal1", 333.300, 75.000], ["TopMetal1", 333.300, 225.000], ["TopMetal1", 333.300, 375.000], ["TopMetal1", 333.300, 525.000], ["TopMetal1", 333.300, 675.000], ["TopMetal1", 333.300, 825.000], ["TopMetal1", 333.300, 975.000], ["TopMetal1", 333.300, 1125.000],
  ["TopMetal1", 408.300, 75.000], ["TopMetal1", 408.300, 225.000], ["TopMetal1", 408.300, 375.000], ["TopMetal1", 408.300, 525.000], ["TopMetal1", 408.300, 675.000], ["TopMetal1", 408.300, 825.000], ["TopMetal1", 408.300, 975.000], ["TopMetal1", 408.300, 1125.000],
  ["TopMetal1", 483.300, 75.000], ["TopMetal1", 483.300, 225.000], ["TopMetal1", 483.300, 375.000], ["TopMetal1", 483.300, 525.000], ["TopMetal1", 483.300, 675.000], ["TopMetal1", 483.300, 825.000], ["TopMetal1", 483.300, 975.000], ["TopMetal1", 483.300, 1125.000],
  ["TopMetal1", 558.300, 75.000], ["TopMetal1", 558.300, 225.000], ["TopMetal1", 558.300, 375.000], ["TopMetal1", 558.300, 525.000], ["TopMetal1", 558.300, 675.000], ["TopMetal1", 558.300, 825.000], ["TopMetal1", 558.300, 975.000], ["TopMetal1", 558.300, 1125.000],
  ["TopMetal1", 633.300, 75.000], ["TopMetal1", 633.300, 225.000], ["TopMetal1", 633.300, 375.000], ["TopMetal1", 633.300, 525.000], ["TopMetal1", 633.300, 675.000], ["TopMetal1", 633.300, 825.000], ["TopMetal1", 633.300, 975.000], ["TopMetal1", 633.300, 1125.000],
  ["TopMetal1", 708.300, 75.000], ["TopMetal1", 708.300, 225.000], ["TopMetal1", 708.300, 375.000], ["TopMetal1", 708.300, 525.000], ["TopMetal1", 708.300, 675.000], ["TopMetal1", 708.300, 825.000], ["TopMetal1", 708.300, 975.000], ["TopMetal1", 708.300, 1125.000],
  ["TopMetal1", 783.300, 75.000], ["TopMetal1", 783.300, 225.000], ["TopMetal1", 783.300, 375.000], ["TopMetal1", 783.300, 525.000], ["TopMetal1", 783.300, 675.000], ["TopMetal1", 783.300, 825.000], ["TopMetal1", 783.300, 975.000], ["TopMetal1", 783.300, 1125.000],
  ["TopMetal1", 858.300, 75.000], ["TopMetal1", 858.300, 225.000], ["TopMetal1", 858.300, 375.000], ["TopMetal1", 858.300, 525.000], ["TopMetal1", 858.300, 675.000], ["TopMetal1", 858.300, 825.000], ["TopMetal1", 858.300, 975.000], ["TopMetal1", 858.300, 1125.000],
  ["TopMetal1", 933.300, 75.000], ["TopMetal1", 933.300, 225.000], ["TopMetal1", 933.300, 375.000], ["TopMetal1", 933.300, 525.000], ["TopMetal1", 933.300, 675.000], ["TopMetal1", 933.300, 825.000], ["TopMetal1", 933.300, 975.000], ["TopMetal1", 933.300, 1125.000],
  ["TopMetal1", 1008.300, 75.000], ["TopMetal1", 1008.300, 225.000], ["TopMetal1", 1008.300, 375.000], ["TopMetal1", 1008.300, 525.000], ["TopMetal1", 1008.300, 675.000], ["TopMetal1", 1008.300, 825.000], ["TopMetal1", 1008.300, 975.000], ["TopMetal1", 1008.300, 1125.000],
  ["TopMetal1", 1083.300, 75.000], ["TopMetal1", 1083.300, 225.000], ["TopMetal1", 1083.300, 375.000], ["TopMetal1", 1083.300, 525.000], ["TopMetal1", 1083.300, 675.000], ["TopMetal1", 1083.300, 825.000], ["TopMetal1", 1083.300, 975.000], ["TopMetal1", 1083.300, 1125.000],
  ["TopMetal1", 1158.300, 75.000], ["TopMetal1", 1158.300, 225.000], ["TopMetal1", 1158.300, 375.000], ["TopMetal1", 1158.300, 525.000], ["TopMetal1", 1158.300, 675.000], ["TopMetal1", 1158.300, 825.000], ["TopMetal1", 1158.300, 975.000], ["TopMetal1", 1158.300, 1125.000],
  ["TopMetal1", 1233.300, 75.000], ["TopMetal1", 1233.300, 225.000], ["TopMetal1", 1233.300, 375.000], ["TopMetal1", 1233.300, 525.000], ["TopMetal1", 1233.300, 675.000], ["TopMetal1", 1233.300, 825.000],
  ["TopMetal1", 1308.300, 75.000], ["TopMetal1", 1308.300, 225.000], ["TopMetal1", 1308.300, 375.000], ["TopMetal1", 1308.300, 525.000], ["TopMetal1", 1308.300, 675.000], ["TopMetal1", 1308.300, 825.000],
  ["TopMetal1", 1383.300, 75.000], ["TopMetal1", 1383.300, 225.000], ["TopMetal1", 1383.300, 375.000], ["TopMetal1", 1383.300, 525.000], ["TopMetal1", 1383.300, 675.000], ["TopMetal1", 1383.300, 825.000],
  ["TopMetal1", 1458.300, 75.000], ["TopMetal1", 1458.300, 225.000], ["TopMetal1", 1458.300, 375.000], ["TopMetal1", 1458.300, 525.000], ["TopMetal1", 1458.300, 675.000], ["TopMetal1", 1458.300, 825.000],
  ["TopMetal1", 1533.300, 75.000], ["TopMetal1", 1533.300, 225.000], ["TopMetal1", 1533.300, 375.000], ["TopMetal1", 1533.300, 525.000], ["TopMetal1", 1533.300, 675.000], ["TopMetal1", 1533.300, 825.000],
]
sources.VSS = [
  ["TopMetal1", 40.500, 75.000], ["TopMetal1", 40.500, 225.000], ["TopMetal1", 40.500, 375.000], ["TopMetal1", 40.500, 525.000], ["TopMetal1", 40.500, 675.000], ["TopMetal1", 40.500, 825.000], ["TopMetal1", 40.500, 975.000], ["TopMetal1", 40.500, 1125.000],
  ["TopMetal1", 115.500, 75.000], ["TopMetal1", 115.500, 225.000], ["TopMetal1", 115.500, 375.000], ["TopMetal1", 115.500, 525.000], ["TopMetal1", 115.500, 675.000], ["TopMetal1", 115.500, 825.000], ["TopMetal1", 115.500, 975.000], ["TopMetal1", 115.500, 1125.000],
  ["TopMetal1", 190.500, 75.000], ["TopMetal1", 190.500, 225.000], ["TopMetal1", 190.500, 375.000], ["TopMetal1", 190.500, 525.000], ["TopMetal1", 190.500, 675.000], ["TopMetal1", 190.500, 825.000], ["TopMetal1", 190.500, 975.000], ["TopMetal1", 190.500, 1125.000],
  ["TopMetal1", 265.500, 75.000], ["TopMetal1", 265.500, 225.000], ["TopMetal1", 265.500, 375.000], ["TopMetal1", 265.500, 525.000], ["TopMetal1", 265.500, 675.000], ["TopMetal1", 265.500, 825.000], ["TopMetal1", 265.500, 975.000], ["TopMetal1", 265.500, 1125.000],
  ["TopMetal1", 340.500, 75.000], ["TopMetal1", 340.500, 225.000], ["TopMetal1", 340.500, 375.000], ["TopMetal1", 340.500, 525.000], ["TopMetal1", 340.500, 675.000], ["TopMetal1", 340.500, 825.000], ["TopMetal1", 340.500, 975.000], ["TopMetal1", 340.500, 1125.000],
  ["TopMetal1", 415.500, 75.000], ["TopMetal1", 415.500, 225.000], ["TopMetal1", 415.500, 375.000], ["TopMetal1", 415.500, 525.000], ["TopMetal1", 415.500, 675.000], ["TopMetal1", 415.500, 825.000], ["TopMetal1", 415.500, 975.000], ["TopMetal1", 415.500, 1125.000],
  ["TopMetal1", 490.500, 75.000], ["TopMetal1", 490.500, 225.000], ["TopMetal1", 490.500, 375.000], ["TopMetal1", 490.500, 525.000], ["TopMetal1", 490.500, 675.000], ["TopMetal1", 490.500, 825.000], ["TopMetal1", 490.500, 975.000], ["TopMetal1", 490.500, 1125.000],
  ["TopMetal1", 565.500, 75.000], ["TopMetal1", 565.500, 225.000], ["TopMetal1", 565.500, 375.000], ["TopMetal1", 565.500, 525.000], ["TopMetal1", 565.500, 675.000], ["TopMetal1", 565.500, 825.000], ["TopMetal1", 565.500, 975.000], ["TopMetal1", 565.500, 1125.000],
  ["TopMetal1", 640.500, 75.000], ["TopMetal1", 640.500, 225.000], ["TopMetal1", 640.500, 375.000], ["TopMetal1", 640.500, 525.000], ["TopMetal1", 640.500, 675.000], ["TopMetal1", 640.500, 825.000], ["TopMetal1", 640.500, 975.000], ["TopMetal1", 640.500, 1125.000],
  ["TopMetal1", 715.500, 75.000], ["TopMetal1", 715.500, 225.000], ["TopMetal1", 715.500, 375.000], ["TopMetal1", 715.500, 525.000], ["TopMetal1", 715.500, 675.000], ["TopMetal1", 715.500, 825.000], ["TopMetal1", 715.500, 975.000], ["TopMetal1", 715.500, 1125.000],
  ["TopMetal1", 790.500, 75.000], ["TopMetal1", 790.500, 225.000], ["TopMetal1", 790.500, 375.000], ["TopMetal1", 790.500, 525.000], ["TopMetal1", 790.500, 675.000], ["TopMetal1", 790.500, 825.000], ["TopMetal1", 790.500, 975.000], ["TopMetal1", 790.500, 1125.000],
  ["TopMetal1", 865.500, 75.000], ["TopMetal1", 865.500, 225.000], ["TopMetal1", 865.500, 375.000], ["TopMetal1", 865.500, 525.000], ["TopMetal1", 865.500, 675.000], ["TopMetal1", 865.500, 825.000], ["TopMetal1", 865.500, 975.000], ["TopMetal1", 865.500, 1125.000],
  ["TopMetal1", 940.500, 75.000], ["TopMetal1", 940.500, 225.000], ["TopMetal1", 940.500, 375.000], ["TopMetal1", 940.500, 525.000], ["TopMetal1", 940.500, 675.000], ["TopMetal1", 940.500, 825.000], ["TopMetal1", 940.500, 975.000], ["TopMetal1", 940.500, 1125.000],
  ["TopMetal1", 1015.500, 75.000], ["TopMetal1", 1015.500, 225.000], ["TopMetal1", 1015.500, 375.000], ["TopMetal1", 1015.500, 525.000], ["TopMetal1", 1015.500, 675.000], ["TopMetal1", 1015.500, 825.000], ["TopMetal1", 1015.500, 975.000], ["TopMetal1", 1015.500, 1125.000],
  ["TopMetal1", 1090.500, 75.000], ["TopMetal1", 1090.500, 225.000], ["TopMetal1", 1090.500, 375.000], ["TopMetal1", 1090.500, 525.000], ["TopMetal1", 1090.500, 675.000], ["TopMetal1", 1090.500, 825.000], ["TopMetal1", 1090.500, 975.000], ["TopMetal1", 1090.500, 1125.000],
  ["TopMetal1", 1165.500, 75.000], ["TopMetal1", 1165.500, 225.000], ["TopMetal1", 1165.500, 375.000], ["TopMetal1", 1165.500, 525.000], ["TopMetal1", 1165.500, 675.000], ["TopMetal1", 1165.500, 825.000], ["TopMetal1", 1165.500, 975.000], ["TopMetal1", 1165.500, 1125.000],
  ["TopMetal1", 1240.500, 75.000], ["TopMetal1", 1240.500, 225.000], ["TopMetal1", 1240.500, 375.000], ["TopMetal1", 1240.500, 525.000], ["TopMetal1", 1240.500, 675.000], ["TopMetal1", 1240.500, 825.000],
  ["TopMetal1", 1315.500, 75.000], ["TopMetal1", 1315.500, 225.000], ["TopMetal1", 1315.500, 375.000], ["TopMetal1", 1315.500, 525.000], ["TopMetal1", 1315.500, 675.000], ["TopMetal1", 1315.500, 825.000],
  ["TopMetal1", 1390.500, 75.000], ["TopMetal1", 1390.500, 225.000], ["TopMetal1", 1390.500, 375.000], ["TopMetal1", 1390.500, 525.000], ["TopMetal1", 1390.500, 675.000], ["TopMetal1", 1390.500, 825.000],
  ["TopMetal1", 1465.500, 75.000], ["TopMetal1", 1465.500, 225.000], ["TopMetal1", 1465.500, 375.000], ["TopMetal1", 1465.500, 525.000], ["TopMetal1", 1465.500, 675.000], ["TopMetal1", 1465.500, 825.000],
  ["TopMetal1", 1540.500, 75.000], ["TopMetal1", 1540.500, 225.000], ["TopMetal1", 1540.500, 375.000], ["TopMetal1", 1540.500, 525.000], ["TopMetal1", 1540.500, 675.000], ["TopMetal1", 1540.500, 825.000],
]
