kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.0 }

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
input_ns = [0.0, 1.28]
output_ns = [0.0, 1.28]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_payload_gbps"
min = 17.0

# outline at RTL freeze: eight lanes at 58% with 10.4 um channels and the spine above them (959.04 x 183.60 um),
# with room for one more 2.16 um step of the spine's height
[[goal]]
figure = "die_area_um2"
max = 178200.0
