# Vector switch slice, top level, 1 GHz grade: limits from the specification's 1 GHz grade
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; the partitions hold 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.706   # pattern macro estimate, 4.0 mW at 850 MHz scaled with the clock

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                  # 1 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "regclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "stream_in_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "stream_out_*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "instr_*"
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_permute_latency_cycles"
max = 7

[[goal]]
figure = "bench_transpose_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 65552                        # 161.856 x 405.0 um, set by the partition at 48% utilization and the 2.5:1 outline
