# Lane group constraints, functional mode

# Core clock, in ps as the cell Liberty
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold scan_en low: the flops take their functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Derates for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging macros have one typical view for every corner, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers
# The slice's clock spine ends in a BUFx8 at each partition clock pin.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# Every other input comes from a top repeater or port buffer of BUFx4 size.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Loads, in fF
# Every output meets a top repeater or port buffer (0.5 fF) within about 20 um of wire.
set_load 4 [all_outputs]

# Port budgets
# The partition has no locked budgets. They follow from the slice's, with a register on each side
# of every crossing to the top (or a clock gate's enable for the two start tokens).
# A crossing has the period less the setup uncertainty, 1,176 - 35 = 1,141 ps. The top takes 700 ps
# of it. Its wires to u_group0 and u_group3 pass about 75 um over the near partition and the channel,
# after the run from its register column to the band edge, and its side carries the 20 ps of skew
# between top registers and the partitions' mean. The partition keeps 441 ps between its pin and
# its register.
# The stream ports pass only a 10 um strip of the top. The slice's 530 ps, plus a port buffer and up
# to 70 um of re-ordering wire beside a mirrored partition (40 ps), plus 10 ps of skew between
# partition clock pins, give 580 ps.
# in_valid leaves one slice pin for all four partitions, over up to 200 um of buffered wire, so it
# takes the crossing budget of 700 ps.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Stream ports
set_input_delay {*}$clk_outside -max 580 [get_ports {in_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {in_data[*]}]
set_input_delay {*}$clk_outside -max 700 [get_ports {in_valid}]
set_input_delay {*}$clk_outside -min 0 [get_ports {in_valid}]
set_output_delay {*}$clk_outside -max 580 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {out_valid out_data[*]}]

# Crossings from top registers: reset, instruction tokens, selects, middle switch outputs, fill
set from_top [get_ports {rst_n ing_start ing_op[*] ing_sel[*] mid_data[*] egr_start egr_sel[*] egr_mask[*] fill[*]}]
set_input_delay {*}$clk_outside -max 700 $from_top
set_input_delay {*}$clk_outside -min 0 $from_top

# Crossings to top registers: ingress crossbar outputs and the collision pulse
set to_top [get_ports {xbar_data[*] collision}]
set_output_delay {*}$clk_outside -max 700 $to_top
set_output_delay {*}$clk_outside -min 0 $to_top

# Scan ports carry nothing in this mode, where scan_en disables every scan input arc. They get a
# token 100 ps outside, so that each port is still constrained and the lockup latch that ends each
# chain meets its half cycle without an exception.
set_input_delay {*}$clk_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
