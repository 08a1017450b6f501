// Byte crossbar, 32 x 32

module sxm_byte_crossbar (
  input  logic         clk,
  input  logic         select_clk,
  input  logic [159:0] select_in,
  input  logic [255:0] data_in,
  output logic [255:0] data_out
);

  logic [31:0][4:0] select_q;
  logic [31:0][7:0] data_byte;

  // Load the selects on the gated clock
  always_ff @(posedge select_clk) begin
    for (int o = 0; o < 32; o++) begin
      select_q[o] <= select_in[5*o +: 5];
    end
  end

  assign data_byte = data_in;

  // Pick one input byte for every output byte
  always_ff @(posedge clk) begin
    for (int o = 0; o < 32; o++) begin
      data_out[8*o +: 8] <= data_byte[select_q[o]];
    end
  end

endmodule
