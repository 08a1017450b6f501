// Tile transposer with staging banks

module sxm_transposer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic         row_first,
  input  logic [255:0] row_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic [3:0]   row_count_q;
  logic [3:0]   row_index;
  logic         group_done;
  logic         tile_done;
  logic         orientation_q;
  logic         slot_q;

  logic         drain_valid_q;
  logic [1:0]   drain_step_q;
  logic [1:0]   drain_group_q;
  logic         drain_columns_q;
  logic         drain_slot_q;
  logic [1:0]   drain_rotation_q;
  logic [3:0][63:0] drain_data;

  logic         read_start;
  logic         read_valid_q;
  logic [3:0]   read_row_q;
  logic         read_slot_q;
  logic [1:0]   read_rotation;
  logic [1:0]   row_rotation_q;
  logic         row_due_q;

  logic [3:0][1:0]  write_segment;
  logic [3:0][5:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [3:0][5:0]  read_address;
  logic [3:0][63:0] read_data;

  // Count rows of the tile
  // A missing vector or a new instruction restarts the count, which drops the
  // partial tile and leaves its slot to the next one.
  assign row_index = row_first ? 4'd0 : row_count_q;
  assign group_done = row_valid & (row_index[1:0] == 2'd3);
  assign tile_done = row_valid & (row_index == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count_q <= 4'd0;
    end else if (row_valid) begin
      row_count_q <= row_index + 4'd1;
    end else begin
      row_count_q <= 4'd0;
    end
  end

  // Alternate orientation per group and slot per tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orientation_q <= 1'b0;
      slot_q <= 1'b0;
    end else begin
      if (group_done) begin
        orientation_q <= ~orientation_q;
      end
      if (tile_done) begin
        slot_q <= ~slot_q;
      end
    end
  end

  // Hold four rows
  sxm_corner_turn u_corner_turn (
    .clk           (clk),
    .write_enable  (row_valid),
    .write_row     (row_index[1:0]),
    .write_columns (orientation_q),
    .write_data    (row_data),
    .drain_step    (drain_step_q),
    .drain_columns (drain_columns_q),
    .drain_data    (drain_data)
  );

  // Drain a full group in the four cycles after its last row
  // The bank rotation (group + step) is kept in its own register, so that no
  // adder sits in front of the steering on the bank write path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_step_q <= 2'd0;
      drain_group_q <= 2'd0;
      drain_columns_q <= 1'b0;
      drain_slot_q <= 1'b0;
      drain_rotation_q <= 2'd0;
    end else if (group_done) begin
      drain_valid_q <= 1'b1;
      drain_step_q <= 2'd0;
      drain_group_q <= row_index[3:2];
      drain_columns_q <= orientation_q;
      drain_slot_q <= slot_q;
      drain_rotation_q <= row_index[3:2];
    end else if (drain_valid_q) begin
      drain_valid_q <= (drain_step_q != 2'd3);
      drain_step_q <= drain_step_q + 2'd1;
      drain_rotation_q <= drain_rotation_q + 2'd1;
    end
  end

  // Steer segment j to bank (group + step + j) mod 4
  // This is bank (g + c + c/4) mod 4 for column c of either orientation.
  for (genvar b = 0; b < 4; b++) begin : g_write
    assign write_segment[b] = 2'(b) - drain_rotation_q;
    assign write_data[b] = drain_data[write_segment[b]];
    assign write_address[b] = {1'b0, drain_slot_q, drain_group_q, drain_columns_q ? write_segment[b] : drain_step_q};
  end

  // Read a tile once its last group starts to drain
  assign read_start = drain_valid_q & (drain_step_q == 2'd0) & (drain_group_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_row_q <= 4'd0;
      read_slot_q <= 1'b0;
    end else if (read_start) begin
      read_valid_q <= 1'b1;
      read_row_q <= 4'd0;
      read_slot_q <= drain_slot_q;
    end else if (read_valid_q) begin
      read_valid_q <= (read_row_q != 4'd15);
      read_row_q <= read_row_q + 4'd1;
    end
  end

  // Address row j in bank (g + j + j/4) mod 4 for every group g
  assign read_rotation = read_row_q[1:0] + read_row_q[3:2];

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_address[b] = {1'b0, read_slot_q, 2'(b) - read_rotation, read_row_q[3:2]};
  end

  // Stage the banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sxm_staging_bank u_bank (
      .clk           (clk),
      .write_enable  (drain_valid_q),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (read_valid_q),
      .read_address  (read_address[b]),
      .read_data     (read_data[b])
    );
  end

  // Track the row while the banks read it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_due_q <= 1'b0;
    end else begin
      row_due_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    row_rotation_q <= read_rotation;
  end

  // Rotate the segments back into group order
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      out_data[64*g +: 64] = read_data[2'(g) + row_rotation_q];
    end
  end

  assign out_valid = row_due_q;

  // Check bank use per cycle
  // Bank numbers are taken again from (g + c + c/4) mod 4 here, apart from the
  // steering above, so that a bank given two segments in one cycle is caught.
  logic [3:0][2:0] check_writes;
  logic [3:0][2:0] check_reads;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      check_writes[b] = 3'd0;
      check_reads[b] = 3'd0;
    end
    for (int j = 0; j < 4; j++) begin
      logic [3:0] column;
      logic [1:0] bank;
      column = drain_columns_q ? {2'(j), drain_step_q} : {drain_step_q, 2'(j)};
      bank = drain_group_q + column[1:0] + column[3:2];
      if (drain_valid_q) begin
        check_writes[bank] = check_writes[bank] + 3'd1;
      end
    end
    for (int g = 0; g < 4; g++) begin
      logic [1:0] bank;
      bank = 2'(g) + read_row_q[1:0] + read_row_q[3:2];
      if (read_valid_q) begin
        check_reads[bank] = check_reads[bank] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (check_writes[b] <= 3'd1);
        assert (check_reads[b] <= 3'd1);
        assert (!(drain_valid_q && read_valid_q && (write_address[b] == read_address[b])));
      end
    end
  end

endmodule
