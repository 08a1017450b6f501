// Register file on the core clock

module sxm_register_file #(
  parameter int PATTERN_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         forward,
  input  logic         hold_write,
  input  logic [11:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  input  logic         pending,
  input  logic [255:0] buffer,
  input  logic         collision,
  input  logic         bad_op,
  input  logic         bad_index,
  input  logic         entry_busy,
  output logic [7:0]   fill,
  output logic [6:0]   select_entry,
  output logic [2:0]   select_macro,
  output logic         command_valid,
  output logic         command_load,
  output logic [7:0]   buffer_write
);

  localparam logic [3:0] ADDR_INFO = 4'h0;
  localparam logic [3:0] ADDR_MODE = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_ERROR = 4'h3;
  localparam logic [3:0] ADDR_SELECT = 4'h4;
  localparam logic [3:0] ADDR_COMMAND = 4'h5;

  logic        request_synced;
  logic        page_zero;
  logic        window;
  logic        held;
  logic        access;
  logic        write_access;
  logic        mode_write;
  logic        error_write;
  logic        status_write;
  logic        select_write;
  logic        command_write;
  logic        command_known;
  logic        entry_legal;
  logic        select_legal;
  logic        bad_select;
  logic        collision_q;
  logic        reset_seen;
  logic [4:0]  error;
  logic [4:0]  error_set;
  logic [4:0]  error_clear;
  logic [31:0] read_word;

  // Synchronize the forwarded request
  sxm_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (forward),
    .q     (request_synced)
  );

  // Hold off window accesses while a command is pending
  // The hold registers are stable while the synchronized request is high.
  assign page_zero = hold_addr[11:4] == 8'd0;
  assign window = page_zero && (hold_addr[3] || (hold_addr[3:0] == ADDR_SELECT) || (hold_addr[3:0] == ADDR_COMMAND));
  assign held = pending && window;
  assign access = rst_n && request_synced && !core_ack && !held;

  // Check that the hold registers keep still while the core can read them
  assert property (@(posedge clk) disable iff (!rst_n)
    (forward || request_synced) && $past(forward || request_synced) |-> $stable({hold_write, hold_addr, hold_wdata}));

  // Raise the acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (!request_synced) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end
  end

  // Decode writes
  assign write_access = access && hold_write;
  assign mode_write = write_access && page_zero && (hold_addr[3:0] == ADDR_MODE);
  assign status_write = write_access && page_zero && (hold_addr[3:0] == ADDR_STATUS);
  assign error_write = write_access && page_zero && (hold_addr[3:0] == ADDR_ERROR);
  assign select_write = write_access && page_zero && (hold_addr[3:0] == ADDR_SELECT);
  assign command_write = write_access && page_zero && (hold_addr[3:0] == ADDR_COMMAND);

  for (genvar w = 0; w < 8; w++) begin : g_buffer_word
    assign buffer_write[w] = write_access && page_zero && hold_addr[3] && (hold_addr[2:0] == 3'(w));
  end

  // Check the command against the depth and the macro count
  if (PATTERN_DEPTH > 64) begin : g_full_entry
    assign entry_legal = 1'b1;
  end else begin : g_half_entry
    assign entry_legal = !select_entry[6];
  end

  assign command_known = ^hold_wdata[1:0];
  assign select_legal = entry_legal && (select_macro != 3'd7);
  assign command_valid = command_write && command_known && select_legal;
  assign command_load = hold_wdata[1];
  assign bad_select = command_write && command_known && !select_legal;

  // Write the mode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 8'd0;
    end else if (mode_write) begin
      fill <= hold_wdata[7:0];
    end
  end

  // Flag a core reset until software clears it
  // The flag resets to 1, because rst_n drops a queued command without a
  // trace in PENDING and software must then repeat the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (status_write && hold_wdata[1]) begin
      reset_seen <= 1'b0;
    end
  end

  // Write the select register
  // SELECT has no reset, so that a command repeated after a core reset acts
  // on the same entry and macro as the first time.
  always_ff @(posedge clk) begin
    if (select_write) begin
      select_entry <= hold_wdata[6:0];
      select_macro <= hold_wdata[10:8];
    end
  end

  // Keep the sticky errors; a set wins over a clear in the same cycle
  assign error_set = {bad_select, entry_busy, bad_index, bad_op, collision_q};
  assign error_clear = error_write ? hold_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision_q <= 1'b0;
      error <= 5'd0;
    end else begin
      collision_q <= collision;
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Select the read data
  always_comb begin
    read_word = 32'd0;
    if (page_zero) begin
      if (hold_addr[3]) begin
        read_word = buffer[32*hold_addr[2:0] +: 32];
      end else begin
        case (hold_addr[3:0])
          ADDR_INFO: read_word[7:0] = 8'(PATTERN_DEPTH);
          ADDR_MODE: read_word[7:0] = fill;
          ADDR_STATUS: read_word[1:0] = {reset_seen, pending};
          ADDR_ERROR: read_word[4:0] = error;
          ADDR_SELECT: read_word = {21'd0, select_macro, 1'b0, select_entry};
          default: read_word = 32'd0;
        endcase
      end
    end
  end

  // Load the core read data; a write returns zero
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= hold_write ? 32'd0 : read_word;
    end
  end

endmodule
