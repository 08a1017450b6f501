# Slice top sign-off, ERROR_INFO ECO
include = "signoff/sxm_slice.limits.toml"
design = "designs/sxm_slice_eco.json"

[files]
synth = "build/sxm_slice_eco/synth/netlist.v"
def = "build/sxm_slice_eco/final/final.def"
gds = "build/sxm_slice_eco/final/final.gds"

# The ECO starts from the released routed slice. Ports, pins, the outline, every
# released cell's place and the clock tree stay as released. The start is the
# release's DEF, written from its final database in the same session, because
# sign-off's OpenROAD refuses the layout tool's newer database schema.
[frozen]
start = "build/sxm_slice/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New flops of ERROR_INFO and the reset copy, new sinks of the clock tree
  "u_registers.info_cause*", "u_registers.info_index*", "u_registers.group_rst_q*",
  # Cells of the old read-data, reset and acknowledge cones that nothing reads any more,
  # removed (the patch step's list of removed cells)
  "_18707_", "_18708_", "_18712_", "_18713_", "_18714_", "_24069_", "_24070_", "_24071_", "_24072_", "_24075_",
  "_24077_", "_24078_", "_24079_", "_24080_", "_24081_", "_24082_", "_24083_", "_24084_", "_24085_", "_24086_",
  "_24087_", "_24088_", "_24089_", "_24092_", "_24093_", "_24170_", "_24171_", "_24172_", "_24173_", "_24174_",
  "_24175_", "_24176_", "_24177_", "_24178_", "_24179_", "_24180_", "_24181_", "_24182_", "_24183_", "_24184_",
  "_24185_", "_24186_", "_24187_", "_24188_", "_24189_", "_24190_", "_24191_", "_24192_", "_24193_", "_24194_",
  "_24195_", "_24196_", "_24197_", "_24198_", "_24199_", "_24200_", "_24201_", "_24202_", "_24203_", "_24204_",
  "_24237_", "_24304_", "_24305_", "_24315_", "_24316_", "load_slew333662",
]
reason = "ERROR_INFO adds ten flops and the partitions' reset copy one, which are new sinks on existing clock leaves; the read data of eleven bits, the collision flag, the request synchronizer and the core acknowledge get new cones, and their old cones lose the gates that nothing reads any more"

# Figures of the ECO
# Every released cell stays locked while the ECO places, and is held by dont_touch
# while it repairs, so none may move or change size.
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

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



# Crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.forward"]
reason = "the forwarded register-port request enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_ack"]
reason = "the core acknowledge enters regclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_addr", "u_register_port.hold_wdata", "u_register_port.hold_write"]
reason = "held while the forwarded request is high; the core reads them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata"]
to = ["u_register_port.reg_rdata"]
reason = "held from the core acknowledge until the request falls, since rst_n resets neither the acknowledge nor the request synchronizer and the core performs each forwarded access once; regclk loads reg_rdata only when the synchronized acknowledge is high"

# Mutants of the ECO
# The ECO changes sxm_register_file and sxm_slice alone. Every other module of the slice
# is kept free of mutants, so that the draw falls on the changed modules and the new
# logic. Sign-off finds no instance of the partition's modules, the clock gate or the
# pattern RAM wrapper at this level, so they need no entry.
[[mutants.keep]]
module = "sxm_instruction_pipe"
reason = "the ECO leaves it unchanged, and the draw of the base configuration covers it"

[[mutants.keep]]
module = "sxm_lane_group"
reason = "the ECO leaves it unchanged, and the draw of the base configuration covers it"

[[mutants.keep]]
module = "sxm_middle_switches"
reason = "the ECO leaves it unchanged, and the draw of the base configuration covers it"

[[mutants.keep]]
module = "sxm_pattern_table"
reason = "the ECO leaves it unchanged, and the draw of the base configuration covers it"

[[mutants.keep]]
module = "sxm_register_port"
reason = "the ECO leaves it unchanged, and the draw of the base configuration covers it"

[[mutants.keep]]
module = "sxm_sync"
reason = "the ECO leaves it unchanged, and the draw of the base configuration covers it"

# Bumps of the slice column
# Each rail has a bump every second strap of its own on M9 (43.2 um) and every 48 um
# along it, and the two rails are staggered by half a row. The pitch follows from the
# drop on M9 alone: at 1.6 W/mm2 and 0.7 V a strap column 21.6 um wide carries about
# 0.05 mA/um, M9 has 0.25 ohm/um at 1.6 um, and a bump feeding 24 um each way drops
# 0.25 * 0.05e-3 * 24^2 / 2 = 3.6 mV (0.5%), which leaves the rest of the 2.0% for
# M8, M7, the vias and the lower straps. A bump is a 16 um pad, so it feeds its strap
# at three points 6 um apart.
[power]
# Power over the workload run's busy window
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
# Bump pads of the specification, from scripts/bump_sources.py 161.856 405
sources.VSS = [
  ["M9", 29.628, 30.000], ["M9", 29.628, 36.000], ["M9", 29.628, 42.000], ["M9", 35.028, 30.000], ["M9", 35.028, 36.000], ["M9", 35.028, 42.000],
  ["M9", 40.428, 30.000], ["M9", 40.428, 36.000], ["M9", 40.428, 42.000], ["M9", 72.828, 30.000], ["M9", 72.828, 36.000], ["M9", 72.828, 42.000],
  ["M9", 78.228, 30.000], ["M9", 78.228, 36.000], ["M9", 78.228, 42.000], ["M9", 83.628, 30.000], ["M9", 83.628, 36.000], ["M9", 83.628, 42.000],
  ["M9", 116.028, 30.000], ["M9", 116.028, 36.000], ["M9", 116.028, 42.000], ["M9", 121.428, 30.000], ["M9", 121.428, 36.000], ["M9", 121.428, 42.000],
  ["M9", 126.828, 30.000], ["M9", 126.828, 36.000], ["M9", 126.828, 42.000], ["M9", 29.628, 78.000], ["M9", 29.628, 84.000], ["M9", 29.628, 90.000],
  ["M9", 35.028, 78.000], ["M9", 35.028, 84.000], ["M9", 35.028, 90.000], ["M9", 40.428, 78.000], ["M9", 40.428, 84.000], ["M9", 40.428, 90.000],
  ["M9", 72.828, 78.000], ["M9", 72.828, 84.000], ["M9", 72.828, 90.000], ["M9", 78.228, 78.000], ["M9", 78.228, 84.000], ["M9", 78.228, 90.000],
  ["M9", 83.628, 78.000], ["M9", 83.628, 84.000], ["M9", 83.628, 90.000], ["M9", 116.028, 78.000], ["M9", 116.028, 84.000], ["M9", 116.028, 90.000],
  ["M9", 121.428, 78.000], ["M9", 121.428, 84.000], ["M9", 121.428, 90.000], ["M9", 126.828, 78.000], ["M9", 126.828, 84.000], ["M9", 126.828, 90.000],
  ["M9", 29.628, 126.000], ["M9", 29.628, 132.000], ["M9", 29.628, 138.000], ["M9", 35.028, 126.000], ["M9", 35.028, 132.000], ["M9", 35.028, 138.000],
  ["M9", 40.428, 126.000], ["M9", 40.428, 132.000], ["M9", 40.428, 138.000], ["M9", 72.828, 126.000], ["M9", 72.828, 132.000], ["M9", 72.828, 138.000],
  ["M9", 78.228, 126.000], ["M9", 78.228, 132.000], ["M9", 78.228, 138.000], ["M9", 83.628, 126.000], ["M9", 83.628, 132.000], ["M9", 83.628, 138.000],
  ["M9", 116.028, 126.000], ["M9", 116.028, 132.000], ["M9", 116.028, 138.000], ["M9", 121.428, 126.000], ["M9", 121.428, 132.000], ["M9", 121.428, 138.000],
  ["M9", 126.828, 126.000], ["M9", 126.828, 132.000], ["M9", 126.828, 138.000], ["M9", 29.628, 174.000], ["M9", 29.628, 180.000], ["M9", 29.628, 186.000],
  ["M9", 35.028, 174.000], ["M9", 35.028, 180.000], ["M9", 35.028, 186.000], ["M9", 40.428, 174.000], ["M9", 40.428, 180.000], ["M9", 40.428, 186.000],
  ["M9", 72.828, 174.000], ["M9", 72.828, 180.000], ["M9", 72.828, 186.000], ["M9", 78.228, 174.000], ["M9", 78.228, 180.000], ["M9", 78.228, 186.000],
  ["M9", 83.628, 174.000], ["M9", 83.628, 180.000], ["M9", 83.628, 186.000], ["M9", 116.028, 174.000], ["M9", 116.028, 180.000], ["M9", 116.028, 186.000],
  ["M9", 121.428, 174.000], ["M9", 121.428, 180.000], ["M9", 121.428, 186.000], ["M9", 126.828, 174.000], ["M9", 126.828, 180.000], ["M9", 126.828, 186.000],
  ["M9", 29.628, 222.000], ["M9", 29.628, 228.000], ["M9", 29.628, 234.000], ["M9", 35.028, 222.000], ["M9", 35.028, 228.000], ["M9", 35.028, 234.000],
  ["M9", 40.428, 222.000], ["M9", 40.428, 228.000], ["M9", 40.428, 234.000], ["M9", 72.828, 222.000], ["M9", 72.828, 228.000], ["M9", 72.828, 234.000],
  ["M9", 78.228, 222.000], ["M9", 78.228, 228.000], ["M9", 78.228, 234.000], ["M9", 83.628, 222.000], ["M9", 83.628, 228.000], ["M9", 83.628, 234.000],
  ["M9", 116.028, 222.000], ["M9", 116.028, 228.000], ["M9", 116.028, 234.000], ["M9", 121.428, 222.000], ["M9", 121.428, 228.000], ["M9", 121.428, 234.000],
  ["M9", 126.828, 222.000], ["M9", 126.828, 228.000], ["M9", 126.828, 234.000], ["M9", 29.628, 270.000], ["M9", 29.628, 276.000], ["M9", 29.628, 282.000],
  ["M9", 35.028, 270.000], ["M9", 35.028, 276.000], ["M9", 35.028, 282.000], ["M9", 40.428, 270.000], ["M9", 40.428, 276.000], ["M9", 40.428, 282.000],
  ["M9", 72.828, 270.000], ["M9", 72.828, 276.000], ["M9", 72.828, 282.000], ["M9", 78.228, 270.000], ["M9", 78.228, 276.000], ["M9", 78.228, 282.000],
  ["M9", 83.628, 270.000], ["M9", 83.628, 276.000], ["M9", 83.628, 282.000], ["M9", 116.028, 270.000], ["M9", 116.028, 276.000], ["M9", 116.028, 282.000],
  ["M9", 121.428, 270.000], ["M9", 121.428, 276.000], ["M9", 121.428, 282.000], ["M9", 126.828, 270.000], ["M9", 126.828, 276.000], ["M9", 126.828, 282.000],
  ["M9", 29.628, 318.000], ["M9", 29.628, 324.000], ["M9", 29.628, 330.000], ["M9", 35.028, 318.000], ["M9", 35.028, 324.000], ["M9", 35.028, 330.000],
  ["M9", 40.428, 318.000], ["M9", 40.428, 324.000], ["M9", 40.428, 330.000], ["M9", 72.828, 318.000], ["M9", 72.828, 324.000], ["M9", 72.828, 330.000],
  ["M9", 78.228, 318.000], ["M9", 78.228, 324.000], ["M9", 78.228, 330.000], ["M9", 83.628, 318.000], ["M9", 83.628, 324.000], ["M9", 83.628, 330.000],
  ["M9", 116.028, 318.000], ["M9", 116.028, 324.000], ["M9", 116.028, 330.000], ["M9", 121.428, 318.000], ["M9", 121.428, 324.000], ["M9", 121.428, 330.000],
  ["M9", 126.828, 318.000], ["M9", 126.828, 324.000], ["M9", 126.828, 330.000], ["M9", 29.628, 366.000], ["M9", 29.628, 372.000], ["M9", 29.628, 378.000],
  ["M9", 35.028, 366.000], ["M9", 35.028, 372.000], ["M9", 35.028, 378.000], ["M9", 40.428, 366.000], ["M9", 40.428, 372.000], ["M9", 40.428, 378.000],
  ["M9", 72.828, 366.000], ["M9", 72.828, 372.000], ["M9", 72.828, 378.000], ["M9", 78.228, 366.000], ["M9", 78.228, 372.000], ["M9", 78.228, 378.000],
  ["M9", 83.628, 366.000], ["M9", 83.628, 372.000], ["M9", 83.628, 378.000], ["M9", 116.028, 366.000], ["M9", 116.028, 372.000], ["M9", 116.028, 378.000],
  ["M9", 121.428, 366.000], ["M9", 121.428, 372.000], ["M9", 121.428, 378.000], ["M9", 126.828, 366.000], ["M9", 126.828, 372.000], ["M9", 126.828, 378.000]
]
sources.VDD = [
  ["M9", 32.328, 6.000], ["M9", 32.328, 12.000], ["M9", 32.328, 18.000], ["M9", 37.728, 6.000], ["M9", 37.728, 12.000], ["M9", 37.728, 18.000],
  ["M9", 43.128, 6.000], ["M9", 43.128, 12.000], ["M9", 43.128, 18.000], ["M9", 75.528, 6.000], ["M9", 75.528, 12.000], ["M9", 75.528, 18.000],
  ["M9", 80.928, 6.000], ["M9", 80.928, 12.000], ["M9", 80.928, 18.000], ["M9", 86.328, 6.000], ["M9", 86.328, 12.000], ["M9", 86.328, 18.000],
  ["M9", 118.728, 6.000], ["M9", 118.728, 12.000], ["M9", 118.728, 18.000], ["M9", 124.128, 6.000], ["M9", 124.128, 12.000], ["M9", 124.128, 18.000],
  ["M9", 129.528, 6.000], ["M9", 129.528, 12.000], ["M9", 129.528, 18.000], ["M9", 32.328, 54.000], ["M9", 32.328, 60.000], ["M9", 32.328, 66.000],
  ["M9", 37.728, 54.000], ["M9", 37.728, 60.000], ["M9", 37.728, 66.000], ["M9", 43.128, 54.000], ["M9", 43.128, 60.000], ["M9", 43.128, 66.000],
  ["M9", 75.528, 54.000], ["M9", 75.528, 60.000], ["M9", 75.528, 66.000], ["M9", 80.928, 54.000], ["M9", 80.928, 60.000], ["M9", 80.928, 66.000],
  ["M9", 86.328, 54.000], ["M9", 86.328, 60.000], ["M9", 86.328, 66.000], ["M9", 118.728, 54.000], ["M9", 118.728, 60.000], ["M9", 118.728, 66.000],
  ["M9", 124.128, 54.000], ["M9", 124.128, 60.000], ["M9", 124.128, 66.000], ["M9", 129.528, 54.000], ["M9", 129.528, 60.000], ["M9", 129.528, 66.000],
  ["M9", 32.328, 102.000], ["M9", 32.328, 108.000], ["M9", 32.328, 114.000], ["M9", 37.728, 102.000], ["M9", 37.728, 108.000], ["M9", 37.728, 114.000],
  ["M9", 43.128, 102.000], ["M9", 43.128, 108.000], ["M9", 43.128, 114.000], ["M9", 75.528, 102.000], ["M9", 75.528, 108.000], ["M9", 75.528, 114.000],
  ["M9", 80.928, 102.000], ["M9", 80.928, 108.000], ["M9", 80.928, 114.000], ["M9", 86.328, 102.000], ["M9", 86.328, 108.000], ["M9", 86.328, 114.000],
  ["M9", 118.728, 102.000], ["M9", 118.728, 108.000], ["M9", 118.728, 114.000], ["M9", 124.128, 102.000], ["M9", 124.128, 108.000], ["M9", 124.128, 114.000],
  ["M9", 129.528, 102.000], ["M9", 129.528, 108.000], ["M9", 129.528, 114.000], ["M9", 32.328, 150.000], ["M9", 32.328, 156.000], ["M9", 32.328, 162.000],
  ["M9", 37.728, 150.000], ["M9", 37.728, 156.000], ["M9", 37.728, 162.000], ["M9", 43.128, 150.000], ["M9", 43.128, 156.000], ["M9", 43.128, 162.000],
  ["M9", 75.528, 150.000], ["M9", 75.528, 156.000], ["M9", 75.528, 162.000], ["M9", 80.928, 150.000], ["M9", 80.928, 156.000], ["M9", 80.928, 162.000],
  ["M9", 86.328, 150.000], ["M9", 86.328, 156.000], ["M9", 86.328, 162.000], ["M9", 118.728, 150.000], ["M9", 118.728, 156.000], ["M9", 118.728, 162.000],
  ["M9", 124.128, 150.000], ["M9", 124.128, 156.000], ["M9", 124.128, 162.000], ["M9", 129.528, 150.000], ["M9", 129.528, 156.000], ["M9", 129.528, 162.000],
  ["M9", 32.328, 198.000], ["M9", 32.328, 204.000], ["M9", 32.328, 210.000], ["M9", 37.728, 198.000], ["M9", 37.728, 204.000], ["M9", 37.728, 210.000],
  ["M9", 43.128, 198.000], ["M9", 43.128, 204.000], ["M9", 43.128, 210.000], ["M9", 75.528, 198.000], ["M9", 75.528, 204.000], ["M9", 75.528, 210.000],
  ["M9", 80.928, 198.000], ["M9", 80.928, 204.000], ["M9", 80.928, 210.000], ["M9", 86.328, 198.000], ["M9", 86.328, 204.000], ["M9", 86.328, 210.000],
  ["M9", 118.728, 198.000], ["M9", 118.728, 204.000], ["M9", 118.728, 210.000], ["M9", 124.128, 198.000], ["M9", 124.128, 204.000], ["M9", 124.128, 210.000],
  ["M9", 129.528, 198.000], ["M9", 129.528, 204.000], ["M9", 129.528, 210.000], ["M9", 32.328, 246.000], ["M9", 32.328, 252.000], ["M9", 32.328, 258.000],
  ["M9", 37.728, 246.000], ["M9", 37.728, 252.000], ["M9", 37.728, 258.000], ["M9", 43.128, 246.000], ["M9", 43.128, 252.000], ["M9", 43.128, 258.000],
  ["M9", 75.528, 246.000], ["M9", 75.528, 252.000], ["M9", 75.528, 258.000], ["M9", 80.928, 246.000], ["M9", 80.928, 252.000], ["M9", 80.928, 258.000],
  ["M9", 86.328, 246.000], ["M9", 86.328, 252.000], ["M9", 86.328, 258.000], ["M9", 118.728, 246.000], ["M9", 118.728, 252.000], ["M9", 118.728, 258.000],
  ["M9", 124.128, 246.000], ["M9", 124.128, 252.000], ["M9", 124.128, 258.000], ["M9", 129.528, 246.000], ["M9", 129.528, 252.000], ["M9", 129.528, 258.000],
  ["M9", 32.328, 294.000], ["M9", 32.328, 300.000], ["M9", 32.328, 306.000], ["M9", 37.728, 294.000], ["M9", 37.728, 300.000], ["M9", 37.728, 306.000],
  ["M9", 43.128, 294.000], ["M9", 43.128, 300.000], ["M9", 43.128, 306.000], ["M9", 75.528, 294.000], ["M9", 75.528, 300.000], ["M9", 75.528, 306.000],
  ["M9", 80.928, 294.000], ["M9", 80.928, 300.000], ["M9", 80.928, 306.000], ["M9", 86.328, 294.000], ["M9", 86.328, 300.000], ["M9", 86.328, 306.000],
  ["M9", 118.728, 294.000], ["M9", 118.728, 300.000], ["M9", 118.728, 306.000], ["M9", 124.128, 294.000], ["M9", 124.128, 300.000], ["M9", 124.128, 306.000],
  ["M9", 129.528, 294.000], ["M9", 129.528, 300.000], ["M9", 129.528, 306.000], ["M9", 32.328, 342.000], ["M9", 32.328, 348.000], ["M9", 32.328, 354.000],
  ["M9", 37.728, 342.000], ["M9", 37.728, 348.000], ["M9", 37.728, 354.000], ["M9", 43.128, 342.000], ["M9", 43.128, 348.000], ["M9", 43.128, 354.000],
  ["M9", 75.528, 342.000], ["M9", 75.528, 348.000], ["M9", 75.528, 354.000], ["M9", 80.928, 342.000], ["M9", 80.928, 348.000], ["M9", 80.928, 354.000],
  ["M9", 86.328, 342.000], ["M9", 86.328, 348.000], ["M9", 86.328, 354.000], ["M9", 118.728, 342.000], ["M9", 118.728, 348.000], ["M9", 118.728, 354.000],
  ["M9", 124.128, 342.000], ["M9", 124.128, 348.000], ["M9", 124.128, 354.000], ["M9", 129.528, 342.000], ["M9", 129.528, 348.000], ["M9", 129.528, 354.000],
  ["M9", 32.328, 390.000], ["M9", 32.328, 396.000], ["M9", 32.328, 402.000], ["M9", 37.728, 390.000], ["M9", 37.728, 396.000], ["M9", 37.728, 402.000],
  ["M9", 43.128, 390.000], ["M9", 43.128, 396.000], ["M9", 43.128, 402.000], ["M9", 75.528, 390.000], ["M9", 75.528, 396.000], ["M9", 75.528, 402.000],
  ["M9", 80.928, 390.000], ["M9", 80.928, 396.000], ["M9", 80.928, 402.000], ["M9", 86.328, 390.000], ["M9", 86.328, 396.000], ["M9", 86.328, 402.000],
  ["M9", 118.728, 390.000], ["M9", 118.728, 396.000], ["M9", 118.728, 402.000], ["M9", 124.128, 390.000], ["M9", 124.128, 396.000], ["M9", 124.128, 402.000],
  ["M9", 129.528, 390.000], ["M9", 129.528, 396.000], ["M9", 129.528, 402.000]
]

# Budgets of the ports that the specification leaves to the block: clock
# drivers, the core reset with the instruction port, scan pins and scan_en

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "regclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.64]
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
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "stream_in_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "stream_out_*"
load_ff = 4

[[timing.port]]
name = "instr_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The specification's port budgets hold in the functional mode; the shift
# mode keeps the same delays on the same clocks
[[timing.port]]
name = "stream_in_*"
modes = ["shift"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = "stream_out_*"
modes = ["shift"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "instr_*"
modes = ["shift"]
input_ns = [0.0, 0.64]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
