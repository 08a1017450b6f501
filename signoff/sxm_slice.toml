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
reason = "held from the core acknowledge until the request falls; regclk loads reg_rdata only when the synchronized acknowledge is high"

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
sources.VSS = [
  ["M9", 4.54, 18.0], ["M9", 4.54, 24.0], ["M9", 4.54, 30.0], ["M9", 4.54, 66.0], ["M9", 4.54, 72.0], ["M9", 4.54, 78.0],
  ["M9", 4.54, 114.0], ["M9", 4.54, 120.0], ["M9", 4.54, 126.0], ["M9", 4.54, 162.0], ["M9", 4.54, 168.0], ["M9", 4.54, 174.0],
  ["M9", 4.54, 210.0], ["M9", 4.54, 216.0], ["M9", 4.54, 222.0], ["M9", 4.54, 258.0], ["M9", 4.54, 264.0], ["M9", 4.54, 270.0],
  ["M9", 4.54, 306.0], ["M9", 4.54, 312.0], ["M9", 4.54, 318.0], ["M9", 4.54, 354.0], ["M9", 4.54, 360.0], ["M9", 4.54, 366.0],
  ["M9", 47.74, 18.0], ["M9", 47.74, 24.0], ["M9", 47.74, 30.0], ["M9", 47.74, 66.0], ["M9", 47.74, 72.0], ["M9", 47.74, 78.0],
  ["M9", 47.74, 114.0], ["M9", 47.74, 120.0], ["M9", 47.74, 126.0], ["M9", 47.74, 162.0], ["M9", 47.74, 168.0], ["M9", 47.74, 174.0],
  ["M9", 47.74, 210.0], ["M9", 47.74, 216.0], ["M9", 47.74, 222.0], ["M9", 47.74, 258.0], ["M9", 47.74, 264.0], ["M9", 47.74, 270.0],
  ["M9", 47.74, 306.0], ["M9", 47.74, 312.0], ["M9", 47.74, 318.0], ["M9", 47.74, 354.0], ["M9", 47.74, 360.0], ["M9", 47.74, 366.0],
  ["M9", 90.94, 18.0], ["M9", 90.94, 24.0], ["M9", 90.94, 30.0], ["M9", 90.94, 66.0], ["M9", 90.94, 72.0], ["M9", 90.94, 78.0],
  ["M9", 90.94, 114.0], ["M9", 90.94, 120.0], ["M9", 90.94, 126.0], ["M9", 90.94, 162.0], ["M9", 90.94, 168.0], ["M9", 90.94, 174.0],
  ["M9", 90.94, 210.0], ["M9", 90.94, 216.0], ["M9", 90.94, 222.0], ["M9", 90.94, 258.0], ["M9", 90.94, 264.0], ["M9", 90.94, 270.0],
  ["M9", 90.94, 306.0], ["M9", 90.94, 312.0], ["M9", 90.94, 318.0], ["M9", 90.94, 354.0], ["M9", 90.94, 360.0], ["M9", 90.94, 366.0],
  ["M9", 134.14, 18.0], ["M9", 134.14, 24.0], ["M9", 134.14, 30.0], ["M9", 134.14, 66.0], ["M9", 134.14, 72.0], ["M9", 134.14, 78.0],
  ["M9", 134.14, 114.0], ["M9", 134.14, 120.0], ["M9", 134.14, 126.0], ["M9", 134.14, 162.0], ["M9", 134.14, 168.0], ["M9", 134.14, 174.0],
  ["M9", 134.14, 210.0], ["M9", 134.14, 216.0], ["M9", 134.14, 222.0], ["M9", 134.14, 258.0], ["M9", 134.14, 264.0], ["M9", 134.14, 270.0],
  ["M9", 134.14, 306.0], ["M9", 134.14, 312.0], ["M9", 134.14, 318.0], ["M9", 134.14, 354.0], ["M9", 134.14, 360.0], ["M9", 134.14, 366.0]
]
sources.VDD = [
  ["M9", 29.34, 42.0], ["M9", 29.34, 48.0], ["M9", 29.34, 54.0], ["M9", 29.34, 90.0], ["M9", 29.34, 96.0], ["M9", 29.34, 102.0],
  ["M9", 29.34, 138.0], ["M9", 29.34, 144.0], ["M9", 29.34, 150.0], ["M9", 29.34, 186.0], ["M9", 29.34, 192.0], ["M9", 29.34, 198.0],
  ["M9", 29.34, 234.0], ["M9", 29.34, 240.0], ["M9", 29.34, 246.0], ["M9", 29.34, 282.0], ["M9", 29.34, 288.0], ["M9", 29.34, 294.0],
  ["M9", 29.34, 330.0], ["M9", 29.34, 336.0], ["M9", 29.34, 342.0], ["M9", 29.34, 378.0], ["M9", 29.34, 384.0], ["M9", 29.34, 390.0],
  ["M9", 72.54, 42.0], ["M9", 72.54, 48.0], ["M9", 72.54, 54.0], ["M9", 72.54, 90.0], ["M9", 72.54, 96.0], ["M9", 72.54, 102.0],
  ["M9", 72.54, 138.0], ["M9", 72.54, 144.0], ["M9", 72.54, 150.0], ["M9", 72.54, 186.0], ["M9", 72.54, 192.0], ["M9", 72.54, 198.0],
  ["M9", 72.54, 234.0], ["M9", 72.54, 240.0], ["M9", 72.54, 246.0], ["M9", 72.54, 282.0], ["M9", 72.54, 288.0], ["M9", 72.54, 294.0],
  ["M9", 72.54, 330.0], ["M9", 72.54, 336.0], ["M9", 72.54, 342.0], ["M9", 72.54, 378.0], ["M9", 72.54, 384.0], ["M9", 72.54, 390.0],
  ["M9", 115.74, 42.0], ["M9", 115.74, 48.0], ["M9", 115.74, 54.0], ["M9", 115.74, 90.0], ["M9", 115.74, 96.0], ["M9", 115.74, 102.0],
  ["M9", 115.74, 138.0], ["M9", 115.74, 144.0], ["M9", 115.74, 150.0], ["M9", 115.74, 186.0], ["M9", 115.74, 192.0], ["M9", 115.74, 198.0],
  ["M9", 115.74, 234.0], ["M9", 115.74, 240.0], ["M9", 115.74, 246.0], ["M9", 115.74, 282.0], ["M9", 115.74, 288.0], ["M9", 115.74, 294.0],
  ["M9", 115.74, 330.0], ["M9", 115.74, 336.0], ["M9", 115.74, 342.0], ["M9", 115.74, 378.0], ["M9", 115.74, 384.0], ["M9", 115.74, 390.0]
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
