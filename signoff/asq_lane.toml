include = "signoff/asq_lane.limits.toml"
design = "designs/asq_lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# the staging SRAM stands in the top, which the lane's bench simulates around it
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/asq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asq_lane_shift.sdc"]

# lane ports are timed against the top's floorplan budget (the specification, section Lane port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the chains exist only in the layout"

[[allow]]
what = "unread_input"
names = ["rd_cmd_rows[6]"]
reason = "a read command carries 1 to 64 rows, so the port needs seven bits, but the lane counts to the last row index (rows - 1), whose six bits do not depend on bit 6"
