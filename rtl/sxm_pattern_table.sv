// Pattern table, write buffer and select output registers

module sxm_pattern_table #(
  parameter int PATTERN_DEPTH = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            ingress_token,
  input  logic            middle_token,
  input  logic            egress_token,
  input  logic [4:0]      stage_read,
  input  logic [4:0][6:0] stage_index,
  input  logic [6:0]      select_entry,
  input  logic [2:0]      select_macro,
  input  logic            command_valid,
  input  logic            command_load,
  input  logic [7:0]      buffer_write,
  input  logic [31:0]     buffer_write_data,
  output logic [255:0]    buffer,
  output logic            pending,
  output logic            entry_busy,
  output logic [639:0]    ingress_select,
  output logic [255:0]    middle_select,
  output logic [767:0]    egress_select
);

  localparam int SETS = PATTERN_DEPTH / 64;
  localparam int MACROS = 7 * SETS;
  localparam int INDEX_BITS = (SETS > 1) ? 7 : 6;

  logic [MACROS-1:0] macro_read;
  logic [MACROS-1:0] target;
  logic [MACROS-1:0] go;
  logic [MACROS-1:0] queued;
  logic [MACROS-1:0] load_capture;
  logic              queued_load;
  logic [255:0]      read_data [MACROS];
  logic [4:0]        stage_match;
  logic              entry_in_use;
  logic              commit_pending;
  logic [255:0]      load_word;
  logic [255:0]      load_chain [SETS][8];
  logic [639:0]      ingress_word;
  logic [255:0]      middle_word;
  logic [767:0]      egress_word;
  logic              ingress_clk;
  logic              middle_clk;
  logic              egress_clk;

  // Find instructions in S0..S4 that name the selected entry
  // A commit waits while any of them is in flight, so that no instruction
  // reads old words from some macros and new words from others.
  for (genvar s = 0; s < 5; s++) begin : g_stage
    assign stage_match[s] = stage_read[s] && (stage_index[s][INDEX_BITS-1:0] == select_entry[INDEX_BITS-1:0]);
  end

  assign entry_in_use = |stage_match;
  assign commit_pending = |queued && !queued_load;
  assign entry_busy = stage_match[0] && commit_pending;
  assign pending = |queued || |load_capture;

  // Read for the stream, else serve the queued command
  // Nothing is served while the registered reset is low, so a queued command
  // is discarded and cannot land at the reset edge.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    assign load_chain[s][0] = '0;

    for (genvar k = 0; k < 7; k++) begin : g_macro
      localparam int INDEX = 7 * s + k;
      localparam int STAGE = (k < 3) ? 0 : ((k == 3) ? 2 : 4);

      logic       stream_set;
      logic       command_set;
      logic [5:0] address;

      if (SETS > 1) begin : g_set_bit
        assign stream_set = stage_index[STAGE][6] == 1'(s);
        assign command_set = select_entry[6] == 1'(s);
      end else begin : g_one_set
        assign stream_set = 1'b1;
        assign command_set = 1'b1;
      end

      assign macro_read[INDEX] = stage_read[STAGE] && stream_set;
      assign target[INDEX] = command_set && (select_macro == 3'(k));
      assign go[INDEX] = rst_n && queued[INDEX] && !macro_read[INDEX] && (queued_load || !entry_in_use);
      assign address = macro_read[INDEX] ? stage_index[STAGE][5:0] : select_entry[5:0];

      sxm_pattern_ram u_ram (
        .clk          (clk),
        .enable       (macro_read[INDEX] || go[INDEX]),
        .write        (go[INDEX] && !queued_load),
        .address      (address),
        .write_data   (buffer),
        .read_data    (read_data[INDEX]),
        .load_capture (load_capture[INDEX]),
        .load_in      (load_chain[s][k]),
        .load_out     (load_chain[s][k+1])
      );
    end
  end

  // Queue one command until its macro edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      load_capture <= '0;
    end else begin
      queued <= (queued & ~go) | (target & {MACROS{command_valid}});
      load_capture <= go & {MACROS{queued_load}};
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      queued_load <= command_load;
    end
  end

  // Pick the loaded word at the ends of the load chains
  always_comb begin
    load_word = '0;
    for (int s = 0; s < SETS; s++) begin
      load_word = load_word | load_chain[s][7];
    end
  end

  // Load or write the buffer
  always_ff @(posedge clk) begin
    if (|load_capture) begin
      buffer <= load_word;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (buffer_write[w]) begin
          buffer[32*w +: 32] <= buffer_write_data;
        end
      end
    end
  end

  // Take the set that the stream read
  if (SETS > 1) begin : g_set_select
    logic egress_set;

    always_ff @(posedge clk) begin
      egress_set <= stage_index[4][6];
    end

    assign ingress_word = stage_index[1][6] ? {read_data[9][127:0], read_data[8], read_data[7]} : {read_data[2][127:0], read_data[1], read_data[0]};
    assign middle_word = stage_index[3][6] ? read_data[10] : read_data[3];
    assign egress_word = egress_set ? {read_data[13], read_data[12], read_data[11]} : {read_data[6], read_data[5], read_data[4]};
  end else begin : g_single_set
    logic unused_entry_bit;

    assign unused_entry_bit = select_entry[6];
    assign ingress_word = {read_data[2][127:0], read_data[1], read_data[0]};
    assign middle_word = read_data[3];
    assign egress_word = {read_data[6], read_data[5], read_data[4]};
  end

  // Load the select output registers on their stage tokens
  sxm_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_token),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  sxm_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_token),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  sxm_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_token),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_select <= ingress_word;
  end

  always_ff @(posedge middle_clk) begin
    middle_select <= middle_word;
  end

  always_ff @(posedge egress_clk) begin
    egress_select <= egress_word;
  end

endmodule
