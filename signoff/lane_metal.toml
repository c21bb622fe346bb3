# Keatite-SCU lane partition of release 1.2.1, the metal-only fix, implementation settings
include = ["signoff/lane.limits.toml"]
design = "$eco_src/designs/lane.json"
patience = 2

[vars]
# The sources of release 1.2.1, which make metal-source writes
eco_src = "build/metal/src"

# The resynthesized RTL of release 1.2.1
[files]
synth = "build/metal/lane/synth.v"
odb = "build/metal/lane/final.odb"
gds = "build/metal/lane/views/scu_lane.gds"

# Release 1.2 is the start. Every new gate and register is a spare, joined by wiring alone.
[frozen]
start = "build/spares/lane/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only fix on the lane of release 1.2: the top places the lane four times and is not rebuilt, so its pins and outline stay, no cell is added, removed, moved or resized, the base layers stay as released and the clock tree keeps its cells and sinks. The slip mask takes 32 spare gates. Only the changed nets are routed, with every other net held, and a released net that gains a spare input is rerouted whole, on Metal1 to Metal5 as the lane was routed, so the grid layers from TopVia1 up stay as released"

[[extra_bench]]
top = "lane_mask_tb"
files = ["$eco_src/tb/lane_mask_tb.sv"]
plusargs = ["+test=fail_mask"]

# From the fix plan: nothing added, moved, removed or resized, and only the stage's changed nets rerouted
# From the fix plan: nothing added, moved, removed or resized, and only the stage's changed nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 93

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
