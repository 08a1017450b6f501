# Lane-group partition sign-off, 1 GHz grade
include = "signoff/sxm_lane_group_1ghz.limits.toml"
design = "designs/sxm_lane_group_1ghz.json"

[files]
synth = "build/sxm_lane_group_1ghz/synth/netlist.v"
def = "build/sxm_lane_group_1ghz/final/final.def"
gds = "build/sxm_lane_group_1ghz/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sxm_lane_group_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxm_lane_group_1ghz_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The slice's pattern table, built only for the bench around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a DLLx1 lockup latch, open while the clock is low, so that the next partition or the slice's scan pin takes the last bit half a shift cycle later"

# Port budgets of the partition at 1 GHz, derived in its constraints from the top's
# timing as built

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "in_data*"
input_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_valid"
input_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.78]
load_ff = 4

[[timing.port]]
name = "xbar_data*"
output_ns = [0.0, 0.4]
load_ff = 4

[[timing.port]]
name = "collision"
output_ns = [0.0, 0.4]
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ing_*"
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "egr_*"
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mid_data*"
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fill*"
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4
