include = "signoff/coder_lane.limits.toml"
design = "designs/coder_lane.json"

[files]
synth = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/1_2_yosys.v"
def = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/6_final.def"
gds = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/6_final.gds"

# Lane bench with the third context, full-range counts and every page offset,
# which lane 0 of the chip never reaches
[[extra_bench]]
top = "coder_lane_tb"
files = ["tests/lane/coder_lane_tb.sv"]
plusargs = [
  "+vectors=tests/cases/lane/mixed.txt +seed=1",
  "+vectors=tests/cases/lane/offsets.txt +seed=2",
  "+vectors=tests/cases/lane/mixed.txt +seed=3",
  "+vectors=tests/cases/lane/offsets.txt +seed=4",
]

# Pads and SRAMs of the top bench, which tests the lane where it stands
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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
