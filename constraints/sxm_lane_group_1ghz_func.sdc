# Lane group constraints, 1 GHz grade, functional mode

# Core clock, in ps as the cell Liberty
create_clock -name clk -period 1000 [get_ports clk]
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
# The partition has no locked budgets. At 1 GHz they follow from the top's timing as built: the
# slice of release 1.1 (run 17), timed flat at 1,000 ps on the sign-off parasitics at the slow
# corner, gives for each group of ports the latest arrival at the first cell inside a copy, or the
# earliest required time at the last one, counted from that copy's mean register clock arrival.
# A crossing has the period less the setup uncertainty, 1,000 - 35 = 965 ps.
# - From top registers (reset, instruction tokens, selects, middle switch outputs, fill): the top
#   takes up to 636 ps (ing_op into u_group3, behind the top's hold buffers), so it gets 650 ps
#   and the partition keeps 315 ps, which covers its clock gates' enables (about 280 ps with
#   the gates clocked ahead of the registers).
# - To top registers (ingress crossbar outputs and the collision pulse): the top needs up to
#   343 ps after the pin, so it gets 400 ps and the partition keeps 565 ps.
# - in_data: the slice's 530 ps plus the port buffer, the re-ordering wire and the top's hold
#   buffers reach 654 ps; 670 ps.
# - in_valid leaves one slice pin for all four partitions and reaches the farthest at 743 ps;
#   760 ps.
# - out_valid and out_data: the slice's 530 ps plus the top's wire and buffers to the stream
#   pins need up to 771 ps after the pin; 780 ps.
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

# Scan ports carry nothing in this mode, where scan_en disables every scan input arc. They get a
# token 100 ps outside, so that each port is still constrained and the lockup latch that ends each
# chain meets its half cycle without an exception.
set_input_delay {*}$clk_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
