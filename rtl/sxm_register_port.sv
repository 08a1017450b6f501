// Register port on regclk

module sxm_register_port (
  input  logic        regclk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        forward,
  output logic        hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic reg_rst_q;
  logic ack_synced;
  logic capture;
  logic complete;

  // Register the port reset
  always_ff @(posedge regclk) begin
    reg_rst_q <= reg_rst_n;
  end

  // Synchronize the core acknowledge
  sxm_sync u_ack_sync (
    .clk   (regclk),
    .rst_n (reg_rst_q),
    .d     (core_ack),
    .q     (ack_synced)
  );

  assign capture = reg_rst_q && reg_req && !reg_ack && !ack_synced && !forward;
  assign complete = reg_rst_q && forward && ack_synced;

  // Forward the request
  always_ff @(posedge regclk) begin
    if (!reg_rst_q) begin
      forward <= 1'b0;
    end else if (ack_synced) begin
      forward <= 1'b0;
    end else if (capture) begin
      forward <= 1'b1;
    end
  end

  // Capture the request for the core
  always_ff @(posedge regclk) begin
    if (capture) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Acknowledge the requester
  always_ff @(posedge regclk) begin
    if (!reg_rst_q) begin
      reg_ack <= 1'b0;
    end else if (complete) begin
      reg_ack <= 1'b1;
    end else if (!reg_req && !ack_synced) begin
      reg_ack <= 1'b0;
    end
  end

  // Take the core read data once the acknowledge is seen
  always_ff @(posedge regclk) begin
    if (complete) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
