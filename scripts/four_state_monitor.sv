// Control outputs after reset

module four_state_monitor (
  input logic       clk,
  input logic       regclk,
  input logic       rst_n,
  input logic       reg_rst_n,
  input logic       stream_out_valid,
  input logic       reg_ack,
  input logic [8:0] scan_out
);

  // The partitions' reset is two registers deep, so the core outputs are checked from
  // the third clk edge that samples rst_n low. The register port is checked after three
  // regclk edges with reg_rst_n low, the shortest power-up reset.
  localparam int RESET_EDGES = 3;

  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  int core_checks = 0;
  int reg_checks = 0;
  int unknown = 0;

  function automatic void report(string name, logic [9:0] value);
    unknown++;
    if (unknown <= 10) $display("four_state: FAIL at time %0t: %s is %b after reset", $realtime, name, value);
  endfunction

  // Sample at each rising edge, before the registers update, the values that the
  // outputs held through the cycle
  always @(posedge clk) begin
    if (core_reset_edges >= RESET_EDGES) begin
      core_checks++;
      if ($isunknown(stream_out_valid)) report("stream_out_valid", stream_out_valid);
      if ($isunknown(scan_out)) report("scan_out", scan_out);
    end
    if (rst_n === 1'b0 && core_reset_edges < RESET_EDGES) core_reset_edges++;
  end

  always @(posedge regclk) begin
    if (reg_reset_edges >= RESET_EDGES) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report("reg_ack", reg_ack);
    end
    if (reg_rst_n === 1'b0 && reg_reset_edges < RESET_EDGES) reg_reset_edges++;
  end

  // Catch a change to an unknown value at once, before the testbench's own check ends the run
  always @(stream_out_valid, scan_out) begin
    if (core_reset_edges >= RESET_EDGES && $isunknown({stream_out_valid, scan_out}))
      report("{stream_out_valid, scan_out}", {stream_out_valid, scan_out});
  end

  always @(reg_ack) begin
    if (reg_reset_edges >= RESET_EDGES && $isunknown(reg_ack)) report("reg_ack", reg_ack);
  end

  final begin
    $display("four_state: %0d clk and %0d regclk samples after reset, %0d unknown", core_checks, reg_checks,
             unknown);
  end

endmodule

bind sxm_slice four_state_monitor u_four_state_monitor (.*);
