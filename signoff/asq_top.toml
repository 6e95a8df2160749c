include = "signoff/asq_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asq_top_func.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/asq_top_lanes_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asq_top_shift.sdc"]

[[macro]]
name = "asq_lane"
lef = "build/lane/asq_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/asq_lane_slow.lib", typical = "build/lane/asq_lane_typical.lib", fast = "build/lane/asq_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan ports enter on the west edge with the AXI and control pins, so they get the AXI budget outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the chains exist only in the layout"
