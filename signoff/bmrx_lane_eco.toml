include = "signoff/bmrx_lane.limits.toml"
design = "$src/designs/bmrx_lane.json"

# release 1.1: the lane of 1.0 with the late-preamble ECO, on the sources that make eco-src patches
[vars]
src = "build/eco/src"
layout = "build/lane_eco"
base = "build/lane"

# The ECO's layout keeps 1.0's synthesized logic outside the changed cones, so the netlist that sign-off compares it
# with is 1.0's synthesis with the ECO's change applied (scripts/eco_synth.py). The patched RTL's own synthesis
# builds the unchanged multipliers in another structure, which the register-by-register comparison leaves undecided.
[files]
synth = "$layout/eco_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO keeps 1.0's ports, pins, outline, placement and clock tree. Its new cells (eco_*) are additions; the
# exceptions are the new register u_acquisition.u_peak.late, which joins the dsp_clk tree as a sink, and the cells of
# 1.0 that the new cones left without loads, which the ECO removes. scripts/eco_except.py writes this list from the
# ECO's change list (build/lane_eco/eco_changes.txt).
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new late-preamble register is a new clock sink, and the listed cells of 1.0 drove only the next-state logic that the ECO replaced, so they were left without loads and removed"
except = [
    "u_acquisition.u_peak.late$_SDFFE_PP0P_", "_30346_", "_30349_", "_30350_", "_30351_", "_30352_",
    "_30353_", "_30355_", "_30357_", "_30359_", "_30361_", "_30363_",
    "_33271_", "_33272_", "_33273_", "_33275_", "_33276_", "_33302_",
    "_33303_", "_33304_", "_33305_", "_33306_", "_33307_", "_33308_",
    "_33316_", "_33317_", "_33322_", "_33324_", "_33325_", "_33326_",
    "_33328_", "_33330_", "_33331_", "_33332_", "_33333_", "_33335_",
    "_33337_", "_33339_", "_33341_", "_33343_", "_33345_", "_33347_",
    "_33349_", "_33351_", "_33353_", "_33355_", "_33357_", "_33359_",
    "_33361_", "_33363_", "_33365_", "_33367_", "_33369_", "_33371_",
    "_33373_", "_33375_", "_33377_", "_33379_", "_33381_", "_33383_",
    "_33385_", "_33387_", "_33389_", "_33391_", "_33393_", "_33395_",
    "_33397_", "_33399_", "_33401_", "_33403_", "_33405_", "_33407_",
    "_33409_", "_33410_", "_33411_", "_33412_", "_33413_", "_33414_",
    "_33415_", "_33758_", "_33759_", "_33760_", "_33761_", "_33762_",
    "_33763_", "_33764_", "_33765_", "_33766_", "_33767_", "_33768_",
    "_33769_", "_33770_", "_33771_", "_33772_", "_33773_", "_33774_",
    "_33775_", "_33776_", "_33777_", "_33778_", "_33779_", "_33780_",
    "_33789_", "_33790_", "_33791_", "_33792_", "_33875_", "_33876_",
    "_33877_", "_33878_", "_33879_", "_33880_", "_33881_", "_33882_",
    "_33883_", "_33884_", "_33885_", "_33886_", "_52414_", "_52415_",
    "_52416_", "_52417_", "_52418_", "_52804_", "_52856_", "_52857_",
    "_52858_", "_52859_", "_52860_", "rebuffer1363", "rebuffer2597", "rebuffer611",
]

# what the ECO may cost, from its estimate before the run (runs/012-late-preamble-eco.rst): about 350 cells added and
# 250 removed, for the new register's guard comparison and the replaced next-state cones of 86 registers
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[[mode]]
name = "func"
sdc = ["constraints/bmrx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmrx_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch where a scan chain passes from the ring_clk tree to the dsp_clk tree"

# port budgets of the lane, as the lane's SDC derives them
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["slot_*", "seed_*", "dsp_rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["sym_*", "wb_*", "busy", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["ring_in_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*", "cfg_pending"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# crossings between the ring and the lane
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cfg.req", "u_ring_node.u_cfg.ack", "u_ring_node.u_cfg.resend", "u_ring_node.u_status.req", "u_ring_node.u_status.ack"]
reason = "request and acknowledge levels of the settings and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_cfg.committed", "u_ring_node.u_status.held"]
reason = "held words, copied only while the synchronized request or acknowledge shows them stable"

[[coverage.exclude]]
module = "lane_acq_frequency"
text = ["if (scale[14]) begin", "else if (scale[13]) begin"]
reason = "The best metric stays below 8192, so its bits 13 and 14 are never set. A correlator's |re| + |im| is at most 32 x 64 = 2048, because |I+Q| + |I-Q| of a 6-bit sample is at most 64, and the four correlators reach 8192 together only if one sample stream matched both preamble sequences at full scale."

[[coverage.exclude]]
module = "lane_burst_ctrl"
text = ["if (seed_check && (seeds_seen < 3'd4) && (late_seeds != 8'hff)) begin"]
reason = "A slot whose four seed words are not all in by cycle 12 fires the seed-load assertion in the same module, which fails the run, so no passing run can count a late seed."

[[coverage.exclude]]
module = "lane_derotator"
text = ["default: cosine = 8'sd0;"]
reason = "The quarter-wave table is read at rest (0 to 63) and at 64 - rest (1 to 64) of a 6-bit rest, so its 7-bit index never exceeds 64."
