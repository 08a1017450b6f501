// Transpose corner turn, four rows

module sxm_corner_turn (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [1:0]   write_row,
  input  logic         write_columns,
  input  logic [255:0] write_data,
  input  logic [1:0]   drain_step,
  input  logic         drain_columns,
  output logic [255:0] drain_data
);

  // A row-wise group keeps element c of row r in cell [r][c]. A column-wise
  // group keeps it in cell [c mod 4][4r + c/4], so each incoming row takes
  // exactly the cells that the previous group has drained by then.
  logic [3:0][15:0][15:0] cell_q;

  logic [3:0][15:0]       cell_load;
  logic [3:0][15:0][15:0] cell_next;

  // Place the incoming row
  for (genvar a = 0; a < 4; a++) begin : g_line
    for (genvar b = 0; b < 16; b++) begin : g_cell
      assign cell_load[a][b] = write_enable & (write_columns ? (write_row == 2'(b / 4)) : (write_row == 2'(a)));
      assign cell_next[a][b] = write_columns ? write_data[16*(4*(b % 4) + a) +: 16] : write_data[16*b +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 16; b++) begin
        if (cell_load[a][b]) begin
          cell_q[a][b] <= cell_next[a][b];
        end
      end
    end
  end

  // Drain four column segments per cycle
  // Segment j holds column 4k + j of a row-wise group, or column k + 4j of a
  // column-wise group, with k = drain_step; element r of it is row r of the group.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < 4; r++) begin
        if (drain_columns) begin
          drain_data[64*j + 16*r +: 16] = cell_q[drain_step][4*r + j];
        end else begin
          drain_data[64*j + 16*r +: 16] = cell_q[r][{drain_step, 2'(j)}];
        end
      end
    end
  end

endmodule
