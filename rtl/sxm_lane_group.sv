// Lane group partition

module sxm_lane_group (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         ing_start,
  input  logic [1:0]   ing_op,
  input  logic [159:0] ing_sel,
  output logic [255:0] xbar_data,
  input  logic [255:0] mid_data,
  input  logic         egr_start,
  input  logic [159:0] egr_sel,
  input  logic [31:0]  egr_mask,
  input  logic [7:0]   fill,
  output logic         collision
);

  localparam logic [1:0] OP_PERMUTE = 2'd1;
  localparam logic [1:0] OP_TRANSPOSE = 2'd2;

  logic         rst_q;

  logic         in_valid_q;
  logic [255:0] in_data_q;
  logic         ing_start_q;
  logic [1:0]   ing_op_q;
  logic [1:0]   op_q;
  logic [1:0]   op_now;
  logic         permute_now;
  logic         transpose_now;
  logic [4:0]   permute_stage_q;

  logic         ingress_clk;
  logic         egress_clk;
  logic         mask_clk;
  logic [255:0] mid_data_q;
  logic [255:0] egress_data_q;
  logic         egr_start_q;
  logic [31:0]  mask_staging_q;
  logic [31:0]  fill_mask_q;
  logic [7:0]   fill_q;

  logic         row_valid;
  logic [255:0] row_data;
  logic         row_select;
  logic         permute_select;
  logic [255:0] permuted_data;
  logic [255:0] out_data_next;

  logic [7:0]   unused_scan_in;

  // Tie off scan
  // The chains are stitched by location after placement.
  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

  // Register the reset again
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Register the stream input and the ingress token
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= 1'b0;
      ing_start_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      ing_start_q <= ing_start;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    ing_op_q <= ing_op;
  end

  // Track the operation in force
  assign op_now = ing_start_q ? ing_op_q : op_q;
  assign permute_now = in_valid_q & (op_now == OP_PERMUTE);
  assign transpose_now = in_valid_q & (op_now == OP_TRANSPOSE);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      op_q <= 2'd0;
    end else begin
      op_q <= op_now;
    end
  end

  // Tag permuted vectors through stages 1 to 5
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      permute_stage_q <= 5'd0;
    end else begin
      permute_stage_q <= {permute_stage_q[3:0], permute_now};
    end
  end

  // Gate the select clocks on the start tokens
  sxm_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ing_start),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  sxm_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egr_start),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  sxm_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (egr_start_q),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  // Switch the ingress bytes
  sxm_byte_crossbar u_ingress (
    .clk        (clk),
    .select_clk (ingress_clk),
    .select_in  (ing_sel),
    .data_in    (in_data_q),
    .data_out   (xbar_data)
  );

  // Register the middle switch outputs and the fill byte
  always_ff @(posedge clk) begin
    mid_data_q <= mid_data;
    fill_q <= fill;
  end

  // Switch the egress bytes
  sxm_byte_crossbar u_egress (
    .clk        (clk),
    .select_clk (egress_clk),
    .select_in  (egr_sel),
    .data_in    (mid_data_q),
    .data_out   (egress_data_q)
  );

  // Load the fill mask one stage after the egress selects
  // The mask is applied a stage later than the selects, so it is staged
  // until the token reaches the output stage and the old instruction's last
  // vector keeps the old mask.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      egr_start_q <= 1'b0;
    end else begin
      egr_start_q <= egr_start;
    end
  end

  always_ff @(posedge egress_clk) begin
    mask_staging_q <= egr_mask;
  end

  always_ff @(posedge mask_clk) begin
    fill_mask_q <= mask_staging_q;
  end

  // Transpose tiles
  sxm_transposer u_transposer (
    .clk       (clk),
    .rst_n     (rst_q),
    .row_valid (transpose_now),
    .row_first (ing_start_q),
    .row_data  (in_data_q),
    .out_valid (row_valid),
    .out_data  (row_data)
  );

  // Fill the masked lanes
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      permuted_data[8*o +: 8] = fill_mask_q[o] ? fill_q : egress_data_q[8*o +: 8];
    end
  end

  // Select the output, transposed row first
  // Both selects are qualified with the reset so that out_data is zero in
  // every cycle in which out_valid is low, the reset cycles included.
  assign row_select = rst_q & row_valid;
  assign permute_select = rst_q & permute_stage_q[4];

  always_comb begin
    if (row_select) begin
      out_data_next = row_data;
    end else if (permute_select) begin
      out_data_next = permuted_data;
    end else begin
      out_data_next = 256'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= row_select | permute_select;
    collision <= row_select & permute_select;
    out_data <= out_data_next;
  end

endmodule
