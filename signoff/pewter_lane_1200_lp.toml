include = "signoff/pewter_lane_1200_lp.limits.toml"
design = "designs/pewter_lane_1200_lp.json"

[files]
synth = "build/1200_lp/pewter_lane/1_synth.v"
def = "build/1200_lp/pewter_lane/final/final.def"
gds = "build/1200_lp/pewter_lane/final/pewter_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/1200/pewter_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/pewter_lane.shift.sdc"]

# port budgets: every port is registered inside the lane, and the top gets 553 ps of each cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.553]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# simulated by the top bench, in which this level stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# simulated by the top bench, in which this level stands
[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# the band region is the current frame's event's, so the lag stream's region fields are not read
[[allow]]
what = "unread_input"
names = ["ring_lag_rsp_data[26]", "ring_lag_rsp_data[27]", "ring_lag_rsp_data[28]", "ring_lag_rsp_data[29]", "ring_lag_rsp_data[30]", "ring_lag_rsp_data[31]", "ring_lag_rsp_data[58]", "ring_lag_rsp_data[59]", "ring_lag_rsp_data[60]", "ring_lag_rsp_data[61]", "ring_lag_rsp_data[62]", "ring_lag_rsp_data[63]"]
reason = "a match adds into the region of the current frame's event, so the region ids of the lag frame's events are never used"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chain is stitched by location after the first global placement"

# release 2.1 drops into release 2.0's slot
[frozen]
start = "build/1200/pewter_lane/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
