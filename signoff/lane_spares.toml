# Keatite-SCU lane partition with spare cells, implementation settings
include = ["signoff/lane.limits.toml"]
design = "$eco_src/designs/lane.json"
patience = 2

[vars]
# The patched sources, which make eco-source writes
eco_src = "build/eco/src"

# The spares are in no RTL, so the netlist to compare is release 1.1's
[files]
synth = "build/eco/lane/synth.v"
odb = "build/spares/lane/final.odb"
gds = "build/spares/lane/views/scu_lane.gds"

# Release 1.1 is the start. The spares take free sites and are tied on Metal1 to Metal3.
[frozen]
start = "build/eco/lane/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_*"]
reason = "spare cells added to the routed lane of release 1.1, so that a later fix needs metal layers alone: the top places the lane four times and is not rebuilt, so its pins and outline stay, no released cell moves and the clock tree keeps its cells and sinks. The excepted cells are the spares and their tie cells, which are new, never clocked and in no chain. Their tie nets are routed on Metal1 to Metal3 with every released net held, so Via3 and every layer above stay as released. Via2 and Metal3 gain tie wiring, because with Metal1 and Metal2 alone the router left markers where released Metal2 takes up to half the tracks over the spares"

# The lane bench, which times the fail mask at the lane bus edges that the top's bench cannot see
[[extra_bench]]
top = "lane_mask_tb"
files = ["$eco_src/tb/lane_mask_tb.sv"]
plusargs = ["+test=fail_mask"]

# From the spare plan: 15 groups of 18 cells, and nothing released moved, removed or resized
[[goal]]
figure = "cells_added"
max = 270

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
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
