include = "signoff/coder_lane.limits.toml"
design = "designs/coder_lane.json"

[files]
synth = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/1_2_yosys.v"
def = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/6_final.def"
gds = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/coder_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coder_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the lane's scan segment is stitched by the layout flow after placement"

# Budgets at the lane's edge, from the mean clock arrival: the top spends 40%
# of the period on either side
[[timing.port]]
name = "*"
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's scan ports stand in the RTL as the partition's interface; test_mode is read only at the top"
