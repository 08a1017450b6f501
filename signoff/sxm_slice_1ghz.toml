# Slice top sign-off, 1 GHz grade
include = "signoff/sxm_slice_1ghz.limits.toml"
design = "designs/sxm_slice_1ghz.json"

[files]
synth = "build/sxm_slice_1ghz/synth/netlist.v"
def = "build/sxm_slice_1ghz/final/final.def"
gds = "build/sxm_slice_1ghz/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sxm_slice_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxm_slice_1ghz_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "sxm_lane_group"
lef = "build/sxm_lane_group_1ghz/views/sxm_lane_group.lef"
gds = "build/sxm_lane_group_1ghz/final/final.gds"
lib = { slow = "build/sxm_lane_group_1ghz/views/sxm_lane_group_slow.lib", typical = "build/sxm_lane_group_1ghz/views/sxm_lane_group_typical.lib", fast = "build/sxm_lane_group_1ghz/views/sxm_lane_group_fast.lib" }
report = "build/signoff/sxm_lane_group_1ghz/report.json"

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
reason = "held from the core acknowledge until the request falls, except where a one-cycle rst_n clears the acknowledge after regclk has taken it and the core performs the read again, which the ECO'd slice mends (Design Review, R35) and this base layout, the starting point of the ECO, keeps; regclk loads reg_rdata only when the synchronized acknowledge is high"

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
