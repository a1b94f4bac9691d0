include = "signoff/heron_bmrx.limits.toml"
design = "design.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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

# the chip's bumps: each rail on a 50 um grid (VDD from 25 um, VSS from 50 um), a point on every M9 strap of the rail under each 16 um bump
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
    ["M9", 822.29, 25.00], ["M9", 827.29, 25.00], ["M9", 22.29, 75.00], ["M9", 27.29, 75.00],
    ["M9", 72.29, 75.00], ["M9", 77.29, 75.00], ["M9", 122.29, 75.00], ["M9", 127.29, 75.00],
    ["M9", 172.29, 75.00], ["M9", 177.29, 75.00], ["M9", 222.29, 75.00], ["M9", 227.29, 75.00],
    ["M9", 272.29, 75.00], ["M9", 277.29, 75.00], ["M9", 322.29, 75.00], ["M9", 327.29, 75.00],
    ["M9", 372.29, 75.00], ["M9", 377.29, 75.00], ["M9", 422.29, 75.00], ["M9", 427.29, 75.00],
    ["M9", 472.29, 75.00], ["M9", 477.29, 75.00], ["M9", 522.29, 75.00], ["M9", 527.29, 75.00],
    ["M9", 572.29, 75.00], ["M9", 577.29, 75.00], ["M9", 622.29, 75.00], ["M9", 627.29, 75.00],
    ["M9", 672.29, 75.00], ["M9", 677.29, 75.00], ["M9", 722.29, 75.00], ["M9", 727.29, 75.00],
    ["M9", 772.29, 75.00], ["M9", 777.29, 75.00], ["M9", 822.29, 75.00], ["M9", 827.29, 75.00],
    ["M9", 22.29, 125.00], ["M9", 27.29, 125.00], ["M9", 72.29, 125.00], ["M9", 77.29, 125.00],
    ["M9", 122.29, 125.00], ["M9", 127.29, 125.00], ["M9", 172.29, 125.00], ["M9", 177.29, 125.00],
    ["M9", 222.29, 125.00], ["M9", 227.29, 125.00], ["M9", 272.29, 125.00], ["M9", 277.29, 125.00],
    ["M9", 322.29, 125.00], ["M9", 327.29, 125.00], ["M9", 372.29, 125.00], ["M9", 377.29, 125.00],
    ["M9", 422.29, 125.00], ["M9", 427.29, 125.00], ["M9", 472.29, 125.00], ["M9", 477.29, 125.00],
    ["M9", 522.29, 125.00], ["M9", 527.29, 125.00], ["M9", 572.29, 125.00], ["M9", 577.29, 125.00],
    ["M9", 622.29, 125.00], ["M9", 627.29, 125.00], ["M9", 672.29, 125.00], ["M9", 677.29, 125.00],
    ["M9", 722.29, 125.00], ["M9", 727.29, 125.00], ["M9", 772.29, 125.00], ["M9", 777.29, 125.00],
    ["M9", 822.29, 125.00], ["M9", 827.29, 125.00],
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
    ["M9", 44.79, 100.00], ["M9", 49.79, 100.00], ["M9", 54.79, 100.00], ["M9", 94.79, 100.00],
    ["M9", 99.79, 100.00], ["M9", 104.79, 100.00], ["M9", 144.79, 100.00], ["M9", 149.79, 100.00],
    ["M9", 154.79, 100.00], ["M9", 194.79, 100.00], ["M9", 199.79, 100.00], ["M9", 204.79, 100.00],
    ["M9", 244.79, 100.00], ["M9", 249.79, 100.00], ["M9", 254.79, 100.00], ["M9", 294.79, 100.00],
    ["M9", 299.79, 100.00], ["M9", 304.79, 100.00], ["M9", 344.79, 100.00], ["M9", 349.79, 100.00],
    ["M9", 354.79, 100.00], ["M9", 394.79, 100.00], ["M9", 399.79, 100.00], ["M9", 404.79, 100.00],
    ["M9", 444.79, 100.00], ["M9", 449.79, 100.00], ["M9", 454.79, 100.00], ["M9", 494.79, 100.00],
    ["M9", 499.79, 100.00], ["M9", 504.79, 100.00], ["M9", 544.79, 100.00], ["M9", 549.79, 100.00],
    ["M9", 554.79, 100.00], ["M9", 594.79, 100.00], ["M9", 599.79, 100.00], ["M9", 604.79, 100.00],
    ["M9", 644.79, 100.00], ["M9", 649.79, 100.00], ["M9", 654.79, 100.00], ["M9", 694.79, 100.00],
    ["M9", 699.79, 100.00], ["M9", 704.79, 100.00], ["M9", 744.79, 100.00], ["M9", 749.79, 100.00],
    ["M9", 754.79, 100.00], ["M9", 794.79, 100.00], ["M9", 799.79, 100.00], ["M9", 804.79, 100.00],
    ["M9", 44.79, 150.00], ["M9", 49.79, 150.00], ["M9", 54.79, 150.00], ["M9", 94.79, 150.00],
    ["M9", 99.79, 150.00], ["M9", 104.79, 150.00], ["M9", 144.79, 150.00], ["M9", 149.79, 150.00],
    ["M9", 154.79, 150.00], ["M9", 194.79, 150.00], ["M9", 199.79, 150.00], ["M9", 204.79, 150.00],
    ["M9", 244.79, 150.00], ["M9", 249.79, 150.00], ["M9", 254.79, 150.00], ["M9", 294.79, 150.00],
    ["M9", 299.79, 150.00], ["M9", 304.79, 150.00], ["M9", 344.79, 150.00], ["M9", 349.79, 150.00],
    ["M9", 354.79, 150.00], ["M9", 394.79, 150.00], ["M9", 399.79, 150.00], ["M9", 404.79, 150.00],
    ["M9", 444.79, 150.00], ["M9", 449.79, 150.00], ["M9", 454.79, 150.00], ["M9", 494.79, 150.00],
    ["M9", 499.79, 150.00], ["M9", 504.79, 150.00], ["M9", 544.79, 150.00], ["M9", 549.79, 150.00],
    ["M9", 554.79, 150.00], ["M9", 594.79, 150.00], ["M9", 599.79, 150.00], ["M9", 604.79, 150.00],
    ["M9", 644.79, 150.00], ["M9", 649.79, 150.00], ["M9", 654.79, 150.00], ["M9", 694.79, 150.00],
    ["M9", 699.79, 150.00], ["M9", 704.79, 150.00], ["M9", 744.79, 150.00], ["M9", 749.79, 150.00],
    ["M9", 754.79, 150.00], ["M9", 794.79, 150.00], ["M9", 799.79, 150.00], ["M9", 804.79, 150.00],
]
