// Middle 4x4 byte switches

module sxm_middle_switches (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          switch_token,
  input  logic [255:0]  select_next,
  input  logic [1023:0] xbar_data,
  output logic [1023:0] mid_data
);

  logic           select_clk;
  logic [255:0]   switch_select;
  logic [1023:0]  switch_input;
  logic [1023:0]  switch_output;

  // Load the middle selects on the token
  sxm_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (switch_token),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    switch_select <= select_next;
  end

  // Register the ingress crossbar bytes
  always_ff @(posedge clk) begin
    switch_input <= xbar_data;
  end

  // Switch m output q takes byte m of ingress crossbar M[m][q]
  always_comb begin
    for (int m = 0; m < 32; m++) begin
      for (int q = 0; q < 4; q++) begin
        case (switch_select[8*m + 2*q +: 2])
          2'd0: switch_output[256*q + 8*m +: 8] = switch_input[8*m +: 8];
          2'd1: switch_output[256*q + 8*m +: 8] = switch_input[256 + 8*m +: 8];
          2'd2: switch_output[256*q + 8*m +: 8] = switch_input[512 + 8*m +: 8];
          default: switch_output[256*q + 8*m +: 8] = switch_input[768 + 8*m +: 8];
        endcase
      end
    end
  end

  // Register the switch outputs for the egress stage
  always_ff @(posedge clk) begin
    mid_data <= switch_output;
  end

endmodule
