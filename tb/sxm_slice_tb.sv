// Vector switch slice testbench

`timescale 1ns/1ps

import sxm_model_pkg::*;

// Stream stimulus, one entry per clk cycle
typedef struct packed {
  logic       rst_n;
  logic       probe;
  logic       instr_valid;
  logic [1:0] op;
  logic [6:0] index;
  logic       valid;
  sxm_model_pkg::vector_t data;
} stimulus_t;

// Stimulus program and register requests, kept in a class so that each helper is built once
class sxm_driver;
  string          test_name;
  sxm_slice_model model;
  sxm_random      rng;

  function new(string name, sxm_slice_model slice_model, sxm_random generator);
    test_name = name;
    model = slice_model;
    rng = generator;
  endfunction

  function void fail(string message);
    $display("test=%s FAIL at %0.3f ns: %s", test_name, $realtime, message);
    $display("BENCH FAIL");
    $fatal(1, "test=%s: %s", test_name, message);
  endfunction

  stimulus_t program_q[$];
  bit        next_instr_valid;
  int        next_op;
  int        next_index;

  function void issue(int op, int index);
    next_instr_valid = 1;
    next_op = op;
    next_index = index;
  endfunction

  function void push(bit valid, vector_t data, bit probe = 0);
    stimulus_t s;
    s.rst_n = 1'b1;
    s.probe = probe;
    s.instr_valid = next_instr_valid;
    s.op = 2'(next_op);
    s.index = 7'(next_index);
    s.valid = valid;
    s.data = valid ? data : '0;
    program_q.push_back(s);
    next_instr_valid = 0;
  endfunction

  function void vectors(int count);
    repeat (count) push(1, rng.vector());
  endfunction

  function void gap(int count);
    repeat (count) push(0, '0);
  endfunction

  function void push_reset(int count);
    stimulus_t s;
    s = '0;
    repeat (count) program_q.push_back(s);
  endfunction

  // Instructions every spacing cycles, entries taken in turn, vectors in every cycle
  function void permute_stream(int entries[$], int count, int spacing);
    for (int i = 0; i < count; i++) begin
      issue(OP_PERMUTE, entries[i % entries.size()]);
      vectors(spacing);
    end
  endfunction

  // One random instruction, or none, and the cycles that stream under it
  function int random_span(int entries[$]);
    int spans[11] = '{1, 1, 2, 3, 4, 6, 8, 16, 17, 32, 48};
    int choice = rng.below(100);
    int span = spans[rng.below(11)];
    int op = choice < 55 ? OP_PERMUTE : choice < 80 ? OP_TRANSPOSE : choice < 90 ? OP_IDLE :
             choice < 95 ? OP_UNDEFINED : -1;
    int index = entries[rng.below(entries.size())];
    if (op == OP_PERMUTE && rng.below(25) == 0) index = rng.below(INDEX_LIMIT);
    if (op != OP_PERMUTE) index = rng.below(INDEX_LIMIT);
    if (op >= 0) issue(op, index);
    repeat (span) push(rng.below(12) != 0, rng.vector());
    return span;
  endfunction

  // Open streams
  // An open stream starts with the instructions given and then goes on in the same way until
  // the test closes it, so that it covers register work in regclk cycles at any clock ratio.
  localparam int OPEN_PERMUTE = 0;
  localparam int OPEN_VECTORS = 1;
  localparam int OPEN_RANDOM  = 2;
  bit        stream_open;
  int        open_kind;
  int        open_entries[$];
  int        open_spacing;
  int        open_next;

  function void open_permute_stream(int entries[$], int count, int spacing);
    permute_stream(entries, count, spacing);
    open_kind = OPEN_PERMUTE;
    open_entries = entries;
    open_spacing = spacing;
    open_next = count;
    stream_open = 1;
  endfunction

  function void open_vectors(int count);
    vectors(count);
    open_kind = OPEN_VECTORS;
    stream_open = 1;
  endfunction

  function void open_random(int entries[$]);
    open_kind = OPEN_RANDOM;
    open_entries = entries;
    stream_open = 1;
  endfunction

  function void extend_stream();
    case (open_kind)
      OPEN_PERMUTE: begin
        issue(OP_PERMUTE, open_entries[open_next % open_entries.size()]);
        vectors(open_spacing);
        open_next++;
      end
      OPEN_VECTORS: vectors(1);
      default: void'(random_span(open_entries));
    endcase
  endfunction

  // Clock periods, for waits in regclk cycles on work counted in clk cycles
  real clk_period_ns = 1.176;
  real regclk_period_ns = 10.0;

  function int regclk_cycles(int clk_cycles);
    return int'($ceil(clk_cycles * clk_period_ns / regclk_period_ns));
  endfunction

  function int clk_cycles(real ns);
    return int'($ceil(ns / clk_period_ns));
  endfunction

  bit          request_pending;
  bit          request_write;
  int          request_addr;
  logic [31:0] request_wdata;
  int          request_limit;
  logic [31:0] request_rdata;
  int          requests_done;
  // Change reg_write, reg_addr and reg_wdata right after the edge that captures them
  bit          scramble_inputs;

  task reg_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit_edges = 400);
    int ticket = requests_done;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_limit = limit_edges;
    request_pending = 1;
    wait (requests_done != ticket);
    rdata = request_rdata;
  endtask

  task reg_write_word(int addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task reg_read_word(int addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  // Read a register and also hold it to a value given here
  task expect_read(int addr, logic [31:0] value, logic [31:0] care = '1);
    logic [31:0] data;
    reg_access(0, addr, '0, data);
    if (((data ^ value) & care) !== 0)
      fail($sformatf("register 0x%03h: expected %08h (mask %08h) got %08h", addr, value, care, data));
  endtask

  // Allow one more poll for every four regclk cycles of stream still queued
  task poll_status(output logic [31:0] status, input int limit = 50);
    limit += regclk_cycles(program_q.size()) / 4;
    for (int i = 0; i < limit; i++) begin
      reg_read_word(ADDR_STATUS, status);
      if (status[STATUS_PENDING] == 1'b0) return;
    end
    fail("STATUS.PENDING did not clear");
  endtask

  task wait_not_pending(int limit = 50);
    logic [31:0] status;
    poll_status(status, limit);
  endtask

  // Expect STATUS.CORE_RESET set, then clear it
  task clear_core_reset();
    expect_read(ADDR_STATUS, 1 << STATUS_CORE_RESET, 1 << STATUS_CORE_RESET);
    reg_write_word(ADDR_STATUS, 1 << STATUS_CORE_RESET);
  endtask

  // Issue a command as software must: poll until PENDING is 0, and if a core reset came
  // between, clear CORE_RESET and repeat the command
  task issue_command(int command);
    logic [31:0] status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_write_word(ADDR_COMMAND, command);
      poll_status(status);
      if (status[STATUS_CORE_RESET] == 1'b0) return;
      reg_write_word(ADDR_STATUS, 1 << STATUS_CORE_RESET);
    end
    fail("command not complete after four attempts");
  endtask

  // Pattern table through the window

  task select(int entry, int macro);
    if (!model.select_known || model.select_entry != entry || model.select_macro != macro)
      reg_write_word(ADDR_SELECT, entry | (macro << 8));
  endtask

  task fill_buffer(word_t w);
    for (int i = 0; i < 8; i++) begin
      if (!(model.buffer_known[i] && model.buffer_candidates.size() == 1 &&
            model.buffer_candidates[0][32*i +: 32] === w[32*i +: 32]))
        reg_write_word(ADDR_BUFFER + i, w[32*i +: 32]);
    end
  endtask

  task write_macro(int entry, int macro, word_t w);
    fill_buffer(w);
    select(entry, macro);
    reg_write_word(ADDR_COMMAND, CMD_COMMIT);
  endtask

  task write_entry(int entry, pattern_t p);
    for (int k = 0; k < MACROS; k++) write_macro(entry, k, macro_word(p, k));
  endtask

  // LOAD and read the buffer back; the model checks every word
  task read_macro(int entry, int macro);
    logic [31:0] data;
    select(entry, macro);
    reg_write_word(ADDR_COMMAND, CMD_LOAD);
    for (int i = 0; i < 8; i++) reg_read_word(ADDR_BUFFER + i, data);
  endtask

  task read_entry(int entry);
    for (int k = 0; k < MACROS; k++) read_macro(entry, k);
  endtask

  // LOAD and hold every buffer word to the word given here
  task expect_macro(int entry, int macro, word_t w);
    select(entry, macro);
    reg_write_word(ADDR_COMMAND, CMD_LOAD);
    for (int i = 0; i < 8; i++) expect_read(ADDR_BUFFER + i, w[32*i +: 32]);
  endtask

  task read_error_and_clear();
    logic [31:0] data;
    reg_read_word(ADDR_ERROR, data);
    if (data != 0) reg_write_word(ADDR_ERROR, data);
  endtask
endclass

module sxm_slice_tb;

  localparam real REGCLK_HALF_NS = 5.0;
  // Start regclk at an odd offset so that its edges walk across the clk period
  localparam real REGCLK_PHASE_NS = 3.217;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int  FIRST_CHECKED_CYCLE = 4;
  localparam int  ACK_EDGES = 3;
  // An open stream keeps at least this many cycles queued
  localparam int  STREAM_CUSHION = 32;
  // An access that is not held ends within this many regclk edges of its request, so a stream
  // that must hold one off is closed only after them
  localparam int  HELD_EDGES = 8;
  localparam int  NEVER_CYCLE = 32'h3fff_ffff;
  // Entries are named relative to the depth, so the tests run at 64 and at 128; at 128 the
  // upper half is set 1
  localparam int  HALF_DEPTH = DEPTH / 2;

  // Clocks and ports

  real  clk_period_ns = 1.176;
  logic clk = 1'b0;
  logic regclk = 1'b0;

  logic           rst_n = 1'b0;
  logic           reg_rst_n = 1'b0;
  logic           stream_in_valid = 1'b0;
  logic [1023:0]  stream_in_data = '0;
  logic           stream_out_valid;
  logic [1023:0]  stream_out_data;
  logic           instr_valid = 1'b0;
  logic [1:0]     instr_op = '0;
  logic [6:0]     instr_pattern = '0;
  logic           reg_req = 1'b0;
  logic           reg_write = 1'b0;
  logic [11:0]    reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic           reg_ack;
  logic [31:0]    reg_rdata;
  logic           scan_en = 1'b0;
  logic [8:0]     scan_in = '0;
  // scan_out is tied low in RTL and stitched after placement, so it is not checked here
  logic [8:0]     scan_out;

  sxm_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .regclk           (regclk),
    .reg_rst_n        (reg_rst_n),
    .stream_in_valid  (stream_in_valid),
    .stream_in_data   (stream_in_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_data  (stream_out_data),
    .instr_valid      (instr_valid),
    .instr_op         (instr_op),
    .instr_pattern    (instr_pattern),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.176;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REGCLK_PHASE_NS);
    forever #(REGCLK_HALF_NS) regclk = ~regclk;
  end

  // Run state

  string          test_name = "smoke";
  int unsigned    seed = 1;
  int             step_number = 0;
  int             cycle = 0;
  sxm_slice_model model;
  sxm_random      rng;
  sxm_driver      drv;

  function automatic void fail(string message);
    $display("test=%s FAIL at %0.3f ns: %s", test_name, $realtime, message);
    $display("BENCH FAIL");
    $fatal(1, "test=%s: %s", test_name, message);
  endfunction

  function automatic void step(string text);
    step_number++;
    $display("test=%s step %0d: %s (cycle %0d)", test_name, step_number, text, cycle);
  endfunction

  // The runs count clk cycles, so the watchdog grows with clk periods beyond 1.176 ns
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.176;
    #(WATCHDOG_NS * (period > 1.176 ? period / 1.176 : 1.0));
    fail("watchdog: the test did not finish");
  end

  // Core driver and stream checker

  int      core_resets = 0;
  int      release_cycle = -1;
  event    core_released;
  bit      probe_armed = 0;
  vector_t probe_value;
  int      probe_input_cycle = -1;
  int      probe_latency = -1;
  bit      measuring = 0;
  int      busy_outputs = 0;
  int      busy_first = -1;
  int      busy_last = -1;
  real     busy_first_ns;
  real     busy_last_ns;

  always @(negedge clk) begin
    stimulus_t s;
    string message;
    cycle++;

    // Check this cycle's outputs
    if (cycle >= FIRST_CHECKED_CYCLE) begin
      if ($isunknown(stream_out_valid)) fail($sformatf("cycle %0d: stream_out_valid unknown", cycle));
      message = model.check_output(cycle, stream_out_valid, stream_out_data);
      if (message != "") fail(message);
    end
    if (probe_armed && probe_input_cycle >= 0 && stream_out_valid === 1'b1 &&
        stream_out_data === probe_value) begin
      probe_latency = cycle - probe_input_cycle;
      probe_armed = 0;
    end
    if (measuring && stream_out_valid === 1'b1) begin
      busy_outputs++;
      if (busy_first < 0) begin
        busy_first = cycle;
        busy_first_ns = $realtime;
      end
      busy_last = cycle;
      busy_last_ns = $realtime;
    end

    // Keep an open stream going
    while (drv.stream_open && drv.program_q.size() < STREAM_CUSHION) drv.extend_stream();

    // Drive the next cycle
    if (drv.program_q.size() > 0) begin
      s = drv.program_q.pop_front();
    end else begin
      s = '0;
      s.rst_n = 1'b1;
    end
    if (s.probe) probe_input_cycle = cycle;
    if (!s.rst_n && rst_n) core_resets++;
    if (s.rst_n && !rst_n) begin
      release_cycle = cycle;
      -> core_released;
    end
    rst_n = s.rst_n;
    instr_valid = s.instr_valid;
    instr_op = s.op;
    instr_pattern = s.index;
    stream_in_valid = s.valid;
    stream_in_data = s.data;
    model.step(cycle, s.rst_n, s.instr_valid, int'(s.op), int'(s.index), s.valid, s.data);
  end

  task automatic drain();
    while (drv.program_q.size() > 0) @(negedge clk);
  endtask

  // Wait until every scheduled output has left the port
  task automatic settle();
    drain();
    repeat (TRANSPOSE_LATENCY + TILE_ROWS + 4) @(negedge clk);
  endtask

  // Close the open stream and give the cycle after its last queued entry
  task automatic close_stream(output int stop_cycle);
    drv.stream_open = 0;
    stop_cycle = cycle + drv.program_q.size();
  endtask

  // Close it once the next register request has waited HELD_EDGES regclk edges
  task automatic close_after_request(output int stop_cycle);
    @(posedge reg_req);
    repeat (HELD_EDGES) @(posedge regclk);
    close_stream(stop_cycle);
  endtask

  // Cycle after the last queued entry, or never while the stream is open
  function automatic int stream_stop_cycle();
    return drv.stream_open ? NEVER_CYCLE : cycle + drv.program_q.size();
  endfunction

  // Register port checker: reg_ack and reg_rdata in every regclk cycle

  int   reg_edge = 0;
  int   reg_resets = 0;
  int   ack_rises = 0;
  logic req_sampled = 1'b0;
  logic rst_sampled = 1'b0;
  logic rst_sampled_before = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge regclk) begin
    reg_edge++;
    rst_sampled_before = rst_sampled;
    rst_sampled = reg_rst_n;
    req_sampled = reg_req;
  end

  always @(negedge regclk) begin
    if (reg_edge >= 3) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (rst_sampled_before === 1'b0 && reg_ack !== 1'b0)
        fail($sformatf("regclk edge %0d: reg_ack high while the register port is in reset", reg_edge));
      if (!ack_before && reg_ack && req_sampled !== 1'b1)
        fail($sformatf("regclk edge %0d: reg_ack rose without reg_req", reg_edge));
      if (ack_before && !reg_ack && req_sampled !== 1'b0 && rst_sampled_before !== 1'b0)
        fail($sformatf("regclk edge %0d: reg_ack fell while reg_req was high", reg_edge));
      if (!(!ack_before && reg_ack) && reg_rdata !== rdata_before)
        fail($sformatf("regclk edge %0d: reg_rdata changed from %08h to %08h without an acknowledge",
                       reg_edge, rdata_before, reg_rdata));
    end
    if (!ack_before && reg_ack === 1'b1) ack_rises++;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  initial begin : requester
    int first, last, sample_edge, resets_before, reg_resets_before;
    bit immediate;
    bit held;
    string message;
    wait (drv != null);
    forever begin
      wait (drv.request_pending);
      @(negedge regclk);
      while (reg_ack !== 1'b0) @(negedge regclk);
      immediate = (drv.request_addr == ADDR_INFO || drv.request_addr == ADDR_MODE ||
                   drv.request_addr == ADDR_STATUS || drv.request_addr == ADDR_ERROR);
      held = model.is_window(drv.request_addr) && model.pending_expect(cycle, cycle) != 0;
      resets_before = core_resets;
      reg_resets_before = reg_resets;
      reg_write = drv.request_write;
      reg_addr = 12'(drv.request_addr);
      reg_wdata = drv.request_wdata;
      reg_req = 1'b1;
      first = cycle;
      sample_edge = reg_edge + 1;
      if (drv.scramble_inputs) begin
        fork
          begin
            @(posedge regclk);
            #0.1;
            reg_write = ~reg_write;
            reg_addr = 12'(rng.next());
            reg_wdata = rng.next();
          end
        join_none
      end
      if (drv.request_write) model.write_start(drv.request_addr, drv.request_wdata, first);
      do begin
        @(negedge regclk);
        // A held access may also wait for the stream still queued
        if (reg_edge - sample_edge > drv.request_limit + drv.regclk_cycles(drv.program_q.size()))
          fail($sformatf("no reg_ack for %s of 0x%03h after %0d regclk cycles",
                         drv.request_write ? "write" : "read", drv.request_addr, reg_edge - sample_edge));
      end while (reg_ack !== 1'b1);
      last = cycle;
      drv.request_rdata = reg_rdata;
      reg_req = 1'b0;

      // Fixed latency when nothing holds the access: fwd, two synchronizer flops, then reg_ack
      if ((immediate || !held) && rst_n && reg_rst_n && core_resets == resets_before &&
          reg_resets == reg_resets_before && !model.reset_between(first, last) &&
          reg_edge != sample_edge + ACK_EDGES)
        fail($sformatf("reg_ack for 0x%03h at regclk edge %0d, expected %0d (request sampled at %0d)",
                       drv.request_addr, reg_edge, sample_edge + ACK_EDGES, sample_edge));

      if (drv.request_write) begin
        if (drv.request_rdata !== 32'h0)
          fail($sformatf("reg_rdata %08h after a write acknowledge, expected 0", drv.request_rdata));
        model.write_finish(drv.request_addr, drv.request_wdata, first, last);
      end else begin
        message = model.read_check(drv.request_addr, first, last, drv.request_rdata);
        if (message != "") fail(message);
      end
      do begin
        @(negedge regclk);
        if (reg_edge - sample_edge > drv.request_limit + 40) fail("reg_ack did not fall after reg_req fell");
      end while (reg_ack !== 1'b0);
      drv.request_pending = 0;
      drv.requests_done++;
    end
  end

  task automatic reg_reset_pulse(int edges);
    @(negedge regclk);
    reg_rst_n = 1'b0;
    reg_resets++;
    repeat (edges) @(negedge regclk);
    reg_rst_n = 1'b1;
  endtask

  // Tests

  task automatic test_smoke();
    step("register defaults after reset");
    drv.expect_read(ADDR_INFO, DEPTH);
    drv.expect_read(ADDR_MODE, 0);
    drv.expect_read(ADDR_STATUS, 0);
    drv.expect_read(ADDR_ERROR, 0);
    drv.expect_read(ADDR_SELECT, 0, ~32'h0000_077f);
    drv.expect_read(ADDR_COMMAND, 0);

    step($sformatf("load a shift in entry 1 and a rotate in entry %0d", HALF_DEPTH + 1));
    drv.reg_write_word(ADDR_MODE, 32'h5a);
    drv.write_entry(1, route(shift_map(3)));
    drv.write_entry(HALF_DEPTH + 1, route(rotate_map(1)));

    step("permute and transpose");
    drv.issue(OP_PERMUTE, 1);
    drv.vectors(15);
    drv.issue(OP_PERMUTE, HALF_DEPTH + 1);
    drv.vectors(15);
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(35);
    drv.issue(OP_IDLE, 0);
    drv.vectors(4);
    settle();

    step($sformatf("read entries 1 and %0d back", HALF_DEPTH + 1));
    drv.read_entry(1);
    drv.read_entry(HALF_DEPTH + 1);
    drv.expect_read(ADDR_ERROR, 0);
  endtask

  task automatic test_permute();
    int failures;
    int stop_cycle;
    lane_map_t forward;
    lane_map_t reverse;
    int pairs[$];
    int spacings[4] = '{1, 2, 3, 5};
    int names[8] = '{3, 4, HALF_DEPTH + 5, 6, HALF_DEPTH + 7, 8, DEPTH - 28, DEPTH - 1};

    step("route permutations, shifts, rotates and broadcasts in the model and undo them");
    failures = self_test(seed, 24);
    if (failures != 0) fail($sformatf("model routing self test: %0d failures", failures));

    step("load shift, rotate, arbitrary, inverse, broadcast and random patterns");
    forward = rng.permutation();
    for (int lane = 0; lane < LANES; lane++) reverse[8*lane +: 8] = 8'(LANES - 1 - lane);
    drv.write_entry(names[0], route(shift_map(5)));
    drv.write_entry(names[1], route(shift_map(-9)));
    drv.write_entry(names[2], route(rotate_map(37)));
    drv.write_entry(names[3], route(forward));
    drv.write_entry(names[4], route(inverse_map(forward)));
    drv.write_entry(names[5], route(broadcast_map(77)));
    drv.write_entry(names[6], rng.pattern());
    drv.write_entry(names[7], route(reverse));

    step("stream each pattern");
    drv.reg_write_word(ADDR_MODE, 32'h00);
    foreach (names[i]) begin
      drv.issue(OP_PERMUTE, names[i]);
      drv.vectors(20);
    end
    settle();

    step("change between masked and unmasked patterns every 1, 2, 3 and 5 cycles");
    drv.reg_write_word(ADDR_MODE, 32'ha5);
    pairs = '{names[0], names[2], names[1], names[6], names[5], names[0]};
    foreach (spacings[i]) drv.permute_stream(pairs, 24, spacings[i]);
    settle();

    step("change MODE.FILL while a shift streams");
    drv.issue(OP_PERMUTE, names[1]);
    drv.open_vectors(300);
    repeat (20) @(negedge clk);
    drv.reg_write_word(ADDR_MODE, 32'h3c);
    if (drv.program_q.size() == 0) fail("the shift ended before MODE.FILL changed");
    close_stream(stop_cycle);
    settle();
    drv.expect_read(ADDR_MODE, 32'h3c);
    drv.expect_read(ADDR_ERROR, 0);

    // The slice has twelve runs, the most that sign-off takes, so the permute run also
    // sweeps the crossbars
    test_crossbar();
  endtask

  // Crossbar sweep
  // Pattern turn t sets I[p][o] = E[q][o] = o + t (mod 32) and M[m][q] = q + t (mod 4), so over
  // t = 0 to 31 every crossbar output takes every input byte, and each output of an ingress
  // crossbar reaches exactly one port lane.
  localparam int SWEEP_TURNS = 32;
  localparam int MASKED_FIRST = HALF_DEPTH + 2;
  localparam int MASKED_SECOND = HALF_DEPTH + 3;

  function automatic pattern_t turned_pattern(int turn);
    pattern_t p = '0;
    for (int g = 0; g < GROUPS; g++)
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        p[(32*g + lane)*5 +: 5] = 5'(lane + turn);
        p[1024 + 192*g + 5*lane +: 5] = 5'(lane + turn);
      end
    for (int m = 0; m < MIDDLES; m++)
      for (int g = 0; g < GROUPS; g++) p[768 + (4*m + g)*2 +: 2] = 2'(g + turn);
    return p;
  endfunction

  function automatic pattern_t masked_pattern(int turn, int phase);
    pattern_t p = turned_pattern(turn);
    for (int g = 0; g < GROUPS; g++)
      for (int lane = 0; lane < GROUP_LANES; lane++)
        p[1024 + 192*g + 160 + lane] = ((lane + g + phase) % 3 == 0);
    return p;
  endfunction

  function automatic vector_t lane_numbers();
    vector_t v;
    for (int lane = 0; lane < LANES; lane++) v[8*lane +: 8] = 8'(lane);
    return v;
  endfunction

  function automatic vector_t walking_ones(int turn);
    vector_t v;
    for (int lane = 0; lane < LANES; lane++) v[8*lane +: 8] = 8'h01 << ((lane + turn) % 8);
    return v;
  endfunction

  // Arm the probe for a vector pushed next, and check its latency once it has left
  task automatic probe_first_vector(pattern_t p, vector_t data, logic [7:0] fill, string what);
    probe_value = permute_vector(p, data, fill);
    probe_latency = -1;
    probe_input_cycle = -1;
    probe_armed = 1;
    drv.push(1, data, 1);
    drv.vectors(6);
    settle();
    if (probe_armed) fail($sformatf("%s: first vector never seen", what));
    if (probe_latency != PERMUTE_LATENCY) fail($sformatf("%s: latency %0d", what, probe_latency));
  endtask

  task automatic test_crossbar();
    int permuted_before;

    step($sformatf("load %0d turned patterns and two masked ones", SWEEP_TURNS));
    for (int turn = 0; turn < SWEEP_TURNS; turn++) drv.write_entry(turn, turned_pattern(turn));
    drv.write_entry(MASKED_FIRST, masked_pattern(9, 0));
    drv.write_entry(MASKED_SECOND, masked_pattern(21, 1));
    drv.wait_not_pending();

    // Each instruction goes out three cycles ahead of its first vector
    step("stream lane numbers, walking ones and their complements under every turn");
    permuted_before = model.permuted_out;
    drv.issue(OP_PERMUTE, 0);
    drv.gap(3);
    for (int turn = 0; turn < SWEEP_TURNS; turn++) begin
      drv.push(1, lane_numbers());
      if (turn + 1 < SWEEP_TURNS) drv.issue(OP_PERMUTE, turn + 1);
      drv.push(1, ~lane_numbers());
      drv.push(1, walking_ones(turn));
      drv.push(1, ~walking_ones(turn));
    end
    drv.gap(1);
    settle();
    if (model.permuted_out - permuted_before != 4 * SWEEP_TURNS)
      fail($sformatf("%0d permuted vectors, expected %0d", model.permuted_out - permuted_before, 4 * SWEEP_TURNS));
    drv.expect_read(ADDR_ERROR, 0);

    // MODE is cleared by rst_n, so the masked lanes carry 00 and the data has no zero byte
    step("first vector after rst_n, under a masked pattern");
    drv.issue(OP_PERMUTE, 5);
    drv.vectors(10);
    drv.push_reset(4);
    drv.push(0, '0);
    drv.issue(OP_PERMUTE, MASKED_FIRST);
    drv.gap(3);
    probe_first_vector(masked_pattern(9, 0), ~lane_numbers(), 8'h00, "after rst_n");
    drv.clear_core_reset();

    step("first vector after an idle gap, under a new mask and fill byte");
    drv.reg_write_word(ADDR_MODE, 32'h5c);
    drv.issue(OP_PERMUTE, MASKED_FIRST);
    drv.vectors(5);
    drv.issue(OP_IDLE, 0);
    drv.vectors(4);
    drv.gap(8);
    drv.issue(OP_PERMUTE, MASKED_SECOND);
    drv.gap(3);
    probe_first_vector(masked_pattern(21, 1), lane_numbers(), 8'h5c, "after an idle gap");
    drv.expect_read(ADDR_ERROR, 0);
  endtask

  // Tile rows whose 16-bit elements are all different
  function automatic vector_t distinct_row(int tile, int row);
    vector_t v;
    for (int g = 0; g < GROUPS; g++)
      for (int e = 0; e < TILE_ROWS; e++)
        v[256*g + 16*e +: 16] = 16'({tile[5:0], row[3:0], g[1:0], e[3:0]});
    return v;
  endfunction

  task automatic test_transpose();
    step("back-to-back tiles of distinct elements");
    drv.issue(OP_TRANSPOSE, 0);
    drv.gap(3);
    for (int tile = 0; tile < 8; tile++)
      for (int row = 0; row < TILE_ROWS; row++) drv.push(1, distinct_row(tile, row));
    drv.gap(1);
    settle();

    step("tile cut at row 10 by a new instruction, then full tiles");
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(13);
    drv.issue(OP_TRANSPOSE, 0);
    for (int tile = 8; tile < 11; tile++)
      for (int row = 0; row < TILE_ROWS; row++) drv.push(1, distinct_row(tile, row));
    drv.push(1, distinct_row(11, 0));
    drv.push(1, distinct_row(11, 1));
    drv.push(1, distinct_row(11, 2));

    step("tile cut at row 1 by a new instruction, then full tiles");
    drv.issue(OP_TRANSPOSE, 0);
    for (int row = 0; row < 3 + 2 * TILE_ROWS; row++) drv.push(1, distinct_row(12 + row / TILE_ROWS, row % TILE_ROWS));

    step("tiles cut by a missing stream_in_valid at rows 7 and 15, then full tiles");
    drv.vectors(TILE_ROWS - 3 + 7);
    drv.gap(1);
    drv.vectors(2 * TILE_ROWS + 15);
    drv.gap(1);
    for (int row = 0; row < 2 * TILE_ROWS; row++) drv.push(1, distinct_row(20 + row / TILE_ROWS, row % TILE_ROWS));
    settle();

    step("IDLE right after a full tile, cut inside a tile, and a transpose naming index 100");
    drv.issue(OP_TRANSPOSE, 100);
    drv.vectors(3 + TILE_ROWS);
    drv.issue(OP_IDLE, 0);
    drv.vectors(12);
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(3 + 9);
    drv.issue(OP_IDLE, 127);
    drv.vectors(10);
    drv.gap(1);
    drv.issue(OP_TRANSPOSE, 5);
    drv.gap(3);
    drv.vectors(TILE_ROWS);
    drv.gap(5);
    drv.vectors(TILE_ROWS);
    settle();
    drv.expect_read(ADDR_ERROR, 0);
    if (model.tiles_cut < 5) fail($sformatf("only %0d tiles were cut", model.tiles_cut));
    $display("test=%s tiles completed %0d, cut %0d, rows out %0d", test_name, model.tiles_completed,
             model.tiles_cut, model.transposed_out);
  endtask

  task automatic test_mixed();
    int stop_cycle;
    step("load a rotate and a shift with fill");
    drv.write_entry(11, route(rotate_map(11)));
    drv.write_entry(HALF_DEPTH + 12, route(shift_map(-3)));
    drv.reg_write_word(ADDR_MODE, 32'h11);

    step("permute, transpose, permute back to back: transposed rows win");
    drv.issue(OP_PERMUTE, 11);
    drv.vectors(30);
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(3 + 3 * TILE_ROWS);
    drv.issue(OP_PERMUTE, HALF_DEPTH + 12);
    drv.vectors(40);
    settle();
    if (model.collisions == 0) fail("no collision was scheduled");
    drv.expect_read(ADDR_ERROR, 1 << ERR_COLLISION);
    drv.reg_write_word(ADDR_ERROR, 1 << ERR_COLLISION);
    drv.expect_read(ADDR_ERROR, 0);

    step("transpose then permute after 13 vectors under IDLE: no collision");
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(3 + 2 * TILE_ROWS);
    drv.issue(OP_IDLE, 0);
    drv.vectors(10);
    drv.issue(OP_PERMUTE, 11);
    drv.vectors(30);
    settle();
    drv.expect_read(ADDR_ERROR, 0);

    step("a new instruction in every cycle, undefined ops among them");
    for (int i = 0; i < 80; i++) begin
      int choice = rng.below(10);
      drv.issue(choice < 3 ? OP_PERMUTE : choice < 6 ? OP_TRANSPOSE : choice < 8 ? OP_IDLE : OP_UNDEFINED,
            choice < 2 ? 11 : HALF_DEPTH + 12);
      drv.push(rng.below(8) != 0, rng.vector());
    end
    drv.vectors(20);
    settle();
    drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_OP, 32'hffff_fffe);
    drv.read_error_and_clear();

    step("change MODE.FILL under a shift, then transpose after permute");
    drv.issue(OP_PERMUTE, HALF_DEPTH + 12);
    drv.open_vectors(200);
    repeat (30) @(negedge clk);
    drv.reg_write_word(ADDR_MODE, 32'hee);
    if (drv.program_q.size() == 0) fail("the shift ended before MODE.FILL changed");
    close_stream(stop_cycle);
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(3 + 4 * TILE_ROWS);
    settle();
    drv.expect_read(ADDR_ERROR, 0);
  endtask

  task automatic test_table();
    logic [31:0] data;
    int streamed[$];
    word_t scrambled;
    pattern_t p0, p_low, p_high, p_last;
    int rmw_entries[2] = '{HALF_DEPTH - 1, DEPTH - 1};
    int unmapped[5] = '{'h006, 'h007, 'h010, 'h0ff, 'hfff};
    int stop_cycle;

    step("unmapped addresses read 0 and ignore writes");
    foreach (unmapped[i]) begin
      drv.reg_write_word(unmapped[i], 32'hffff_ffff);
      drv.expect_read(unmapped[i], 0);
    end
    drv.expect_read(ADDR_INFO, DEPTH);

    step("unused bits read 0, COMMAND reads 0, commands 0 and 3 do nothing");
    drv.reg_write_word(ADDR_MODE, 32'hffff_ffff);
    drv.expect_read(ADDR_MODE, 32'hff);
    drv.reg_write_word(ADDR_SELECT, 32'hffff_ffff);
    drv.expect_read(ADDR_SELECT, 32'h77f);
    drv.reg_write_word(ADDR_INFO, 32'h0);
    drv.expect_read(ADDR_INFO, DEPTH);
    drv.reg_write_word(ADDR_ERROR, 32'hffff_ffff);
    drv.reg_write_word(ADDR_COMMAND, 0);
    drv.reg_write_word(ADDR_COMMAND, 3);
    drv.expect_read(ADDR_COMMAND, 0);
    drv.expect_read(ADDR_STATUS, 0);
    drv.expect_read(ADDR_ERROR, 0);
    drv.reg_write_word(ADDR_MODE, 32'h42);

    step("buffer words hold what was written");
    for (int i = 0; i < 8; i++) drv.reg_write_word(ADDR_BUFFER + i, 32'h0101_0101 * (i + 1) ^ 32'h8000_0000);
    for (int i = 0; i < 8; i++) drv.expect_read(ADDR_BUFFER + i, 32'h0101_0101 * (i + 1) ^ 32'h8000_0000);

    step($sformatf("write entries 0, %0d, %0d and %0d in full, spare bits included, and read them back",
                   HALF_DEPTH - 1, HALF_DEPTH, DEPTH - 1));
    p0 = rng.pattern();
    p_low = route(rng.permutation());
    p_low[767:512+128] = rng.word();
    p_high = route(rotate_map(-7));
    p_last = route(rng.permutation());
    p_last[767:512+128] = rng.word();
    drv.write_entry(0, p0);
    drv.write_entry(HALF_DEPTH - 1, p_low);
    drv.write_entry(HALF_DEPTH, p_high);
    drv.write_entry(DEPTH - 1, p_last);
    drv.read_entry(0);
    drv.read_entry(HALF_DEPTH - 1);
    drv.read_entry(HALF_DEPTH);
    drv.read_entry(DEPTH - 1);

    step("stream the four entries");
    drv.issue(OP_PERMUTE, 0);
    drv.vectors(20);
    drv.issue(OP_PERMUTE, HALF_DEPTH - 1);
    drv.vectors(20);
    drv.issue(OP_PERMUTE, HALF_DEPTH);
    drv.vectors(20);
    drv.issue(OP_PERMUTE, DEPTH - 1);
    drv.vectors(20);
    drv.issue(OP_PERMUTE, 0);
    drv.vectors(3);
    drv.issue(OP_PERMUTE, HALF_DEPTH);
    drv.vectors(3);
    settle();

    foreach (rmw_entries[i]) begin
      int e = rmw_entries[i];
      step($sformatf("change the fill masks of groups 0 and 3 in entry %0d by LOAD, modify, COMMIT", e));
      drv.select(e, 4);
      drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
      drv.reg_write_word(ADDR_BUFFER + 5, 32'hf0f0_000f ^ e);
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
      drv.select(e, 6);
      drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
      drv.reg_write_word(ADDR_BUFFER + 7, 32'h8000_0001 ^ (e << 8));
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);

      step($sformatf("read entry %0d back and stream it", e));
      drv.read_entry(e);
      drv.issue(OP_PERMUTE, e);
      drv.vectors(20);
      settle();
    end

    if (SETS > 1) begin
      step("entries 0 and 64 share an address in different macros");
      drv.read_macro(0, 4);
      drv.read_macro(SET_ENTRIES, 4);
      drv.read_macro(0, 6);
      drv.read_macro(SET_ENTRIES, 6);
    end
    drv.expect_read(ADDR_ERROR, 0);
    drv.expect_read(ADDR_STATUS, 0);

    // The inputs break the handshake rule here on purpose: only the hold registers may reach the core
    step("reg_write, reg_addr and reg_wdata change right after the capture edge, also for held accesses");
    scrambled = rng.word();
    drv.scramble_inputs = 1;
    drv.reg_write_word(ADDR_MODE, 32'h69);
    drv.expect_read(ADDR_MODE, 32'h69);
    drv.reg_write_word(ADDR_SELECT, 2 | (5 << 8));
    drv.expect_read(ADDR_SELECT, 2 | (5 << 8));
    for (int i = 0; i < 8; i++) drv.reg_write_word(ADDR_BUFFER + i, scrambled[32*i +: 32]);
    streamed = '{0};
    drv.open_permute_stream(streamed, 600, 1);
    repeat (20) @(negedge clk);
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    drv.expect_read(ADDR_STATUS, 1 << STATUS_PENDING);
    fork
      drv.reg_write_word(ADDR_BUFFER + 3, 32'h0);
      close_after_request(stop_cycle);
    join
    if (drv.program_q.size() > 0) fail("buffer write served while a COMMIT was held off");
    drv.reg_write_word(ADDR_BUFFER + 3, scrambled[96 +: 32]);
    drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
    for (int i = 0; i < 8; i++) drv.expect_read(ADDR_BUFFER + i, scrambled[32*i +: 32]);
    drv.scramble_inputs = 0;
    settle();
    drv.expect_macro(2, 5, scrambled);
    drv.expect_read(ADDR_MODE, 32'h69);
    drv.expect_read(ADDR_ERROR, 0);
  endtask

  // Commit to an entry while a stream names it every spacing cycles
  task automatic commit_during_stream(int spacing, int macro, int entry, int other);
    int names[$];
    int stop_cycle;
    logic [31:0] status;
    word_t w = rng.word();

    step($sformatf("spacing %0d: commit to entry %0d macro %0d while the stream names it", spacing,
                   entry, macro));
    drv.fill_buffer(w);
    names = (spacing == 2) ? '{entry, other} : '{entry};
    drv.open_permute_stream(names, 420 / spacing, spacing);
    repeat (30) @(negedge clk);
    drv.select(entry, macro);
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    drv.reg_read_word(ADDR_STATUS, status);
    if (spacing <= 4 && cycle < stream_stop_cycle() - 20 && status[0] !== 1'b1)
      fail("STATUS.PENDING is 0 while the stream holds the commit off");
    drv.reg_read_word(ADDR_ERROR, status);
    drv.reg_read_word(ADDR_STATUS, status);

    // SELECT is held while the commit waits
    fork
      drv.reg_read_word(ADDR_SELECT, status);
      close_after_request(stop_cycle);
    join
    if (spacing <= 4 && cycle < stop_cycle)
      fail($sformatf("SELECT read served at cycle %0d while the commit was held off until %0d", cycle,
                     stop_cycle));
    drain();
    drv.wait_not_pending();

    step($sformatf("spacing %0d: instructions after PENDING reads 0 use the new pattern", spacing));
    drv.permute_stream(names, 6, 5);
    settle();
    drv.reg_read_word(ADDR_ERROR, status);
    if (spacing <= 4 && status[ERR_ENTRY_BUSY] !== 1'b1)
      fail("ERROR.ENTRY_BUSY not set after instructions named an entry with a commit pending");
    if (status != 0) drv.reg_write_word(ADDR_ERROR, status);
    drv.expect_read(ADDR_ERROR, 0);
  endtask

  // Fail when an access that a queued command holds off is acknowledged before the stream gap
  // that lets the command reach its macro
  task automatic expect_held_until(int gap_cycle, string what);
    if (cycle < gap_cycle)
      fail($sformatf("%s acknowledged at cycle %0d, before the commands could leave the queue at %0d", what,
                     cycle, gap_cycle));
  endtask

  // End the open burst once the next request has waited, with one cycle without an
  // instruction, and start the next burst: open unless it is the last
  task automatic end_burst(int next_length, bit last, output int gap_cycle);
    int names[$] = '{20, 21};
    int stop_cycle;
    close_after_request(stop_cycle);
    gap_cycle = stop_cycle;
    drv.vectors(1);
    if (last) begin
      drv.permute_stream(names, next_length, 1);
      drv.vectors(1);
    end else begin
      drv.open_permute_stream(names, next_length, 1);
    end
  endtask

  // Commands queued behind a stream that reads macro 3 in every cycle, each followed at once by
  // the register writes that would change what the command acts on. One cycle without an
  // instruction between bursts frees macro 3 for one edge.
  task automatic queued_commands_against_writes();
    int names[$] = '{20, 21};
    int bursts[5] = '{900, 500, 900, 900, 300};
    int gaps[5];
    word_t old5 = rng.word();
    word_t old6 = rng.word();
    word_t old7 = rng.word();
    word_t word5 = rng.word();
    word_t word6;
    word_t loaded;
    logic [31:0] first_word = rng.next();
    logic [31:0] last_word = rng.next();

    step("load macro 3 of entries 5, 6 and 7");
    drv.write_macro(5, 3, old5);
    drv.write_macro(6, 3, old6);
    drv.write_macro(7, 3, old7);
    word6 = word5;
    word6[31:0] = first_word;
    loaded = word5;
    loaded[31:0] = last_word;

    // Bursts of instructions in every cycle, each ended by one cycle without an instruction.
    // A burst keeps its length at least, and ends only once the access that it must hold off
    // has waited HELD_EDGES regclk edges.
    drv.open_permute_stream(names, bursts[0], 1);
    repeat (20) @(negedge clk);

    step("COMMIT to entry 5, then SELECT entry 6 and write BUFFER0 at once");
    drv.reg_write_word(ADDR_SELECT, 5 | (3 << 8));
    for (int i = 0; i < 8; i++) drv.reg_write_word(ADDR_BUFFER + i, word5[32*i +: 32]);
    if (!drv.stream_open) fail("the first burst ended before its COMMIT");
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    fork
      drv.reg_write_word(ADDR_SELECT, 6 | (3 << 8));
      end_burst(bursts[1], 0, gaps[0]);
    join
    expect_held_until(gaps[0], "SELECT after a queued COMMIT");
    drv.reg_write_word(ADDR_BUFFER, first_word);

    step("second COMMIT, to entry 6, then write BUFFER0 at once");
    if (!drv.stream_open) fail("the second burst ended before its COMMIT");
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    fork
      drv.reg_write_word(ADDR_BUFFER, last_word);
      end_burst(bursts[2], 0, gaps[1]);
    join
    expect_held_until(gaps[1], "BUFFER0 write after a queued COMMIT");

    step("LOAD from entry 7, then SELECT entry 5 at once");
    drv.reg_write_word(ADDR_SELECT, 7 | (3 << 8));
    if (!drv.stream_open) fail("the third burst ended before its LOAD");
    drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
    fork
      drv.reg_write_word(ADDR_SELECT, 5 | (3 << 8));
      end_burst(bursts[3], 0, gaps[2]);
    join
    expect_held_until(gaps[2], "SELECT after a queued LOAD");
    for (int i = 0; i < 8; i++) drv.expect_read(ADDR_BUFFER + i, old7[32*i +: 32]);

    step("LOAD from entry 5, then write BUFFER0 at once");
    if (!drv.stream_open) fail("the fourth burst ended before its LOAD");
    drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
    fork
      drv.reg_write_word(ADDR_BUFFER, last_word);
      end_burst(bursts[4], 1, gaps[3]);
    join
    expect_held_until(gaps[3], "BUFFER0 write after a queued LOAD");
    for (int i = 0; i < 8; i++) drv.expect_read(ADDR_BUFFER + i, loaded[32*i +: 32]);
    drain();
    settle();

    step("read macro 3 of entries 5, 6 and 7 back");
    drv.expect_macro(5, 3, word5);
    drv.expect_macro(6, 3, word6);
    drv.expect_macro(7, 3, old7);
    drv.expect_read(ADDR_ERROR, 0);
  endtask

  task automatic test_arbitration();
    logic [31:0] status;
    int names[$];
    int stop_cycle;
    int upper_first = HALF_DEPTH + 20;
    int upper_second = HALF_DEPTH + 21;

    step($sformatf("load entries 20, 21, 22, %0d and %0d", upper_first, upper_second));
    drv.write_entry(20, rng.pattern());
    drv.write_entry(21, rng.pattern());
    drv.write_entry(22, route(rng.permutation()));
    drv.write_entry(upper_first, route(rng.permutation()));
    drv.write_entry(upper_second, rng.pattern());

    commit_during_stream(1, 0, 20, 21);
    commit_during_stream(2, 3, upper_first, 21);
    commit_during_stream(4, 4, 20, 21);
    commit_during_stream(1, 5, upper_second, upper_first);
    commit_during_stream(6, 6, upper_first, 21);
    commit_during_stream(6, 1, 21, 20);

    if (SETS > 1) begin
      // Entries 20 and 84 share an address and differ only in the set bit
      step("commit to set 1 while instructions name set 0 in every cycle: it lands at once");
      drv.fill_buffer(rng.word());
      names = '{20, 21};
      drv.open_permute_stream(names, 2000, 1);
      repeat (20) @(negedge clk);
      drv.select(upper_first, 0);
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
      drv.expect_read(ADDR_STATUS, 0);
      drv.read_macro(upper_first, 0);
      drv.read_macro(upper_second, 6);
      if (drv.program_q.size() == 0) fail("the set 0 stream ended before the set 1 accesses");
      close_stream(stop_cycle);
      drain();
      settle();

      step("commit and load in set 0 while instructions name set 1 in every cycle");
      drv.fill_buffer(rng.word());
      names = '{upper_first, upper_second};
      drv.open_permute_stream(names, 2000, 1);
      repeat (20) @(negedge clk);
      drv.select(20, 3);
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
      drv.expect_read(ADDR_STATUS, 0);
      drv.read_macro(21, 4);
      drv.read_macro(20, 3);
      if (drv.program_q.size() == 0) fail("the set 1 stream ended before the set 0 accesses");
      close_stream(stop_cycle);
      drain();
      settle();
      drv.expect_read(ADDR_ERROR, 0);
    end else begin
      step($sformatf("commit to entry %0d while instructions name entries 20 and 21 in every cycle: held until the stream stops",
                     upper_first));
      drv.fill_buffer(rng.word());
      names = '{20, 21};
      drv.open_permute_stream(names, 600, 1);
      repeat (20) @(negedge clk);
      drv.select(upper_first, 0);
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
      drv.expect_read(ADDR_STATUS, 1);
      if (drv.program_q.size() == 0) fail("the stream ended before the commit was queued");
      close_stream(stop_cycle);
      drain();
      drv.wait_not_pending();
      drv.read_macro(upper_first, 0);
      settle();
      drv.expect_read(ADDR_ERROR, 0);
    end

    step($sformatf("entries 20 and %0d stream with their new words", upper_first));
    drv.issue(OP_PERMUTE, 20);
    drv.vectors(12);
    drv.issue(OP_PERMUTE, upper_first);
    drv.vectors(12);
    settle();

    step("commit to an entry the stream does not name: it lands between reads");
    drv.fill_buffer(rng.word());
    names = '{20, 21};
    drv.open_permute_stream(names, 200, 2);
    repeat (20) @(negedge clk);
    drv.select(22, 2);
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    drv.expect_read(ADDR_STATUS, 0);
    drv.read_macro(22, 5);
    if (drv.program_q.size() == 0) fail("the stream ended before the commit and the load");
    close_stream(stop_cycle);
    drain();
    settle();

    step("LOAD while instructions come every cycle: held until the stream stops");
    names = '{upper_first, upper_second};
    drv.open_permute_stream(names, 300, 1);
    repeat (20) @(negedge clk);
    drv.select(upper_second, 3);
    drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
    drv.expect_read(ADDR_STATUS, 1);
    fork
      drv.reg_read_word(ADDR_BUFFER + 2, status);
      close_after_request(stop_cycle);
    join
    if (drv.program_q.size() > 0) fail("buffer read served while a LOAD was held off");
    for (int i = 0; i < 8; i++) drv.reg_read_word(ADDR_BUFFER + i, status);
    settle();

    // The stream names another entry of the same set. Only the macro read can hold the LOAD off.
    for (int set = 0; set < SETS; set++) begin
      int streamed = set ? upper_first : 20;
      int loaded = set ? upper_second : 22;
      step($sformatf("LOAD from each macro of entry %0d while instructions name entry %0d in every cycle",
                     loaded, streamed));
      for (int k = 0; k < MACROS; k++) begin
        names = '{streamed};
        drv.open_permute_stream(names, 300, 1);
        repeat (20) @(negedge clk);
        drv.select(loaded, k);
        drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
        drv.reg_read_word(ADDR_STATUS, status);
        if (drv.program_q.size() > 0 && status[0] !== 1'b1)
          fail($sformatf("LOAD from entry %0d macro %0d performed while the stream read the macro", loaded, k));
        fork
          drv.reg_read_word(ADDR_BUFFER + k, status);
          close_after_request(stop_cycle);
        join
        if (drv.program_q.size() > 0) fail("buffer read served while a LOAD was held off");
      end
      settle();
    end

    step("LOAD while instructions come every 2 cycles");
    names = '{20, 21};
    drv.open_permute_stream(names, 200, 2);
    repeat (20) @(negedge clk);
    drv.read_macro(21, 5);
    drv.read_macro(20, 0);
    if (drv.program_q.size() == 0) fail("the stream ended before the loads");
    close_stream(stop_cycle);
    drain();
    settle();

    step("entry 22 streams with its new macro word");
    drv.issue(OP_PERMUTE, 22);
    drv.vectors(20);
    settle();
    drv.expect_read(ADDR_ERROR, 0);

    queued_commands_against_writes();
  endtask

  task automatic test_errors();
    logic [31:0] status;
    int names[$];
    word_t old_word;
    int quiet = HALF_DEPTH - 24;
    int busy = DEPTH - 24;
    int stop_cycle;

    step($sformatf("load entries %0d, %0d, %0d and %0d", quiet, HALF_DEPTH, busy, DEPTH - 1));
    drv.write_entry(quiet, rng.pattern());
    drv.write_entry(HALF_DEPTH, route(shift_map(-1)));
    drv.write_entry(busy, rng.pattern());
    drv.write_entry(DEPTH - 1, route(rng.permutation()));

    step("undefined op");
    drv.issue(OP_UNDEFINED, 5);
    drv.vectors(10);
    drv.issue(OP_PERMUTE, quiet);
    drv.vectors(6);
    settle();
    drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_OP);
    drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
    drv.expect_read(ADDR_ERROR, 0);

    // The core performs a read three or four clk edges after the regclk edge that samples
    // reg_req, so an undefined op that sets BAD_OP seven edges later must not show in it
    step("ERROR read that ends after an undefined op: the read holds the value of its access");
    fork
      drv.reg_read_word(ADDR_ERROR, status);
      begin
        @(posedge reg_req);
        @(posedge regclk);
        repeat (5) @(negedge clk);
        drv.issue(OP_UNDEFINED, 0);
        drv.push(0, '0);
      end
    join
    if (status[ERR_BAD_OP] !== 1'b0)
      fail($sformatf("ERROR read %08h shows BAD_OP set after the access was performed", status));
    drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_OP);
    drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
    drv.expect_read(ADDR_ERROR, 0);

    step($sformatf("pattern indexes %0d and %0d are in range: BAD_INDEX stays 0", HALF_DEPTH, DEPTH - 1));
    drv.issue(OP_PERMUTE, HALF_DEPTH);
    drv.vectors(8);
    drv.issue(OP_PERMUTE, quiet);
    drv.vectors(4);
    drv.issue(OP_PERMUTE, DEPTH - 1);
    drv.vectors(8);
    drv.issue(OP_PERMUTE, busy);
    drv.vectors(1);
    drv.issue(OP_PERMUTE, HALF_DEPTH);
    drv.vectors(6);
    settle();
    drv.expect_read(ADDR_ERROR, 0);

    if (DEPTH < INDEX_LIMIT) begin
      // The model schedules no output and no table read for these instructions
      step($sformatf("pattern indexes %0d and %0d are beyond the table: BAD_INDEX, no output", DEPTH,
                     INDEX_LIMIT - 1));
      drv.issue(OP_PERMUTE, DEPTH);
      drv.vectors(8);
      drv.issue(OP_PERMUTE, quiet);
      drv.vectors(4);
      drv.issue(OP_PERMUTE, INDEX_LIMIT - 1);
      drv.vectors(8);
      drv.issue(OP_PERMUTE, DEPTH - 1);
      drv.vectors(1);
      drv.issue(OP_PERMUTE, DEPTH + HALF_DEPTH);
      drv.vectors(1);
      drv.issue(OP_PERMUTE, DEPTH);
      drv.vectors(6);
      settle();
      drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_INDEX);
      drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_INDEX);
      drv.expect_read(ADDR_ERROR, 0);

      // Entries 0 and DEPTH - 1 sit at the addresses that the bad indexes would read
      step("commit and load at once while bad indexes come in every cycle: no macro is read");
      drv.fill_buffer(rng.word());
      names = '{DEPTH, INDEX_LIMIT - 1};
      drv.open_permute_stream(names, 2000, 1);
      repeat (20) @(negedge clk);
      drv.select(0, 0);
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
      drv.expect_read(ADDR_STATUS, 0);
      drv.read_macro(0, 0);
      drv.read_macro(DEPTH - 1, 4);
      drv.select(DEPTH - 1, 6);
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
      drv.expect_read(ADDR_STATUS, 0);
      if (drv.program_q.size() == 0) fail("the stream of bad indexes ended before the table accesses");
      close_stream(stop_cycle);
      drain();
      settle();
      drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_INDEX);
      drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_INDEX);
      drv.issue(OP_PERMUTE, 0);
      drv.vectors(6);
      drv.issue(OP_PERMUTE, DEPTH - 1);
      drv.vectors(6);
      settle();
      drv.expect_read(ADDR_ERROR, 0);
    end

    step("undefined op naming 100, transpose and IDLE naming high indexes");
    drv.issue(OP_UNDEFINED, 100);
    drv.vectors(5);
    drv.issue(OP_TRANSPOSE, 120);
    drv.vectors(3 + TILE_ROWS);
    drv.issue(OP_IDLE, 99);
    drv.vectors(5);
    settle();
    drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_OP);

    step("bad selects: SELECT.MACRO = 7 in either half");
    drv.reg_write_word(ADDR_SELECT, (DEPTH - 28) | (7 << 8));
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    drv.expect_read(ADDR_STATUS, 0);
    drv.expect_read(ADDR_ERROR, (1 << ERR_BAD_OP) | (1 << ERR_BAD_SELECT));

    step("W1C clears only the bits written with 1");
    drv.reg_write_word(ADDR_ERROR, 0);
    drv.expect_read(ADDR_ERROR, (1 << ERR_BAD_OP) | (1 << ERR_BAD_SELECT));
    drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_SELECT);
    drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_OP);
    drv.reg_write_word(ADDR_SELECT, 5 | (7 << 8));
    drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
    drv.expect_read(ADDR_STATUS, 0);
    drv.expect_read(ADDR_ERROR, (1 << ERR_BAD_OP) | (1 << ERR_BAD_SELECT));
    drv.reg_write_word(ADDR_ERROR, 32'h1f);
    drv.expect_read(ADDR_ERROR, 0);

    if (DEPTH < INDEX_LIMIT) begin
      // A command beyond the table must not reach the entry that shares its address
      step($sformatf("bad selects: SELECT.ENTRY %0d and %0d with macros 0 and 6", DEPTH, INDEX_LIMIT - 1));
      old_word = rng.word();
      drv.write_macro(0, 0, old_word);
      drv.write_macro(5, 3, old_word);
      drv.fill_buffer(~old_word);
      drv.reg_write_word(ADDR_SELECT, DEPTH | (0 << 8));
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
      drv.expect_read(ADDR_STATUS, 0);
      drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_SELECT);
      drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_SELECT);
      drv.reg_write_word(ADDR_SELECT, (INDEX_LIMIT - 1) | (6 << 8));
      drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
      drv.expect_read(ADDR_STATUS, 0);
      drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_SELECT);
      for (int w = 0; w < 8; w++) drv.expect_read(ADDR_BUFFER + w, ~old_word[32*w +: 32]);
      drv.reg_write_word(ADDR_SELECT, (DEPTH + 5) | (3 << 8));
      drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
      drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_SELECT);
      drv.expect_read(ADDR_ERROR, 0);
      drv.read_macro(0, 0);
      drv.read_macro(DEPTH - 1, 6);
      drv.read_macro(5, 3);
      drv.expect_read(ADDR_ERROR, 0);
    end

    step($sformatf("entries %0d to %0d with macros 0 to 6 are in range: BAD_SELECT stays 0", HALF_DEPTH,
                   DEPTH - 1));
    drv.read_macro(DEPTH - 1, 6);
    drv.read_macro(HALF_DEPTH, 0);
    drv.write_macro(DEPTH - 1, 6, rng.word());
    drv.read_macro(DEPTH - 1, 6);
    drv.expect_read(ADDR_STATUS, 0);
    drv.expect_read(ADDR_ERROR, 0);

    step("instruction naming an entry with a commit pending");
    drv.fill_buffer(rng.word());
    names = '{busy};
    drv.open_permute_stream(names, 400, 1);
    repeat (20) @(negedge clk);
    drv.select(busy, 2);
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    repeat (20) @(negedge clk);
    drv.expect_read(ADDR_ERROR, 1 << ERR_ENTRY_BUSY);
    drv.expect_read(ADDR_STATUS, 1);
    close_stream(stop_cycle);
    drain();
    drv.wait_not_pending();
    drv.reg_write_word(ADDR_ERROR, 1 << ERR_ENTRY_BUSY);
    drv.expect_read(ADDR_ERROR, 0);

    step("collision");
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(3 + TILE_ROWS);
    drv.issue(OP_PERMUTE, quiet);
    drv.vectors(20);
    settle();
    drv.expect_read(ADDR_ERROR, 1 << ERR_COLLISION);
    drv.reg_write_word(ADDR_ERROR, 1 << ERR_COLLISION);
    drv.expect_read(ADDR_ERROR, 0);
  endtask

  // Pulse rst_n a given time after the request of a register write
  task automatic write_across_core_reset(int addr, logic [31:0] data, real delay_ns);
    fork
      drv.reg_write_word(addr, data);
      begin
        @(posedge reg_req);
        #(delay_ns);
        drv.push_reset(4);
      end
    join
  endtask

  // Read two registers in a row and pulse rst_n a given time after the first request
  task automatic reads_across_core_reset(real delay_ns, int length, logic [31:0] first_value,
                                         logic [31:0] second_value);
    int rises = ack_rises;
    fork
      begin
        drv.expect_read(ADDR_BUFFER + 5, first_value);
        drv.expect_read(ADDR_BUFFER + 6, second_value);
      end
      begin
        @(posedge reg_req);
        #(delay_ns);
        drv.push_reset(length);
      end
    join
    drain();
    repeat (4) @(negedge clk);
    if (ack_rises != rises + 2)
      fail($sformatf("%0d acknowledges for two reads, rst_n of %0d cycles %0.1f ns after the request",
                     ack_rises - rises, length, delay_ns));
  endtask

  localparam int SWEEP_STEPS = 300;

  task automatic test_reset_core();
    logic [31:0] data;
    int names[$];
    int pulse_lengths[3] = '{1, 4, 9};
    int resets_before;
    int start;
    word_t old_word, new_word;
    vector_t first_vector;
    pattern_t p31 = route(rotate_map(3));
    real delays[6] = '{2.0, 5.0, 9.0, 14.0, 22.0, 31.0};
    int upper_entry = HALF_DEPTH + 30;
    int stop_cycle;
    int long_reset;

    step($sformatf("load entries 0, 30, 31 and %0d", upper_entry));
    drv.write_macro(0, 0, rng.word());
    drv.write_entry(30, rng.pattern());
    drv.write_entry(31, p31);
    drv.write_entry(upper_entry, rng.pattern());
    drv.reg_write_word(ADDR_MODE, 32'h77);
    drv.reg_write_word(ADDR_BUFFER + 4, 32'hcafe_f00d);
    drv.reg_write_word(ADDR_SELECT, upper_entry | (3 << 8));

    step("rst_n alone in mid-traffic, instruction and vector in the first accepted cycles");
    drv.issue(OP_PERMUTE, 30);
    drv.vectors(30);
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(3 + TILE_ROWS + 5);
    drv.push_reset(5);
    drv.push(0, '0);
    drv.issue(OP_PERMUTE, 31);
    drv.gap(3);
    first_vector = rng.vector();
    probe_value = permute_vector(p31, first_vector, 8'h00);
    probe_armed = 1;
    drv.push(1, first_vector, 1);
    drv.vectors(12);
    @(core_released);
    drv.reg_read_word(ADDR_MODE, data);
    if (data != 0) fail("MODE not reset by rst_n");
    settle();
    if (probe_armed || probe_latency != PERMUTE_LATENCY)
      fail($sformatf("first vector after rst_n: latency %0d", probe_latency));
    drv.expect_read(ADDR_SELECT, upper_entry | (3 << 8));
    drv.expect_read(ADDR_ERROR, 0);
    drv.clear_core_reset();
    drv.expect_read(ADDR_STATUS, 0);
    drv.expect_read(ADDR_BUFFER + 4, 32'hcafe_f00d);

    step("transpose in the first accepted cycle after rst_n");
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(10);
    drv.push_reset(3);
    drv.push(0, '0);
    drv.issue(OP_TRANSPOSE, 0);
    drv.gap(3);
    drv.vectors(2 * TILE_ROWS);
    settle();

    // rst_n lasts until a request raised four cycles into it has been forwarded and synchronized
    step("register request raised while rst_n is low is served after it");
    long_reset = drv.clk_cycles(2.0 * drv.regclk_period_ns) + 8;
    drv.push_reset(long_reset > 30 ? long_reset : 30);
    repeat (4) @(negedge clk);
    fork
      drv.reg_read_word(ADDR_INFO, data);
      begin
        @(posedge reg_req);
        if (rst_n !== 1'b0) fail("the register request rose after rst_n ended");
      end
    join
    if (release_cycle < 0 || model.in_reset) fail("register read served during rst_n");
    settle();

    step("rst_n inside the acknowledge window of buffer writes");
    foreach (delays[i]) begin
      write_across_core_reset(ADDR_BUFFER + 3, 32'h1234_0000 + i, delays[i]);
      drv.expect_read(ADDR_BUFFER + 3, 32'h1234_0000 + i);
    end

    step("rst_n inside the acknowledge window of commits, then the entry and its neighbours read back");
    foreach (delays[i]) begin
      new_word = rng.word();
      drv.fill_buffer(new_word);
      drv.select(upper_entry, 5);
      write_across_core_reset(ADDR_COMMAND, CMD_COMMIT, delays[i]);
      drv.expect_read(ADDR_SELECT, upper_entry | (5 << 8));
      drv.read_macro(upper_entry, 5);
      drv.read_macro(30, 5);
      drv.read_macro(0, 0);
      drv.write_macro(upper_entry, 5, new_word);
      drv.read_macro(upper_entry, 5);
    end

    step("rst_n inside the acknowledge window of loads: the buffer holds the old or the loaded word");
    foreach (delays[i]) begin
      drv.fill_buffer(rng.word());
      drv.select(upper_entry, 2);
      write_across_core_reset(ADDR_COMMAND, CMD_LOAD, delays[i]);
      for (int w = 0; w < 8; w++) drv.reg_read_word(ADDR_BUFFER + w, data);
    end

    step("rst_n discards a commit that the stream holds off, and STATUS.CORE_RESET shows it");
    drv.clear_core_reset();
    drv.fill_buffer(rng.word());
    names = '{30};
    drv.open_permute_stream(names, 200, 1);
    repeat (20) @(negedge clk);
    drv.select(30, 1);
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    drv.expect_read(ADDR_STATUS, 1 << STATUS_PENDING);
    close_stream(stop_cycle);
    drain();
    drv.push_reset(4);
    settle();
    drv.expect_read(ADDR_STATUS, 1 << STATUS_CORE_RESET);
    drv.read_macro(30, 1);
    drv.issue(OP_PERMUTE, 30);
    drv.vectors(10);
    settle();
    drv.expect_read(ADDR_ERROR, 0);
    drv.clear_core_reset();

    step("commit queued behind a stream, rst_n alone: software sees CORE_RESET and repeats the commit");
    new_word = rng.word();
    drv.fill_buffer(new_word);
    drv.select(30, 1);
    resets_before = core_resets;
    drv.open_permute_stream(names, 300, 1);
    repeat (20) @(negedge clk);
    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
    if (drv.program_q.size() == 0) fail("the stream ended before the commit was queued");
    close_stream(stop_cycle);
    drv.push_reset(4);
    drv.poll_status(data);
    if (core_resets != resets_before + 1 || data !== (1 << STATUS_CORE_RESET))
      fail($sformatf("STATUS %08h after rst_n discarded a queued commit, expected CORE_RESET alone", data));
    drv.reg_write_word(ADDR_STATUS, 1 << STATUS_CORE_RESET);
    drv.issue_command(CMD_COMMIT);
    drv.expect_read(ADDR_STATUS, 0);
    drv.expect_macro(30, 1, new_word);
    drv.issue(OP_PERMUTE, 30);
    drv.vectors(10);
    settle();

    // The stream stops 1, 3 or 5 cycles before rst_n, as the macro's stage needs. The macro is
    // then free at the edge after the one that first samples rst_n low, and only the registered
    // reset blocks the commit there.
    for (int set = 0; set < SETS; set++) begin
      int streamed = set ? upper_entry + 1 : 30;
      int committed = set ? upper_entry : 31;
      step($sformatf("rst_n right after a stream of entry %0d discards a commit to each macro of entry %0d",
                     streamed, committed));
      for (int k = 0; k < MACROS; k++) begin
        drv.fill_buffer(rng.word());
        names = '{streamed};
        drv.open_permute_stream(names, 300, 1);
        repeat (20) @(negedge clk);
        drv.select(committed, k);
        drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
        drv.expect_read(ADDR_STATUS, 1 << STATUS_PENDING, 1 << STATUS_PENDING);
        if (drv.program_q.size() < 10) fail("the stream ended before the commit was queued");
        close_stream(stop_cycle);
        drv.gap(k <= 2 ? 0 : k == 3 ? 2 : 4);
        drv.push_reset(4);
        drain();
        settle();
        drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
        drv.reg_read_word(ADDR_BUFFER + k, data);
      end
      drv.issue(OP_PERMUTE, committed);
      drv.vectors(10);
      settle();
    end
    drv.clear_core_reset();
    drv.expect_read(ADDR_STATUS, 0);
    drv.expect_read(ADDR_ERROR, 0);

    // A pulse that clears the core acknowledge after the first synchronizer flop has taken it
    // must not leave a stale acknowledge for the next request
    step("rst_n swept across the core acknowledge of a read: the next read returns its own register");
    drv.reg_write_word(ADDR_BUFFER + 5, 32'ha5a5_0005);
    drv.reg_write_word(ADDR_BUFFER + 6, 32'h5a5a_0006);
    foreach (pulse_lengths[j]) begin
      for (int i = 0; i < SWEEP_STEPS; i++)
        reads_across_core_reset(0.1 * i, pulse_lengths[j], 32'ha5a5_0005, 32'h5a5a_0006);
    end
    $display("test=%s %0d rst_n pulses of %0d lengths, each between two reads acknowledged once", test_name,
             SWEEP_STEPS * $size(pulse_lengths), $size(pulse_lengths));
    drv.clear_core_reset();
    drv.expect_read(ADDR_STATUS, 0);
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    int names[$];
    word_t new_word;
    int stop_cycle;
    int performed_cycle;
    int released_cycle;
    sxm_error_event error_set;

    step("load entry 50");
    drv.write_entry(50, rng.pattern());
    drv.reg_write_word(ADDR_MODE, 32'h3c);

    step("reg_rst_n alone in mid-traffic");
    names = '{50};
    drv.permute_stream(names, 40, 6);
    drv.issue(OP_TRANSPOSE, 0);
    drv.vectors(3 + 4 * TILE_ROWS);
    drv.open_permute_stream(names, 40, 3);
    repeat (30) @(negedge clk);
    fork
      drv.reg_read_word(ADDR_STATUS, data);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge regclk);
        reg_reset_pulse(3);
        if (drv.program_q.size() == 0) fail("the stream ended before reg_rst_n did");
      end
    join
    drv.expect_read(ADDR_MODE, 32'h3c);
    close_stream(stop_cycle);
    drain();
    settle();

    step("request in the first accepted regclk cycle after reg_rst_n");
    reg_reset_pulse(3);
    drv.expect_read(ADDR_INFO, DEPTH);
    reg_reset_pulse(2);
    drv.reg_write_word(ADDR_MODE, 32'h5d);
    drv.expect_read(ADDR_MODE, 32'h5d);

    step("reg_rst_n inside the acknowledge window of buffer writes, request held");
    for (int edges = 0; edges < 5; edges++) begin
      fork
        drv.reg_write_word(ADDR_BUFFER + 2, 32'h00ab_0000 + edges);
        begin
          @(posedge reg_req);
          repeat (edges) @(posedge regclk);
          reg_reset_pulse(2);
        end
      join
      drv.expect_read(ADDR_BUFFER + 2, 32'h00ab_0000 + edges);
    end

    step("reg_rst_n inside the acknowledge window of commits, then the entry read back");
    for (int edges = 0; edges < 4; edges++) begin
      new_word = rng.word();
      drv.fill_buffer(new_word);
      drv.select(50, 6);
      fork
        drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
        begin
          @(posedge reg_req);
          repeat (edges) @(posedge regclk);
          reg_reset_pulse(2);
        end
      join
      drv.read_macro(50, 6);
    end

    step("request dropped during reg_rst_n, then the next access");
    @(negedge regclk);
    reg_write = 1'b0;
    reg_addr = 12'(ADDR_ERROR);
    reg_req = 1'b1;
    repeat (2) @(negedge regclk);
    reg_rst_n = 1'b0;
    reg_resets++;
    reg_req = 1'b0;
    repeat (2) @(negedge regclk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge regclk);
    if (reg_ack !== 1'b0) fail("reg_ack high after a dropped request");
    drv.expect_read(ADDR_INFO, DEPTH);
    drv.expect_read(ADDR_MODE, 32'h5d);

    step("stream entry 50 after the register port resets");
    drv.issue(OP_PERMUTE, 50);
    drv.vectors(20);
    settle();
    drv.expect_read(ADDR_ERROR, 1 << ERR_COLLISION);

    // The held request is performed again after reg_rst_n, and ERROR is write-1-to-clear, so
    // the second performance also clears the BAD_OP that set after the first
    step("ERROR written with BAD_OP, reg_rst_n before the acknowledge, BAD_OP set again between the two performances");
    drv.issue(OP_UNDEFINED, 0);
    drv.vectors(4);
    settle();
    drv.expect_read(ADDR_ERROR, (1 << ERR_COLLISION) | (1 << ERR_BAD_OP));
    fork
      drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge regclk);
        performed_cycle = cycle;
        fork
          reg_reset_pulse(3);
          begin
            @(negedge reg_rst_n);
            drv.issue(OP_UNDEFINED, 0);
            drv.push(0, '0);
          end
        join
        released_cycle = cycle;
      end
    join
    error_set = model.error_events[model.error_events.size() - 1];
    if (error_set.index != ERR_BAD_OP || error_set.first <= performed_cycle || error_set.last >= released_cycle)
      fail($sformatf("BAD_OP set in cycles %0d to %0d, not between the first performance (by %0d) and reg_rst_n's end (%0d)",
                     error_set.first, error_set.last, performed_cycle, released_cycle));
    drv.expect_read(ADDR_ERROR, 1 << ERR_COLLISION);
  endtask

  task automatic test_workload();
    int entries[4] = '{1, HALF_DEPTH + 2, 3, DEPTH - 1};
    vector_t tile[TILE_ROWS];
    vector_t first_vector;
    pattern_t patterns[4];
    int remaining;
    int permute_latency;
    int transpose_latency;
    int start_cycle;
    real ratio;

    step("load four patterns");
    patterns[0] = route(rng.permutation());
    patterns[1] = route(rotate_map(5));
    patterns[2] = route(shift_map(-2));
    patterns[3] = route(broadcast_map(10));
    foreach (entries[i]) drv.write_entry(entries[i], patterns[i]);
    drv.reg_write_word(ADDR_MODE, 32'h00);

    step("sustained stream: 40 tiles, then permutes with pattern changes");
    drv.issue(OP_TRANSPOSE, 0);
    drv.gap(3);
    for (int row = 0; row < TILE_ROWS; row++) tile[row] = rng.vector();
    probe_value = transpose_row(tile, 0);
    probe_armed = 1;
    measuring = 1;
    for (int row = 0; row < TILE_ROWS; row++) drv.push(1, tile[row], row == 0);
    drv.vectors(TILE_ROWS * 39 - 3);
    drv.issue(OP_IDLE, 0);
    drv.vectors(3 + 10);
    drv.issue(OP_PERMUTE, entries[0]);
    drv.vectors(3);
    start_cycle = cycle;
    while (!(probe_armed == 0 && probe_latency >= 0)) @(negedge clk);
    transpose_latency = probe_latency;

    first_vector = rng.vector();
    probe_value = permute_vector(patterns[0], first_vector, 8'h00);
    probe_latency = -1;
    probe_input_cycle = -1;
    probe_armed = 1;
    drv.push(1, first_vector, 1);
    drv.vectors(40);
    remaining = 1400;
    while (remaining > 0) begin
      int choice = rng.below(4);
      int span = (rng.below(3) == 0) ? 1 + rng.below(3) : 8 + rng.below(60);
      if (span > remaining) span = remaining;
      drv.issue(OP_PERMUTE, entries[choice]);
      drv.vectors(span);
      remaining -= span;
    end
    settle();
    measuring = 0;
    permute_latency = probe_latency;
    if (probe_armed) fail("permuted probe vector never seen");
    if (permute_latency != PERMUTE_LATENCY) fail($sformatf("permute latency %0d", permute_latency));
    if (transpose_latency != TRANSPOSE_LATENCY) fail($sformatf("transpose latency %0d", transpose_latency));
    ratio = real'(busy_outputs) / real'(busy_last - busy_first + 1);
    if (busy_last - busy_first + 1 < 2000) fail("busy window shorter than 2000 cycles");
    if (busy_outputs != busy_last - busy_first + 1)
      fail($sformatf("%0d output vectors in %0d busy cycles", busy_outputs, busy_last - busy_first + 1));
    drv.expect_read(ADDR_ERROR, 0);
    $display("FIGURE vectors_per_cycle %0.3f", ratio);
    $display("FIGURE permute_latency_cycles %0d", permute_latency);
    $display("FIGURE transpose_latency_cycles %0d", transpose_latency);
    $display("FIGURE busy_cycles %0d", busy_last - busy_first + 1);
    $display("FIGURE busy_start_ns %0.1f", busy_first_ns);
    $display("FIGURE busy_end_ns %0.1f", busy_last_ns);
  endtask

  // Random instruction mix with register traffic alongside
  task automatic test_random();
    int entries[$];
    int segments = 8;
    int stop_cycle;

    step($sformatf("load four entries, two in each half of the table (seed %0d)", seed));
    while (entries.size() < 4) begin
      int e = rng.below(HALF_DEPTH) + (entries.size() % 2) * HALF_DEPTH;
      bit taken = 0;
      foreach (entries[i]) if (entries[i] == e) taken = 1;
      if (!taken) entries.push_back(e);
    end
    drv.write_entry(entries[0], rng.pattern());
    drv.write_entry(entries[1], rng.pattern());
    drv.write_entry(entries[2], route(rng.permutation()));
    drv.write_entry(entries[3], route(shift_map(rng.below(61) - 30)));
    drv.reg_write_word(ADDR_MODE, rng.below(256));

    for (int segment = 0; segment < segments; segment++) begin
      int length = 0;
      step($sformatf("segment %0d", segment));
      while (length < 350) length += drv.random_span(entries);
      if (segment == segments / 2 && seed % 2 == 1) drv.push_reset(3 + rng.below(4));

      // Register traffic while the segment streams, which goes on until the traffic ends
      drv.open_random(entries);
      repeat (6) begin
        logic [31:0] data;
        int choice = rng.below(10);
        case (choice)
          0: drv.reg_write_word(ADDR_MODE, rng.below(256));
          1: begin
            drv.reg_read_word(ADDR_STATUS, data);
            if (data[STATUS_CORE_RESET]) drv.reg_write_word(ADDR_STATUS, data);
          end
          2: drv.reg_read_word(ADDR_ERROR, data);
          3: drv.reg_write_word(ADDR_ERROR, rng.below(32));
          4, 5: begin
            int e = entries[rng.below(entries.size())];
            int k = rng.below(MACROS);
            if (model.buffer_known != 8'hff || model.buffer_candidates.size() != 1)
              drv.fill_buffer(rng.word());
            drv.reg_write_word(ADDR_BUFFER + rng.below(8), rng.next());
            drv.select(e, k);
            drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
          end
          6: begin
            drv.select(entries[rng.below(entries.size())], rng.below(MACROS));
            drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
            drv.reg_read_word(ADDR_BUFFER + rng.below(8), data);
          end
          7: begin
            if (DEPTH < INDEX_LIMIT && rng.below(2))
              drv.reg_write_word(ADDR_SELECT, (DEPTH + rng.below(INDEX_LIMIT - DEPTH)) | (rng.below(8) << 8));
            else
              drv.reg_write_word(ADDR_SELECT, rng.below(INDEX_LIMIT) | (7 << 8));
            drv.reg_write_word(ADDR_COMMAND, rng.below(2) ? CMD_COMMIT : CMD_LOAD);
          end
          8: drv.reg_read_word(ADDR_MODE, data);
          default: begin
            if (rng.below(3) == 0) reg_reset_pulse(2);
            drv.reg_read_word(ADDR_INFO, data);
          end
        endcase
      end
      close_stream(stop_cycle);
      drain();
      settle();
      drv.wait_not_pending();
      drv.read_error_and_clear();
    end
    $display("test=%s permuted %0d, transposed %0d, collisions %0d, tiles cut %0d", test_name,
             model.permuted_out, model.transposed_out, model.collisions, model.tiles_cut);
  endtask

  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    rng = new(seed);
    drv = new(test_name, model, rng);
    // Reset both domains together at power-up
    // Each reset is held for three regclk cycles, so that the other domain has
    // cleared its side of the handshake before this one leaves reset.
    begin
      real period;
      if (!$value$plusargs("period_ns=%f", period)) period = 1.176;
      drv.clk_period_ns = period;
      drv.regclk_period_ns = 2.0 * REGCLK_HALF_NS;
      drv.push_reset(int'($ceil(6.0 * REGCLK_HALF_NS / period)) + 4);
    end
    repeat (3) @(negedge regclk);
    reg_rst_n = 1'b1;
    drain();
    repeat (4) @(negedge regclk);
    $display("test=%s seed %0d clk %0.3f ns regclk %0.1f ns", test_name, seed, clk_period_ns,
             2.0 * REGCLK_HALF_NS);

    // Check the table depth against the one the model is built for
    begin
      logic [31:0] info;
      drv.reg_access(0, ADDR_INFO, '0, info);
      if (info !== DEPTH)
        fail($sformatf("INFO reads %0d, the model is built for PATTERN_DEPTH %0d", info, DEPTH));
    end

    // Power-up leaves STATUS.CORE_RESET set
    drv.clear_core_reset();
    drv.expect_read(ADDR_STATUS, 0);

    case (test_name)
      "smoke":       test_smoke();
      "permute":     test_permute();
      "transpose":   test_transpose();
      "mixed":       test_mixed();
      "table":       test_table();
      "arbitration": test_arbitration();
      "errors":      test_errors();
      "reset_core":  test_reset_core();
      "reset_reg":   test_reset_reg();
      "workload":    test_workload();
      "crossbar":    test_crossbar();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    $display("test=%s done: %0d cycles, %0d permuted, %0d transposed rows, %0d collisions", test_name,
             cycle, model.permuted_out, model.transposed_out, model.collisions);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
