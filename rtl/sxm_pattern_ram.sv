// Pattern table macro wrapper

module sxm_pattern_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic         load_capture,
  input  logic [255:0] load_in,
  output logic [255:0] load_out
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Add the read word to the load chain
  // The chain passes from macro to macro beside their pins, so that the write
  // buffer does not gather every macro's read data in one place.
  assign load_out = load_in | (read_data & {256{load_capture}});

endmodule
