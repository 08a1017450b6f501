# Slice constraints, 1 GHz grade, scan shift mode

# Core clock, in ps as the cell Liberty, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name regclk -period 10000 [get_ports regclk]
set_clock_uncertainty -setup 35 [get_clocks regclk]
set_clock_uncertainty -hold 8 [get_clocks regclk]

# Mode
# Hold scan_en high: every flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Derates for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The pattern macros have one typical view for every corner, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers
# The clock comes from the column's clock spine, whose last buffer is a BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports regclk]

# A neighbour slice or the control column drives every other input through a BUFx4 port buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Loads, in fF
# The next slice's port buffer (0.5 fF) and about 20 um of wire across the abutment.
set_load 4 [get_ports {stream_out_valid stream_out_data[*]}]

# The register and scan outputs run to a repeater of the control column, about 50 um away.
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# Port budgets of the functional mode, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set regclk_outside [at_mean_arrival regclk]

# Stream ports, from and to the adjacent slices
set_input_delay {*}$clk_outside -max 530 [get_ports {stream_in_valid stream_in_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {stream_in_valid stream_in_data[*]}]
set_output_delay {*}$clk_outside -max 530 [get_ports {stream_out_valid stream_out_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {stream_out_valid stream_out_data[*]}]

# Instruction port and core reset, from the control column
set_input_delay {*}$clk_outside -max 640 [get_ports {instr_valid instr_op[*] instr_pattern[*] rst_n}]
set_input_delay {*}$clk_outside -min 0 [get_ports {instr_valid instr_op[*] instr_pattern[*] rst_n}]

# Register port and its reset
set_input_delay {*}$regclk_outside -max 4000 [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$regclk_outside -min 0 [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$regclk_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$regclk_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, from and to the tester through the chip's scan pins: 40% of the shift period outside.
# Chains 0 to 7 shift on clk, chain 8 on regclk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$regclk_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$regclk_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$regclk_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$regclk_outside -min 0 [get_ports {scan_out[8]}]

# Crossings between clk and regclk
# Both clocks run at the shift rate but stay asynchronous, and no chain mixes them.
# The request synchronizer and the hold registers (reg_write, reg_addr, reg_wdata) launch on regclk
# and end at the synchronizer's first stage or at clk logic that reads them only while the
# synchronized request is high. Keep the functional bound of 1,000 ps.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks regclk] -to [get_clocks clk]

# Leave hold unchecked between the asynchronous clocks. The bound above keeps the setup side.
set_false_path -hold -from [get_clocks regclk] -to [get_clocks clk]

# The core acknowledge and the core read data launch on clk and end at the acknowledge
# synchronizer's first stage or at reg_rdata, which loads only behind the synchronized acknowledge.
# Keep the functional bound of 1,000 ps.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks regclk]

# Leave hold unchecked between the asynchronous clocks. The bound above keeps the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks regclk]
