// Instruction port and start tokens

module sxm_instruction_pipe #(
  parameter int PATTERN_DEPTH = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            instr_valid,
  input  logic [1:0]      instr_op,
  input  logic [6:0]      instr_pattern,
  output logic [6:1]      stage_token,
  output logic [4:0]      stage_read,
  output logic [4:0][6:0] stage_index,
  output logic [1:0]      ing_op,
  output logic            bad_op,
  output logic            bad_index
);

  localparam logic [1:0] OP_PERMUTE = 2'd1;
  localparam logic [1:0] OP_TRANSPOSE = 2'd2;
  localparam logic [1:0] OP_UNDEFINED = 2'd3;

  logic       instr_valid_q;
  logic [1:0] instr_op_q;
  logic [6:0] instr_pattern_q;
  logic       index_legal;
  logic       permute_s0;
  logic       transpose_s0;
  logic [1:0] op_s1;
  logic       read_s3;
  logic       read_s4;
  logic [6:0] index_s1;
  logic [6:0] index_s2;
  logic [6:0] index_s3;
  logic [6:0] index_s4;

  // Register the instruction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instr_valid_q <= 1'b0;
    end else begin
      instr_valid_q <= instr_valid;
    end
  end

  always_ff @(posedge clk) begin
    instr_op_q <= instr_op;
    instr_pattern_q <= instr_pattern;
  end

  // Decode in S0; an undefined op or an index beyond the table acts as IDLE
  if (PATTERN_DEPTH > 64) begin : g_full_index
    assign index_legal = 1'b1;
  end else begin : g_half_index
    assign index_legal = !instr_pattern_q[6];
  end

  assign permute_s0 = instr_valid_q && (instr_op_q == OP_PERMUTE) && index_legal;
  assign transpose_s0 = instr_valid_q && (instr_op_q == OP_TRANSPOSE);
  assign bad_op = instr_valid_q && (instr_op_q == OP_UNDEFINED);
  assign bad_index = instr_valid_q && (instr_op_q == OP_PERMUTE) && !index_legal;

  // Shift tokens and decoded ops down the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_token <= '0;
      op_s1 <= 2'd0;
      ing_op <= 2'd0;
      read_s3 <= 1'b0;
      read_s4 <= 1'b0;
    end else begin
      stage_token <= {stage_token[5:1], instr_valid_q};
      op_s1 <= {transpose_s0, permute_s0};
      ing_op <= op_s1;
      read_s3 <= ing_op[0];
      read_s4 <= read_s3;
    end
  end

  // Carry the pattern index to the middle and egress reads
  always_ff @(posedge clk) begin
    index_s1 <= instr_pattern_q;
    index_s2 <= index_s1;
    index_s3 <= index_s2;
    index_s4 <= index_s3;
  end

  assign stage_read = {read_s4, read_s3, ing_op[0], op_s1[0], permute_s0};
  assign stage_index = {index_s4, index_s3, index_s2, index_s1, instr_pattern_q};

endmodule
