# Keatite-SCU top level of release 1.2.2, the bridge answer fix, implementation settings
include = ["signoff/scu.limits.toml", "signoff/scu_power.toml"]
design = "$eco_src/design.json"
patience = 4

# The fixed lane's sign-off run, whose drc and lvs passed on the lane's filled stream
[vars]
# The sources of release 1.2.2, which make answer-source writes
eco_src = "build/answer/src"
lane_signoff = "build/signoff/lane_metal"

# The resynthesized RTL of release 1.2.2
[files]
synth = "build/answer/scu/synth.v"
odb = "build/answer/scu/final.odb"
gds = "build/answer/scu/views/keatite_scu.gds"

# Release 1.2.1 is the start. The fix is made by wiring alone, on the release's spare tie cells and gates.
[frozen]
start = "build/metal/scu/final.odb"
keep = ["pins", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only fix on the top of release 1.2.1: the ports, outline and placement stay, no cell is added, removed, moved or resized, the base layers stay as released and the clock tree keeps its cells. Only the changed nets are routed, with every other net held, and a released net that loses or gains a pin is rerouted whole below TopMetal1, so the grid layers from TopVia1 up stay as released"

# Nothing added, moved, removed or resized, and only the stage's changed nets rerouted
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
max = 18

# The filled stream of the whole die, as handed off
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/scu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scu/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "scu_lane"
lef = "build/metal/lane/views/scu_lane.lef"
gds = "build/metal/lane/views/scu_lane.gds"
lib = { slow = "build/metal/lane/views/scu_lane_slow.lib", typical = "build/metal/lane/views/scu_lane_typ.lib", fast = "build/metal/lane/views/scu_lane_fast.lib" }
report = "$lane_signoff/report.json"

# Scan ports stand in the RTL; chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_sdfrbpq_*/SCE" = 0, "u_lane2/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement. In functional mode every scan flop's SCE is 0: the internal scan enable that drives it (scan_enable_reg) resets to 0 and loads 0 on every clk edge while test_mode is low. Stitching puts the top's own segment between lanes 1 and 2, so lane 2's scan inputs come from the top's lockup latches where the RTL joins them to lane 1's scan outputs; with the scan enable at 0 no lane reads them"

# Scan structure and unused bus bits
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of every top scan segment, transparent while the top branch clock is low"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register field is above bit 15, so the APB bridge carries only the low half of the write data"

# Resets: synchronized in func, taken straight from the pins in the test modes
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside pins, released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in test mode the bypass muxes take every internal reset straight from its pin, so that shifting never resets anything; both resets stay high from the rise of test_mode until it has fallen (Keatite-SCU specification, Resets), so no reset edge reaches a flip-flop in shift or capture"

# Test pads. scan_en is held by case analysis in every mode, so only scan_clk is seen to cross.
[[crossing]]
scheme = "synchroniser"
from = ["scan_clk"]
reason = "shift pacing from a test pad, asynchronous to clk, taken through a two-flop synchronizer ahead of the branch gates"

# APB bridge and clock switch, between clk and pclk in func
[[crossing]]
scheme = "synchroniser"
from = ["requesting_reg", "u_apb_bridge.acknowledge_reg", "u_apb_bridge.busy_reg", "running_reg"]
reason = "the bridge's four-phase handshake (request, acknowledge, busy) and the core's ready flag, each through a two-flop synchronizer into the other clock"

# The switch's core enable would cross back into pclk, but it is held in every mode (low in func, high in the test modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_clock_switch.apb_enable_reg"]
reason = "the clock switch's handshake: the core side opens its gate only once a two-flop synchronizer on the free clk shows the APB gate closed"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write_reg", "u_apb_bridge.held_address[*]_reg", "u_apb_bridge.held_wdata[*]_reg"]
reason = "the request is held on the APB side from before requesting rises until the access finishes, and the core side takes it through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["answer_data[*]_reg"]
to = ["prdata[*]_reg"]
reason = "the answer is loaded on the core side in the cycle that sets acknowledge and has no reset, so it holds until the next answer, which needs a new request. The APB side loads prdata only once the synchronized acknowledge is seen"

# Chain ends: a top scan segment that ends on a prdata register (pclk in func) ahead of its lockup latch (clk)
# Segments are stitched by location, so which of the eight latches follow a prdata register depends on placement.
[[crossing]]
scheme = "other"
from = ["prdata[*]_reg"]
to = ["scan_lockup_*"]
modes = ["func"]
reason = "scan path only: each lockup latch passes the last flop of a top scan segment to lane 2's scan inputs, which lane 2 reads only while shifting in test mode, where the APB side runs on clk; in func the scan enable is 0 and nothing reads the latches"

[[goal]]
figure = "bench_phase_latency_cycles"
max = 8

[[timing.port]]
name = ["sample_word*", "strobe_word*"]
modes = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["expect_data*", "expect_valid"]
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["capture_data*", "capture_fail*", "capture_valid"]
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.clock]]
name = "pclk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# The committed feed points are the ones the grid script writes
[[rebuilt]]
committed = "signoff/scu_power.toml"
built = "build/scu/power_sources.toml"
