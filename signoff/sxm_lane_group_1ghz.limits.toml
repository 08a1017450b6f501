# Vector switch slice, lane-group partition, 1 GHz grade: limits from the specification's 1 GHz grade
kind = "block"
kit = "asap7"
cells = 56000                      # twice the partition's estimate of 28,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.353 # staging macro estimate, 2.0 mW at 850 MHz scaled with the clock

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                  # 1 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"
max = 8231                         # 141.12 x 58.32 um at 48% utilization
