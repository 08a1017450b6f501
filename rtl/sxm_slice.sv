// Vector switch slice

module sxm_slice #(
  parameter int PATTERN_DEPTH = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          regclk,
  input  logic          reg_rst_n,
  input  logic          stream_in_valid,
  input  logic [1023:0] stream_in_data,
  output logic          stream_out_valid,
  output logic [1023:0] stream_out_data,
  input  logic          instr_valid,
  input  logic [1:0]    instr_op,
  input  logic [6:0]    instr_pattern,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  initial assert (PATTERN_DEPTH == 64 || PATTERN_DEPTH == 128);

  logic            rst_q;
  logic [6:1]      stage_token;
  logic [4:0]      stage_read;
  logic [4:0][6:0] stage_index;
  logic [1:0]      ing_op;
  logic            bad_op;
  logic            bad_index;
  logic            forward;
  logic            hold_write;
  logic [11:0]     hold_addr;
  logic [31:0]     hold_wdata;
  logic            core_ack;
  logic [31:0]     core_rdata;
  logic [7:0]      fill;
  logic [6:0]      select_entry;
  logic [2:0]      select_macro;
  logic            command_valid;
  logic            command_load;
  logic [7:0]      buffer_write;
  logic [255:0]    buffer;
  logic            pending;
  logic            entry_busy;
  logic [639:0]    ingress_select;
  logic [255:0]    middle_select;
  logic [767:0]    egress_select;
  logic [1023:0]   xbar_data;
  logic [1023:0]   mid_data;
  logic            group0_collision;
  logic [7:0]      group_scan [4];
  logic [3:1]      unused_out_valid;
  logic [3:1]      unused_collision;
  logic            unused_scan_in;

  // Register the core reset; the groups register it again
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Decode instructions and pass the start tokens
  sxm_instruction_pipe #(
    .PATTERN_DEPTH (PATTERN_DEPTH)
  ) u_instruction (
    .clk           (clk),
    .rst_n         (rst_q),
    .instr_valid   (instr_valid),
    .instr_op      (instr_op),
    .instr_pattern (instr_pattern),
    .stage_token   (stage_token),
    .stage_read    (stage_read),
    .stage_index   (stage_index),
    .ing_op        (ing_op),
    .bad_op        (bad_op),
    .bad_index     (bad_index)
  );

  // Store the patterns
  sxm_pattern_table #(
    .PATTERN_DEPTH (PATTERN_DEPTH)
  ) u_pattern (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .ingress_token     (stage_token[1]),
    .middle_token      (stage_token[3]),
    .egress_token      (stage_token[5]),
    .stage_read        (stage_read),
    .stage_index       (stage_index),
    .select_entry      (select_entry),
    .select_macro      (select_macro),
    .command_valid     (command_valid),
    .command_load      (command_load),
    .buffer_write      (buffer_write),
    .buffer_write_data (hold_wdata),
    .buffer            (buffer),
    .pending           (pending),
    .entry_busy        (entry_busy),
    .ingress_select    (ingress_select),
    .middle_select     (middle_select),
    .egress_select     (egress_select)
  );

  // Switch the middle stage
  sxm_middle_switches u_middle (
    .clk          (clk),
    .scan_en      (scan_en),
    .switch_token (stage_token[4]),
    .select_next  (middle_select),
    .xbar_data    (xbar_data),
    .mid_data     (mid_data)
  );

  // Take register requests on regclk
  sxm_register_port u_register_port (
    .regclk     (regclk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .forward    (forward),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  // Perform register accesses on the core clock
  sxm_register_file #(
    .PATTERN_DEPTH (PATTERN_DEPTH)
  ) u_registers (
    .clk           (clk),
    .rst_n         (rst_q),
    .forward       (forward),
    .hold_write    (hold_write),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .pending       (pending),
    .buffer        (buffer),
    .collision     (group0_collision),
    .bad_op        (bad_op),
    .bad_index     (bad_index),
    .entry_busy    (entry_busy),
    .fill          (fill),
    .select_entry  (select_entry),
    .select_macro  (select_macro),
    .command_valid (command_valid),
    .command_load  (command_load),
    .buffer_write  (buffer_write)
  );

  // Instantiate the lane groups; groups 1 to 3 give the same valid and collision as group 0
  sxm_lane_group u_group0 (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .scan_in   (group_scan[1]),
    .scan_out  (group_scan[0]),
    .in_valid  (stream_in_valid),
    .in_data   (stream_in_data[255:0]),
    .out_valid (stream_out_valid),
    .out_data  (stream_out_data[255:0]),
    .ing_start (stage_token[2]),
    .ing_op    (ing_op),
    .ing_sel   (ingress_select[159:0]),
    .xbar_data (xbar_data[255:0]),
    .mid_data  (mid_data[255:0]),
    .egr_start (stage_token[6]),
    .egr_sel   (egress_select[159:0]),
    .egr_mask  (egress_select[191:160]),
    .fill      (fill),
    .collision (group0_collision)
  );

  sxm_lane_group u_group1 (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .scan_in   (group_scan[2]),
    .scan_out  (group_scan[1]),
    .in_valid  (stream_in_valid),
    .in_data   (stream_in_data[511:256]),
    .out_valid (unused_out_valid[1]),
    .out_data  (stream_out_data[511:256]),
    .ing_start (stage_token[2]),
    .ing_op    (ing_op),
    .ing_sel   (ingress_select[319:160]),
    .xbar_data (xbar_data[511:256]),
    .mid_data  (mid_data[511:256]),
    .egr_start (stage_token[6]),
    .egr_sel   (egress_select[351:192]),
    .egr_mask  (egress_select[383:352]),
    .fill      (fill),
    .collision (unused_collision[1])
  );

  sxm_lane_group u_group2 (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .scan_in   (group_scan[3]),
    .scan_out  (group_scan[2]),
    .in_valid  (stream_in_valid),
    .in_data   (stream_in_data[767:512]),
    .out_valid (unused_out_valid[2]),
    .out_data  (stream_out_data[767:512]),
    .ing_start (stage_token[2]),
    .ing_op    (ing_op),
    .ing_sel   (ingress_select[479:320]),
    .xbar_data (xbar_data[767:512]),
    .mid_data  (mid_data[767:512]),
    .egr_start (stage_token[6]),
    .egr_sel   (egress_select[543:384]),
    .egr_mask  (egress_select[575:544]),
    .fill      (fill),
    .collision (unused_collision[2])
  );

  sxm_lane_group u_group3 (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (group_scan[3]),
    .in_valid  (stream_in_valid),
    .in_data   (stream_in_data[1023:768]),
    .out_valid (unused_out_valid[3]),
    .out_data  (stream_out_data[1023:768]),
    .ing_start (stage_token[2]),
    .ing_op    (ing_op),
    .ing_sel   (ingress_select[639:480]),
    .xbar_data (xbar_data[1023:768]),
    .mid_data  (mid_data[1023:768]),
    .egr_start (stage_token[6]),
    .egr_sel   (egress_select[735:576]),
    .egr_mask  (egress_select[767:736]),
    .fill      (fill),
    .collision (unused_collision[3])
  );

  // Chain the scan ports through the groups
  // Chains 0 to 7 run from u_group3 down to u_group0, as the floorplan stacks
  // them; the top's own flops and chain 8 are stitched after placement.
  assign scan_out = {1'b0, group_scan[0]};
  assign unused_scan_in = scan_in[8];

endmodule
