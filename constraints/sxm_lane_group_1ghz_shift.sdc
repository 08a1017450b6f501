# Lane group constraints, 1 GHz grade, scan shift mode

# Core clock, in ps as the cell Liberty, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold scan_en high: every flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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

# Port budgets of the functional mode, derived there, which the shift period covers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Stream ports
set_input_delay {*}$clk_outside -max 670 [get_ports {in_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {in_data[*]}]
set_input_delay {*}$clk_outside -max 760 [get_ports {in_valid}]
set_input_delay {*}$clk_outside -min 0 [get_ports {in_valid}]
set_output_delay {*}$clk_outside -max 780 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {out_valid out_data[*]}]

# Crossings from top registers: reset, instruction tokens, selects, middle switch outputs, fill
set from_top [get_ports {rst_n ing_start ing_op[*] ing_sel[*] mid_data[*] egr_start egr_sel[*] egr_mask[*] fill[*]}]
set_input_delay {*}$clk_outside -max 650 $from_top
set_input_delay {*}$clk_outside -min 0 $from_top

# Crossings to top registers: ingress crossbar outputs and the collision pulse
set to_top [get_ports {xbar_data[*] collision}]
set_output_delay {*}$clk_outside -max 400 $to_top
set_output_delay {*}$clk_outside -min 0 $to_top

# Scan ports
# A chain enters from the top's own flops or from the lockup latch of the partition before, which
# opens at the falling edge (5,000 ps) and reaches this pin within another 1,000 ps.
set_input_delay {*}$clk_outside -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]

# The lockup latch that ends each chain changes at the falling edge, so the next partition or the
# slice's scan pin gets 40% of the shift period.
set_output_delay {*}$clk_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
