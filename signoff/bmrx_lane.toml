include = "signoff/bmrx_lane.limits.toml"
design = "designs/bmrx_lane.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# power on the bench's first run over the whole run, the basis of release 2.0's goal
[power]
workload = "test=bursts"

# release 2.0's goal, 15% below release 1.1's 17.18 mW on the same run (doc/release.rst)
[[goal]]
figure = "power_mw"
max = 14.6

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
module = "lane_derotator"
text = ["default: cosine = 8'sd0;"]
reason = "The quarter-wave table is read at rest (0 to 63) and at 64 - rest (1 to 64) of a 6-bit rest, so its 7-bit index never exceeds 64."

# dsp and ring resets while the acquisition is idle, each followed by slots compared with the lane model, and
# the failed count past 256 missed preambles, with the acquisition's tap mask checked in every cycle
[[extra_bench]]
top = "bmrx_lane_reset_tb"
files = ["tb/extra/lane_acquisition_mask_check.sv", "tb/extra/bmrx_lane_reset_tb.sv"]
inc = ["tb"]
plusargs = ["+test=dsp_idle", "+test=ring_idle", "+test=fail_count"]

# slots after an early slot_end, with the lane clock gated as the top gates it, against a free-running twin; cuts in
# training; bursts at d = 0 and 1 whose level rises at the second preamble half, and bursts at d = 63 and 64; slots
# whose last seed word comes after the seed check, up to the late-seed count's limit of 255
[[extra_bench]]
top = "bmrx_lane_slots_tb"
files = ["tb/extra/bmrx_lane_slots_tb.sv"]
inc = ["tb"]
plusargs = ["+test=gated_end", "+test=training_cut", "+test=window_repeat", "+test=slot_clock", "+test=second_half", "+test=repeat_phase", "+test=late_seed"]
