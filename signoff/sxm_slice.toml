# Slice top sign-off
include = "signoff/sxm_slice.limits.toml"
design = "design.json"

[files]
synth = "build/sxm_slice/synth/netlist.v"
def = "build/sxm_slice/final/final.def"
gds = "build/sxm_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sxm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxm_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "sxm_lane_group"
lef = "build/sxm_lane_group/views/sxm_lane_group.lef"
gds = "build/sxm_lane_group/final/final.gds"
lib = { slow = "build/sxm_lane_group/views/sxm_lane_group_slow.lib", typical = "build/sxm_lane_group/views/sxm_lane_group_typical.lib", fast = "build/sxm_lane_group/views/sxm_lane_group_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after the first global placement"
