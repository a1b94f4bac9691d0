include = "signoff/heron_bmrx.limits.toml"
design = "design.json"

# the layout folder can be pointed at a saved copy of a run with -D layout=FOLDER
[vars]
layout = "build/top"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/heron_bmrx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/heron_bmrx.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "bmrx_lane"
lef = "build/lane/bmrx_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/bmrx_lane_SS.lib", typical = "build/lane/bmrx_lane_TT.lib", fast = "build/lane/bmrx_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage = "layout"
reason = "the top's own two chains are stitched after placement, and scan flops are swapped in after the floorplan"

# the chain ports are quiet in the functional mode, where the top gives them a third of the period outside
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where the top's last chain passes from one clock tree to the next"

# crossings between mac_clk, ring_clk and dsp_clk
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "mac_rst_n", "ring_rst_n"]
to = ["u_reset_control.u_dsp_sync.u_sync.meta", "u_reset_control.u_mac_sync.u_sync.meta", "u_reset_control.u_ring_sync.u_sync.meta"]
reason = "each reset port enters through a two-flop synchronizer on its own clock, and every load takes the reset from pipelined flops after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_grant_ingress.write_gray", "u_grant_ingress.read_gray"]
reason = "Gray-coded pointers of the grant FIFO, each bit into a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_grant_ingress.mac_request", "u_grant_ingress.mac_acknowledge", "u_grant_ingress.dsp_request", "u_grant_ingress.dsp_acknowledge"]
reason = "request and acknowledge levels of the grant FIFO's flush handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_grant_ingress.memory"]
to = ["u_grant_ingress.word_q"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows as written and held until the read pointer passes them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cfg.req", "u_ring_node.u_cfg.ack", "u_ring_node.u_cfg.resend", "u_ring_node.u_status.req", "u_ring_node.u_status.ack", "u_ring_node.u_access.req", "u_ring_node.u_access.ack", "u_ring_node.u_access.dsp_busy"]
reason = "request, acknowledge and busy levels of the ring node's settings, status and access handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_cfg.committed", "u_ring_node.u_status.held", "u_ring_node.u_access.held"]
reason = "held settings, status snapshot and access result, copied only while the synchronized request or acknowledge shows them stable"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.lane_q", "u_ring_node.cmd_q", "u_ring_node.addr_q", "u_ring_node.wdata_q"]
reason = "leaf store access fields, held in ring_clk registers from before the access request until after its done, and used by the leaf stores only while the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.cfg_pending"]
reason = "each lane's pending level, a ring_clk register in the lane, into a two-flop synchronizer in clock control before the gate enable"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the lanes' chain inputs are quiet in the functional mode, where scan_en holds every lane flop on its functional input; in shift mode every register runs on scan_clk"

# the chip's bumps, each rail on a 50 um grid (VDD from 25 um, VSS from 50 um): a point on every M9 strap of the rail
# under each 16 um bump. The list is generated from the routed layout by flow/top/power_sources.tcl, which writes it
# to build/top/power_sources.toml.
# release 2.0's goals on the workload run at TT (doc/release.rst): the block with the lanes at their own run's
# figure, and the top's own cells, which are the block less its lanes and SRAMs
[[goal]]
figure = "power_mw"
max = 155.0

[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 13.0

[power]
sources.VDD = [
    ["M9", 22.29, 25.00], ["M9", 27.29, 25.00], ["M9", 72.29, 25.00], ["M9", 77.29, 25.00],
    ["M9", 122.29, 25.00], ["M9", 127.29, 25.00], ["M9", 172.29, 25.00], ["M9", 177.29, 25.00],
    ["M9", 222.29, 25.00], ["M9", 227.29, 25.00], ["M9", 272.29, 25.00], ["M9", 277.29, 25.00],
    ["M9", 322.29, 25.00], ["M9", 327.29, 25.00], ["M9", 372.29, 25.00], ["M9", 377.29, 25.00],
    ["M9", 422.29, 25.00], ["M9", 427.29, 25.00], ["M9", 472.29, 25.00], ["M9", 477.29, 25.00],
    ["M9", 522.29, 25.00], ["M9", 527.29, 25.00], ["M9", 572.29, 25.00], ["M9", 577.29, 25.00],
    ["M9", 622.29, 25.00], ["M9", 627.29, 25.00], ["M9", 672.29, 25.00], ["M9", 677.29, 25.00],
    ["M9", 722.29, 25.00], ["M9", 727.29, 25.00], ["M9", 772.29, 25.00], ["M9", 777.29, 25.00],
    ["M9", 822.29, 25.00], ["M9", 827.29, 25.00], ["M9", 872.29, 25.00], ["M9", 877.29, 25.00],
    ["M9", 922.29, 25.00], ["M9", 927.29, 25.00], ["M9", 22.29, 75.00], ["M9", 27.29, 75.00],
    ["M9", 72.29, 75.00], ["M9", 77.29, 75.00], ["M9", 122.29, 75.00], ["M9", 127.29, 75.00],
    ["M9", 172.29, 75.00], ["M9", 177.29, 75.00], ["M9", 222.29, 75.00], ["M9", 227.29, 75.00],
    ["M9", 272.29, 75.00], ["M9", 277.29, 75.00], ["M9", 322.29, 75.00], ["M9", 327.29, 75.00],
    ["M9", 372.29, 75.00], ["M9", 377.29, 75.00], ["M9", 422.29, 75.00], ["M9", 427.29, 75.00],
    ["M9", 472.29, 75.00], ["M9", 477.29, 75.00], ["M9", 522.29, 75.00], ["M9", 527.29, 75.00],
    ["M9", 572.29, 75.00], ["M9", 577.29, 75.00], ["M9", 622.29, 75.00], ["M9", 627.29, 75.00],
    ["M9", 672.29, 75.00], ["M9", 677.29, 75.00], ["M9", 722.29, 75.00], ["M9", 727.29, 75.00],
    ["M9", 772.29, 75.00], ["M9", 777.29, 75.00], ["M9", 822.29, 75.00], ["M9", 827.29, 75.00],
    ["M9", 872.29, 75.00], ["M9", 877.29, 75.00], ["M9", 922.29, 75.00], ["M9", 927.29, 75.00],
    ["M9", 22.29, 125.00], ["M9", 27.29, 125.00], ["M9", 72.29, 125.00], ["M9", 77.29, 125.00],
    ["M9", 122.29, 125.00], ["M9", 127.29, 125.00], ["M9", 172.29, 125.00], ["M9", 177.29, 125.00],
    ["M9", 222.29, 125.00], ["M9", 227.29, 125.00], ["M9", 272.29, 125.00], ["M9", 277.29, 125.00],
    ["M9", 322.29, 125.00], ["M9", 327.29, 125.00], ["M9", 372.29, 125.00], ["M9", 377.29, 125.00],
    ["M9", 422.29, 125.00], ["M9", 427.29, 125.00], ["M9", 472.29, 125.00], ["M9", 477.29, 125.00],
    ["M9", 522.29, 125.00], ["M9", 527.29, 125.00], ["M9", 572.29, 125.00], ["M9", 577.29, 125.00],
    ["M9", 622.29, 125.00], ["M9", 627.29, 125.00], ["M9", 672.29, 125.00], ["M9", 677.29, 125.00],
    ["M9", 722.29, 125.00], ["M9", 727.29, 125.00], ["M9", 772.29, 125.00], ["M9", 777.29, 125.00],
    ["M9", 822.29, 125.00], ["M9", 827.29, 125.00], ["M9", 872.29, 125.00], ["M9", 877.29, 125.00],
    ["M9", 922.29, 125.00], ["M9", 927.29, 125.00], ["M9", 22.29, 175.00], ["M9", 27.29, 175.00],
    ["M9", 72.29, 175.00], ["M9", 77.29, 175.00], ["M9", 122.29, 175.00], ["M9", 127.29, 175.00],
    ["M9", 172.29, 175.00], ["M9", 177.29, 175.00], ["M9", 222.29, 175.00], ["M9", 227.29, 175.00],
    ["M9", 272.29, 175.00], ["M9", 277.29, 175.00], ["M9", 322.29, 175.00], ["M9", 327.29, 175.00],
    ["M9", 372.29, 175.00], ["M9", 377.29, 175.00], ["M9", 422.29, 175.00], ["M9", 427.29, 175.00],
    ["M9", 472.29, 175.00], ["M9", 477.29, 175.00], ["M9", 522.29, 175.00], ["M9", 527.29, 175.00],
    ["M9", 572.29, 175.00], ["M9", 577.29, 175.00], ["M9", 622.29, 175.00], ["M9", 627.29, 175.00],
    ["M9", 672.29, 175.00], ["M9", 677.29, 175.00], ["M9", 722.29, 175.00], ["M9", 727.29, 175.00],
    ["M9", 772.29, 175.00], ["M9", 777.29, 175.00], ["M9", 822.29, 175.00], ["M9", 827.29, 175.00],
    ["M9", 872.29, 175.00], ["M9", 877.29, 175.00], ["M9", 922.29, 175.00], ["M9", 927.29, 175.00],
]
sources.VSS = [
    ["M9", 44.79, 50.00], ["M9", 49.79, 50.00], ["M9", 54.79, 50.00], ["M9", 94.79, 50.00],
    ["M9", 99.79, 50.00], ["M9", 104.79, 50.00], ["M9", 144.79, 50.00], ["M9", 149.79, 50.00],
    ["M9", 154.79, 50.00], ["M9", 194.79, 50.00], ["M9", 199.79, 50.00], ["M9", 204.79, 50.00],
    ["M9", 244.79, 50.00], ["M9", 249.79, 50.00], ["M9", 254.79, 50.00], ["M9", 294.79, 50.00],
    ["M9", 299.79, 50.00], ["M9", 304.79, 50.00], ["M9", 344.79, 50.00], ["M9", 349.79, 50.00],
    ["M9", 354.79, 50.00], ["M9", 394.79, 50.00], ["M9", 399.79, 50.00], ["M9", 404.79, 50.00],
    ["M9", 444.79, 50.00], ["M9", 449.79, 50.00], ["M9", 454.79, 50.00], ["M9", 494.79, 50.00],
    ["M9", 499.79, 50.00], ["M9", 504.79, 50.00], ["M9", 544.79, 50.00], ["M9", 549.79, 50.00],
    ["M9", 554.79, 50.00], ["M9", 594.79, 50.00], ["M9", 599.79, 50.00], ["M9", 604.79, 50.00],
    ["M9", 644.79, 50.00], ["M9", 649.79, 50.00], ["M9", 654.79, 50.00], ["M9", 694.79, 50.00],
    ["M9", 699.79, 50.00], ["M9", 704.79, 50.00], ["M9", 744.79, 50.00], ["M9", 749.79, 50.00],
    ["M9", 754.79, 50.00], ["M9", 794.79, 50.00], ["M9", 799.79, 50.00], ["M9", 804.79, 50.00],
    ["M9", 844.79, 50.00], ["M9", 849.79, 50.00], ["M9", 854.79, 50.00], ["M9", 894.79, 50.00],
    ["M9", 899.79, 50.00], ["M9", 904.79, 50.00], ["M9", 944.79, 50.00], ["M9", 949.79, 50.00],
    ["M9", 954.79, 50.00], ["M9", 44.79, 100.00], ["M9", 49.79, 100.00], ["M9", 54.79, 100.00],
    ["M9", 94.79, 100.00], ["M9", 99.79, 100.00], ["M9", 104.79, 100.00], ["M9", 144.79, 100.00],
    ["M9", 149.79, 100.00], ["M9", 154.79, 100.00], ["M9", 194.79, 100.00], ["M9", 199.79, 100.00],
    ["M9", 204.79, 100.00], ["M9", 244.79, 100.00], ["M9", 249.79, 100.00], ["M9", 254.79, 100.00],
    ["M9", 294.79, 100.00], ["M9", 299.79, 100.00], ["M9", 304.79, 100.00], ["M9", 344.79, 100.00],
    ["M9", 349.79, 100.00], ["M9", 354.79, 100.00], ["M9", 394.79, 100.00], ["M9", 399.79, 100.00],
    ["M9", 404.79, 100.00], ["M9", 444.79, 100.00], ["M9", 449.79, 100.00], ["M9", 454.79, 100.00],
    ["M9", 494.79, 100.00], ["M9", 499.79, 100.00], ["M9", 504.79, 100.00], ["M9", 544.79, 100.00],
    ["M9", 549.79, 100.00], ["M9", 554.79, 100.00], ["M9", 594.79, 100.00], ["M9", 599.79, 100.00],
    ["M9", 604.79, 100.00], ["M9", 644.79, 100.00], ["M9", 649.79, 100.00], ["M9", 654.79, 100.00],
    ["M9", 694.79, 100.00], ["M9", 699.79, 100.00], ["M9", 704.79, 100.00], ["M9", 744.79, 100.00],
    ["M9", 749.79, 100.00], ["M9", 754.79, 100.00], ["M9", 794.79, 100.00], ["M9", 799.79, 100.00],
    ["M9", 804.79, 100.00], ["M9", 844.79, 100.00], ["M9", 849.79, 100.00], ["M9", 854.79, 100.00],
    ["M9", 894.79, 100.00], ["M9", 899.79, 100.00], ["M9", 904.79, 100.00], ["M9", 944.79, 100.00],
    ["M9", 949.79, 100.00], ["M9", 954.79, 100.00], ["M9", 44.79, 150.00], ["M9", 49.79, 150.00],
    ["M9", 54.79, 150.00], ["M9", 94.79, 150.00], ["M9", 99.79, 150.00], ["M9", 104.79, 150.00],
    ["M9", 144.79, 150.00], ["M9", 149.79, 150.00], ["M9", 154.79, 150.00], ["M9", 194.79, 150.00],
    ["M9", 199.79, 150.00], ["M9", 204.79, 150.00], ["M9", 244.79, 150.00], ["M9", 249.79, 150.00],
    ["M9", 254.79, 150.00], ["M9", 294.79, 150.00], ["M9", 299.79, 150.00], ["M9", 304.79, 150.00],
    ["M9", 344.79, 150.00], ["M9", 349.79, 150.00], ["M9", 354.79, 150.00], ["M9", 394.79, 150.00],
    ["M9", 399.79, 150.00], ["M9", 404.79, 150.00], ["M9", 444.79, 150.00], ["M9", 449.79, 150.00],
    ["M9", 454.79, 150.00], ["M9", 494.79, 150.00], ["M9", 499.79, 150.00], ["M9", 504.79, 150.00],
    ["M9", 544.79, 150.00], ["M9", 549.79, 150.00], ["M9", 554.79, 150.00], ["M9", 594.79, 150.00],
    ["M9", 599.79, 150.00], ["M9", 604.79, 150.00], ["M9", 644.79, 150.00], ["M9", 649.79, 150.00],
    ["M9", 654.79, 150.00], ["M9", 694.79, 150.00], ["M9", 699.79, 150.00], ["M9", 704.79, 150.00],
    ["M9", 744.79, 150.00], ["M9", 749.79, 150.00], ["M9", 754.79, 150.00], ["M9", 794.79, 150.00],
    ["M9", 799.79, 150.00], ["M9", 804.79, 150.00], ["M9", 844.79, 150.00], ["M9", 849.79, 150.00],
    ["M9", 854.79, 150.00], ["M9", 894.79, 150.00], ["M9", 899.79, 150.00], ["M9", 904.79, 150.00],
    ["M9", 944.79, 150.00], ["M9", 949.79, 150.00], ["M9", 954.79, 150.00],
]

[[coverage.exclude]]
module = "lane_acq_frequency"
text = ["if (scale[14]) begin", "else if (scale[13]) begin"]
reason = "The best metric stays below 8192, so its bits 13 and 14 are never set. A correlator's |re| + |im| is at most 32 x 64 = 2048, because |I+Q| + |I-Q| of a 6-bit sample is at most 64, and the four correlators reach 8192 together only if one sample stream matched both preamble sequences at full scale."

[[coverage.exclude]]
module = "lane_burst_ctrl"
text = ["if (seed_check && (seeds_seen < 3'd4) && (late_seeds != 8'hff)) begin"]
reason = "The leaf store puts a slot's last seed word on the lane pins by cycle 7, so no run of the top's benches has a late seed word, and a run that had one would fail at the seed-load assertion in the same module. The lane's slot bench counts late seeds in its run late_seed, with the burst controllers' assertions switched off for the clock edge of each such slot's seed check."

[[coverage.exclude]]
module = "lane_derotator"
text = ["default: cosine = 8'sd0;"]
reason = "The quarter-wave table is read at rest (0 to 63) and at 64 - rest (1 to 64) of a 6-bit rest, so its 7-bit index never exceeds 64."

[[coverage.exclude]]
module = "lane_burst_ctrl"
text = ["if (abort) begin"]
reason = "At the top a slot lasts at least 706 cycles, and a lane finds a burst only at a timing of at most 64 samples, whose first payload sample arrives by cycle 704 of the slot. A slot can end while the lane trains (top run late_burst), but never before that sample, so abort stays low. The lane bench ends slots early through its own slot_end."

# leaf store accesses over the ring whose results must not carry the result before them, setting bytes that
# must keep their values while the other bytes of their lane are written, and bursts at the acquisition window's
# ends in every lane, a second preamble half at d = 0 that must fail and a burst at d = 63 that must be received
[[extra_bench]]
top = "bmrx_access_tb"
files = ["tb/extra/bmrx_access_tb.sv"]
inc = ["tb"]
plusargs = ["+test=access_order", "+test=setting_bytes", "+test=second_half"]
