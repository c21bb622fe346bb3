# Keatite-SCU lane partition after the fail mask ECO, implementation settings
include = ["signoff/lane.limits.toml", "signoff/lane_eco_removed.toml"]
design = "$eco_src/designs/lane.json"
patience = 2

[vars]
# The patched sources, which make eco-source writes
eco_src = "build/eco/src"

[files]
synth = "build/eco/lane/synth.v"
odb = "build/eco/lane/final.odb"
gds = "build/eco/lane/views/scu_lane.gds"

# The released lane is the start. Only new cells are placed, around cells that stay where they are.
[frozen]
start = "build/lane/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the released lane: the top places the lane four times and is not rebuilt, so its pins and outline stay, and no released cell moves. The excepted cells (signoff/lane_eco_removed.toml) are the released logic that the patched fail flags and read data no longer use, removed as dead"

# The lane bench, which times the fail mask at the lane bus edges that the top's bench cannot see
[[extra_bench]]
top = "lane_mask_tb"
files = ["$eco_src/tb/lane_mask_tb.sv"]
plusargs = ["+test=fail_mask"]

# Estimates made before the first ECO run: the fail mask register and its read path, the masked fail
# flags, repair of the new cells, and no released cell moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

# The filled stream, as handed off
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lane/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memory, for the bench that tests the lane where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan ports stand in the RTL; chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement"

[[timing.port]]
name = "sample_word*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "expect_data*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["capture_data*", "capture_fail*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 4.05]

[[timing.port]]
name = ["phase*", "expect_valid", "reg_req*", "trace_freeze"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_rsp*", "evt_slip", "evt_fail"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.0]

# scan_out leaves a lockup latch that opens on the falling edge; the lane keeps 5.0 ns for it and the
# next segment's scan_in has 2.2 ns to its first flop, with 0.3 ns left for the wire between them
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

# Scan structure and unused bus bits
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of every scan chain, transparent while the lane clock is low"

[[allow]]
what = "unread_input"
names = ["reg_req_wdata[8]", "reg_req_wdata[9]", "reg_req_wdata[10]", "reg_req_wdata[11]", "reg_req_wdata[12]", "reg_req_wdata[13]", "reg_req_wdata[14]", "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]", "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "no lane register field is wider than 8 bits, so the upper write data bits of the shared lane bus are not read"

# The reset in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the lane reset comes straight from the chip pin through the bypass mux, and both resets stay high from the rise of test_mode until it has fallen (Keatite-SCU specification, Resets)"
