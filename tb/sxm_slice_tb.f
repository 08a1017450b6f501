models/ICGx1_ASAP7_75t_L.sv
models/fakeram7_64x256.sv
models/fakeregfile_64x64.sv
rtl/sxm_byte_crossbar.sv
rtl/sxm_clock_gate.sv
rtl/sxm_corner_turn.sv
rtl/sxm_instruction_pipe.sv
rtl/sxm_lane_group.sv
rtl/sxm_middle_switches.sv
rtl/sxm_pattern_ram.sv
rtl/sxm_pattern_table.sv
rtl/sxm_register_file.sv
rtl/sxm_register_port.sv
rtl/sxm_slice.sv
rtl/sxm_staging_bank.sv
rtl/sxm_sync.sv
rtl/sxm_transposer.sv
tb/sxm_model.sv
tb/sxm_slice_tb.sv
