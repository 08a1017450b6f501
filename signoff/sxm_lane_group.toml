# Lane-group partition sign-off
include = "signoff/sxm_lane_group.limits.toml"
design = "designs/sxm_lane_group.json"

[files]
synth = "build/sxm_lane_group/synth/netlist.v"
def = "build/sxm_lane_group/final/final.def"
gds = "build/sxm_lane_group/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sxm_lane_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxm_lane_group_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a DLLx1 lockup latch, open while the clock is low, so that the next partition or the slice's scan pin takes the last bit half a shift cycle later"
