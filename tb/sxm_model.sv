// Vector switch slice reference model

package sxm_model_pkg;

  localparam int LANES             = 128;
  localparam int GROUPS            = 4;
  localparam int GROUP_LANES       = 32;
  localparam int MIDDLES           = 32;
  localparam int MACROS            = 7;
  // Table depth of the default design; every run checks it against INFO
  localparam int DEPTH             = 64;
  localparam int SET_ENTRIES       = 64;
  localparam int SETS              = DEPTH / SET_ENTRIES;
  // Indexes that the 7-bit pattern and SELECT.ENTRY fields can name
  localparam int INDEX_LIMIT       = 128;
  localparam int TILE_ROWS         = 16;
  localparam int PERMUTE_LATENCY   = 7;
  localparam int TRANSPOSE_LATENCY = 20;

  // Slack in cycles on arbitration windows that the register port cannot see exactly
  localparam int MARGIN = 2;
  localparam int NEVER  = 32'h3fff_ffff;

  typedef logic [1023:0]         vector_t;
  typedef logic [255:0]          word_t;
  typedef logic [MACROS*256-1:0] pattern_t;

  // Lane map: byte L gives the source lane of output lane L, bit 7 set = fill byte
  typedef logic [LANES*8-1:0]    lane_map_t;

  localparam int OP_IDLE      = 0;
  localparam int OP_PERMUTE   = 1;
  localparam int OP_TRANSPOSE = 2;
  localparam int OP_UNDEFINED = 3;

  localparam int ADDR_INFO    = 'h000;
  localparam int ADDR_MODE    = 'h001;
  localparam int ADDR_STATUS  = 'h002;
  localparam int ADDR_ERROR   = 'h003;
  localparam int ADDR_SELECT  = 'h004;
  localparam int ADDR_COMMAND = 'h005;
  localparam int ADDR_BUFFER  = 'h008;

  localparam int STATUS_PENDING    = 0;
  localparam int STATUS_CORE_RESET = 1;

  localparam int ERR_COLLISION  = 0;
  localparam int ERR_BAD_OP     = 1;
  localparam int ERR_BAD_INDEX  = 2;
  localparam int ERR_ENTRY_BUSY = 3;
  localparam int ERR_BAD_SELECT = 4;
  localparam int ERROR_BITS     = 5;

  localparam int CMD_COMMIT = 1;
  localparam int CMD_LOAD   = 2;

  localparam int BEFORE = 0;
  localparam int AFTER  = 1;
  localparam int EITHER = 2;

  // Pattern fields

  function automatic int ingress_select(pattern_t p, int group, int middle);
    return int'(p[(32*group + middle)*5 +: 5]);
  endfunction

  function automatic int middle_select(pattern_t p, int middle, int group);
    return int'(p[768 + (4*middle + group)*2 +: 2]);
  endfunction

  function automatic int egress_select(pattern_t p, int group, int lane);
    return int'(p[1024 + 192*group + 5*lane +: 5]);
  endfunction

  function automatic bit fill_bit(pattern_t p, int group, int lane);
    return p[1024 + 192*group + 160 + lane];
  endfunction

  function automatic word_t macro_word(pattern_t p, int macro);
    return p[256*macro +: 256];
  endfunction

  function automatic pattern_t with_macro_word(pattern_t p, int macro, word_t w);
    pattern_t result = p;
    result[256*macro +: 256] = w;
    return result;
  endfunction

  // Permute through the Clos network
  // Loops over lanes carry unroll_disable. Verilator would otherwise unroll them into
  // straight-line code on 1,024-bit values, and the bench would take minutes to build.

  function automatic vector_t permute_vector(pattern_t p, vector_t in, logic [7:0] fill);
    /*verilator no_inline_task*/
    vector_t out;
    /*verilator unroll_disable*/ for (int q = 0; q < GROUPS; q++) begin
      /*verilator unroll_disable*/ for (int o = 0; o < GROUP_LANES; o++) begin
        int m = egress_select(p, q, o);
        int g = middle_select(p, m, q);
        int source = 32*g + ingress_select(p, g, m);
        out[8*(32*q + o) +: 8] = fill_bit(p, q, o) ? fill : in[8*source +: 8];
      end
    end
    return out;
  endfunction

  function automatic vector_t apply_map(lane_map_t map, vector_t in, logic [7:0] fill);
    /*verilator no_inline_task*/
    vector_t out;
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) begin
      out[8*lane +: 8] = map[8*lane + 7] ? fill : in[8*int'(map[8*lane +: 7]) +: 8];
    end
    return out;
  endfunction

  // Route a lane map through the network
  // Each distinct (source lane, egress group) pair is an edge between an ingress and an egress
  // crossbar; the multigraph is padded to 32-regular and coloured by 32 perfect matchings, one
  // colour per middle switch. Broadcast needs one edge per egress group, so it fits the same way.
  function automatic bit clos_route(lane_map_t map, output pattern_t p);
    /*verilator no_inline_task*/
    int edge_lane[$];
    int edge_ingress[$];
    int edge_egress[$];
    int colour[$];
    int edge_of[LANES][GROUPS];
    int ingress_degree[GROUPS];
    int egress_degree[GROUPS];

    p = '0;
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
      for (int q = 0; q < GROUPS; q++)
        edge_of[lane][q] = -1;
    /*verilator unroll_disable*/ for (int g = 0; g < GROUPS; g++) begin
      ingress_degree[g] = 0;
      egress_degree[g] = 0;
    end

    // Collect edges
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) begin
      int q = lane / GROUP_LANES;
      int source = int'(map[8*lane +: 7]);
      if (map[8*lane + 7]) continue;
      if (edge_of[source][q] < 0) begin
        edge_of[source][q] = edge_lane.size();
        edge_lane.push_back(source);
        edge_ingress.push_back(source / GROUP_LANES);
        edge_egress.push_back(q);
        ingress_degree[source / GROUP_LANES]++;
        egress_degree[q]++;
      end
    end
    /*verilator unroll_disable*/ for (int g = 0; g < GROUPS; g++)
      if (ingress_degree[g] > MIDDLES || egress_degree[g] > MIDDLES) return 0;

    // Pad to a regular multigraph
    /*verilator unroll_disable*/ for (int g = 0; g < GROUPS; g++) begin
      while (ingress_degree[g] < MIDDLES) begin
        int q = 0;
        while (egress_degree[q] >= MIDDLES) q++;
        edge_lane.push_back(-1);
        edge_ingress.push_back(g);
        edge_egress.push_back(q);
        ingress_degree[g]++;
        egress_degree[q]++;
      end
    end
    foreach (edge_lane[i]) colour.push_back(-1);

    // Colour by perfect matchings
    /*verilator unroll_disable*/ for (int m = 0; m < MIDDLES; m++) begin
      int count[GROUPS][GROUPS];
      int order[GROUPS];
      bit found = 0;
      /*verilator unroll_disable*/ for (int g = 0; g < GROUPS; g++)
        for (int q = 0; q < GROUPS; q++)
          count[g][q] = 0;
      foreach (edge_lane[i])
        if (colour[i] < 0) count[edge_ingress[i]][edge_egress[i]]++;
      /*verilator unroll_disable*/ for (int a = 0; a < GROUPS && !found; a++)
        for (int b = 0; b < GROUPS && !found; b++)
          for (int c = 0; c < GROUPS && !found; c++)
            for (int d = 0; d < GROUPS && !found; d++)
              if (a != b && a != c && a != d && b != c && b != d && c != d &&
                  count[0][a] > 0 && count[1][b] > 0 && count[2][c] > 0 && count[3][d] > 0) begin
                order[0] = a;
                order[1] = b;
                order[2] = c;
                order[3] = d;
                found = 1;
              end
      if (!found) return 0;
      /*verilator unroll_disable*/ for (int g = 0; g < GROUPS; g++) begin
        foreach (edge_lane[i]) begin
          if (colour[i] < 0 && edge_ingress[i] == g && edge_egress[i] == order[g]) begin
            colour[i] = m;
            break;
          end
        end
      end
    end

    // Write the selects
    foreach (edge_lane[i]) begin
      int m = colour[i];
      int g = edge_ingress[i];
      int q = edge_egress[i];
      p[(32*g + m)*5 +: 5] = (edge_lane[i] >= 0) ? 5'(edge_lane[i] % GROUP_LANES) : 5'd0;
      p[768 + (4*m + q)*2 +: 2] = 2'(g);
    end
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) begin
      int q = lane / GROUP_LANES;
      int o = lane % GROUP_LANES;
      if (map[8*lane + 7]) begin
        p[1024 + 192*q + 5*o +: 5] = '0;
        p[1024 + 192*q + 160 + o] = 1'b1;
      end else begin
        p[1024 + 192*q + 5*o +: 5] = 5'(colour[edge_of[int'(map[8*lane +: 7])][q]]);
        p[1024 + 192*q + 160 + o] = 1'b0;
      end
    end
    return 1;
  endfunction

  function automatic pattern_t route(lane_map_t map);
    /*verilator no_inline_task*/
    pattern_t p;
    if (!clos_route(map, p)) $error("clos_route: lane map cannot be routed");
    return p;
  endfunction

  // Lane maps

  // Output lane L takes input lane L + amount; lanes shifted in from outside carry the fill byte
  function automatic lane_map_t shift_map(int amount);
    /*verilator no_inline_task*/
    lane_map_t map;
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) begin
      int source = lane + amount;
      map[8*lane +: 8] = (source < 0 || source >= LANES) ? 8'h80 : 8'(source);
    end
    return map;
  endfunction

  function automatic lane_map_t rotate_map(int amount);
    /*verilator no_inline_task*/
    lane_map_t map;
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
      map[8*lane +: 8] = 8'(((lane + amount) % LANES + LANES) % LANES);
    return map;
  endfunction

  function automatic lane_map_t broadcast_map(int source);
    /*verilator no_inline_task*/
    lane_map_t map;
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
      map[8*lane +: 8] = 8'(source);
    return map;
  endfunction

  function automatic lane_map_t inverse_map(lane_map_t map);
    /*verilator no_inline_task*/
    lane_map_t inverse;
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
      inverse[8*int'(map[8*lane +: 7]) +: 8] = 8'(lane);
    return inverse;
  endfunction

  // Transpose one lane group row set: element i of output row j = element j of input row i

  function automatic vector_t transpose_row(vector_t rows[TILE_ROWS], int j);
    /*verilator no_inline_task*/
    vector_t out;
    /*verilator unroll_disable*/ for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < TILE_ROWS; i++)
        out[256*g + 16*i +: 16] = rows[i][256*g + 16*j +: 16];
    return out;
  endfunction

  function automatic int first_lane_mismatch(vector_t expected, vector_t got);
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++)
      if (got[8*lane +: 8] !== expected[8*lane +: 8]) return lane;
    return -1;
  endfunction

  // Random numbers, independent of the simulator's generator

  class sxm_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      return int'(next() % n);
    endfunction

    function vector_t vector();
      vector_t v;
      /*verilator unroll_disable*/ for (int i = 0; i < 32; i++) v[32*i +: 32] = next();
      return v;
    endfunction

    function word_t word();
      word_t w;
      for (int i = 0; i < 8; i++) w[32*i +: 32] = next();
      return w;
    endfunction

    function pattern_t pattern();
      pattern_t p;
      /*verilator unroll_disable*/ for (int i = 0; i < MACROS*8; i++) p[32*i +: 32] = next();
      return p;
    endfunction

    function lane_map_t permutation();
      lane_map_t map;
      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) map[8*lane +: 8] = 8'(lane);
      /*verilator unroll_disable*/ for (int lane = LANES - 1; lane > 0; lane--) begin
        int other = below(lane + 1);
        logic [7:0] saved = map[8*lane +: 8];
        map[8*lane +: 8] = map[8*other +: 8];
        map[8*other +: 8] = saved;
      end
      return map;
    endfunction
  endclass

  // Route maps of every kind, apply them and undo them; returns the number of failures
  function automatic int self_test(int unsigned seed, int rounds);
    sxm_random generator = new(seed);
    int failures = 0;
    for (int round = 0; round < rounds; round++) begin
      lane_map_t forward = generator.permutation();
      lane_map_t backward = inverse_map(forward);
      lane_map_t others[4];
      pattern_t p_forward, p_backward, p;
      vector_t v = generator.vector();
      vector_t there, back;
      logic [7:0] fill = 8'(generator.next());
      if (!clos_route(forward, p_forward) || !clos_route(backward, p_backward)) begin
        failures++;
        continue;
      end
      there = permute_vector(p_forward, v, fill);
      back = permute_vector(p_backward, there, fill);
      if (there !== apply_map(forward, v, fill) || back !== v) failures++;
      others[0] = shift_map(generator.below(255) - 127);
      others[1] = rotate_map(generator.below(256) - 128);
      others[2] = broadcast_map(generator.below(LANES));
      others[3] = shift_map(generator.below(2) ? 128 : -128);
      foreach (others[i]) begin
        if (!clos_route(others[i], p) || permute_vector(p, v, fill) !== apply_map(others[i], v, fill))
          failures++;
      end
    end
    return failures;
  endfunction

  // Scoreboard records

  class sxm_commit;
    int         entry;
    int         macro;
    bit         load;
    word_t      value;
    bit         value_known;
    word_t      previous_buffer[$];
    logic [7:0] previous_known;
    int         request_cycle;
    int         ack_cycle;
    int         write_bound = NEVER;
    int         fixed_write = -1;
    bit         uncertain;
    int         free_from_request = -1;
    int         free_from_ack = -1;
    int         scanned_request = -1;
    int         scanned_ack = -1;
  endclass

  class sxm_instruction;
    int         id;
    int         cycle;
    int         op;
    int         index;
    bit         reads_table;
    bit         built;
    pattern_t   candidates[$];
    bit         known[$];
    sxm_commit  ambiguous[$];
    int         possible;
  endclass

  class sxm_expect;
    sxm_instruction instr;
    vector_t        data;
    int             input_cycle;
  endclass

  class sxm_error_event;
    int index;
    int first;
    int last;
  endclass

  class sxm_fill_change;
    int value;
    int request_cycle;
    int ack_cycle;
  endclass

  // Cycle model of the slice: stream schedule, pattern table, register map and sticky errors

  class sxm_slice_model;
    int now;

    // Resets
    bit in_reset;
    int reset_cycle;
    int accept_from;
    int reset_first[$];
    int reset_last[$];
    bit dont_care[int];

    // Instructions and transpose tiles
    int               next_id;
    sxm_instruction   upcoming[$];
    sxm_instruction   in_force;
    sxm_instruction   readers[$];
    int               read_index[int];
    vector_t          tile_rows[TILE_ROWS];
    int               tile_count;

    // Output schedule
    vector_t          transposed_due[int];
    sxm_expect        permuted_due[int];

    // Pattern table
    word_t            initial_word[DEPTH][MACROS];
    bit               initial_known[DEPTH][MACROS];
    sxm_commit        commits[$];
    sxm_commit        last_command;
    sxm_commit        open_command;
    sxm_commit        open_previous;
    sxm_fill_change   open_fill;

    // Registers
    int               mode;
    bit               mode_known;
    int               select_entry;
    int               select_macro;
    bit               select_known;
    word_t            buffer_candidates[$];
    logic [7:0]       buffer_known;
    int               buffer_entry;
    int               buffer_macro;
    int               fill_base;
    sxm_fill_change   fill_changes[$];
    sxm_error_event   error_events[$];
    int               clear_first[ERROR_BITS];
    int               clear_last[ERROR_BITS];
    int               flag_clear_first;
    int               flag_clear_last;

    // Statistics
    int collisions;
    int permuted_out;
    int transposed_out;
    int tiles_completed;
    int tiles_cut;

    function new();
      /*verilator unroll_disable*/ for (int e = 0; e < DEPTH; e++)
        for (int k = 0; k < MACROS; k++) begin
          initial_word[e][k] = '0;
          initial_known[e][k] = 0;
        end
      buffer_candidates.push_back('0);
      buffer_known = '0;
      buffer_entry = -1;
      mode_known = 1;
      select_known = 0;
      for (int b = 0; b < ERROR_BITS; b++) begin
        clear_first[b] = 0;
        clear_last[b] = 0;
      end
      flag_clear_first = 0;
      flag_clear_last = 0;
    endfunction

    // Table arbitration

    // A queued command to macro k can be written at the end of cycle x unless the stream reads
    // macro k of the entry's set at that edge, or (for a COMMIT) an instruction naming its entry
    // is in S0..S4
    function bit table_free(int macro, int entry, bit commit, int x);
      int t = (macro <= 2) ? x - 1 : (macro == 3) ? x - 3 : x - 5;
      if (read_index.exists(t) && read_index[t] / SET_ENTRIES == entry / SET_ENTRIES) return 0;
      if (commit)
        for (int s = x - 5; s <= x - 1; s++)
          if (read_index.exists(s) && read_index[s] == entry) return 0;
      return 1;
    endfunction

    function int first_free(sxm_commit c, int from, inout int found, inout int scanned);
      if (found >= 0) return found;
      for (int x = (scanned > from ? scanned : from); x <= now; x++) begin
        if (table_free(c.macro, c.entry, !c.load, x)) begin
          found = x;
          return x;
        end
      end
      scanned = now + 1;
      return -1;
    endfunction

    function int earliest_write(sxm_commit c);
      int x;
      if (c.fixed_write >= 0) return c.fixed_write;
      x = first_free(c, c.request_cycle, c.free_from_request, c.scanned_request);
      return (x >= 0) ? x : now + 1;
    endfunction

    function int latest_write(sxm_commit c);
      int x;
      if (c.fixed_write >= 0) return c.fixed_write;
      if (c.uncertain) return NEVER;
      x = first_free(c, c.ack_cycle, c.free_from_ack, c.scanned_ack);
      if (x < 0 || x > c.write_bound) x = c.write_bound;
      return x;
    endfunction

    // Order of a commit against the reads of an instruction at cycle t (S0..S4 = t+1..t+5)
    function int relation(sxm_commit c, int t);
      int high = latest_write(c);
      if (high != NEVER && high + MARGIN < t + 1) return BEFORE;
      if (earliest_write(c) - MARGIN > t + 5) return AFTER;
      return EITHER;
    endfunction

    // Patterns that an instruction can have read: commits are serialized, so the candidates
    // are the definite contents with a prefix of the undecided commits applied
    function void build_candidates(sxm_instruction ins);
      word_t words[MACROS];
      bit    known[MACROS];
      sxm_commit pending[$];
      int e = ins.index;
      for (int k = 0; k < MACROS; k++) begin
        words[k] = initial_word[e][k];
        known[k] = initial_known[e][k];
      end
      foreach (commits[i]) begin
        sxm_commit c = commits[i];
        int r;
        if (c.load || c.entry != e) continue;
        r = relation(c, ins.cycle);
        if (r == AFTER) break;
        if (r == BEFORE) begin
          foreach (pending[j]) begin
            words[pending[j].macro] = pending[j].value;
            known[pending[j].macro] = pending[j].value_known;
          end
          pending.delete();
          words[c.macro] = c.value;
          known[c.macro] = c.value_known;
        end else begin
          pending.push_back(c);
        end
      end
      for (int j = 0; j <= pending.size(); j++) begin
        pattern_t p;
        bit all_known = 1;
        if (j > 0) begin
          words[pending[j-1].macro] = pending[j-1].value;
          known[pending[j-1].macro] = pending[j-1].value_known;
        end
        for (int k = 0; k < MACROS; k++) begin
          p[256*k +: 256] = words[k];
          all_known &= known[k];
        end
        ins.candidates.push_back(p);
        ins.known.push_back(all_known);
      end
      ins.ambiguous = pending;
      ins.possible = (1 << ins.candidates.size()) - 1;
      ins.built = 1;
    endfunction

    // What an instruction saw of a commit: BEFORE (new contents), AFTER (old) or EITHER
    function int observed(sxm_instruction ins, sxm_commit c);
      int position = -1;
      int old_set = 0;
      if (!ins.built) return relation(c, ins.cycle);
      foreach (ins.ambiguous[i]) if (ins.ambiguous[i] == c) position = i;
      if (position < 0) return relation(c, ins.cycle);
      for (int j = 0; j <= position; j++) old_set |= 1 << j;
      if ((ins.possible & ~old_set) == 0) return AFTER;
      if ((ins.possible & old_set) == 0) return BEFORE;
      return EITHER;
    endfunction

    // Table words that (entry, macro) can hold now, for a LOAD
    function void table_candidates(int e, int k, ref word_t words[$], output bit known);
      words = {initial_word[e][k]};
      known = initial_known[e][k];
      foreach (commits[i]) begin
        sxm_commit c = commits[i];
        if (c.load || c.entry != e || c.macro != k) continue;
        if (c.uncertain && c.fixed_write < 0) begin
          words.push_back(c.value);
          known &= c.value_known;
        end else begin
          words = {c.value};
          known = c.value_known;
        end
      end
    endfunction

    function bit reset_between(int first, int last);
      foreach (reset_first[i])
        if (reset_first[i] <= last && reset_last[i] >= first) return 1;
      return 0;
    endfunction

    function void add_error(int index, int first, int last);
      sxm_error_event ev = new;
      ev.index = index;
      ev.first = first;
      ev.last = last;
      error_events.push_back(ev);
    endfunction

    // Stream

    function void enter_reset(int c);
      int keys[$];
      in_reset = 1;
      reset_cycle = c;
      reset_first.push_back(c);
      reset_last.push_back(NEVER);
      dont_care[c + 1] = 1;
      dont_care[c + 2] = 1;
      upcoming.delete();
      in_force = null;
      tile_count = 0;
      foreach (transposed_due[x]) if (x > c) keys.push_back(x);
      foreach (keys[i]) transposed_due.delete(keys[i]);
      keys.delete();
      foreach (permuted_due[x]) if (x > c) keys.push_back(x);
      foreach (keys[i]) permuted_due.delete(keys[i]);

      // Drop a command that cannot reach its macro by edge c
      // The registered reset blocks the table from edge c + 1, so the bounds are exact here.
      if (last_command != null) begin
        sxm_commit c0 = last_command;
        int high = latest_write(c0);
        if (earliest_write(c0) > c) begin
          if (!c0.load) begin
            foreach (commits[i])
              if (commits[i] == c0) begin
                commits.delete(i);
                break;
              end
          end else begin
            buffer_candidates = c0.previous_buffer;
            buffer_known = c0.previous_known;
            buffer_entry = -1;
          end
        end else if (high == NEVER || high > c) begin
          if (!c0.load) begin
            c0.uncertain = 1;
          end else begin
            foreach (c0.previous_buffer[i]) buffer_candidates.push_back(c0.previous_buffer[i]);
            buffer_known &= c0.previous_known;
            buffer_entry = -1;
          end
        end
      end
      last_command = null;
      mode = 0;
      mode_known = 1;
      fill_base = 0;
      fill_changes.delete();
      error_events.delete();
    endfunction

    function void leave_reset(int c);
      in_reset = 0;
      accept_from = c + 1;
      reset_last[reset_last.size() - 1] = c;
      for (int b = 0; b < ERROR_BITS; b++) begin
        clear_first[b] = c + 1;
        clear_last[b] = c + 1;
      end
    endfunction

    // Inputs that the edge ending cycle c samples
    function void step(int c, bit rst_n, bit instr_valid, int op, int index, bit stream_valid,
                       vector_t stream_data);
      now = c;
      if (!rst_n) begin
        if (!in_reset) enter_reset(c);
        return;
      end
      if (in_reset) leave_reset(c);

      if (instr_valid && c >= accept_from) begin
        sxm_instruction ins = new;
        ins.id = next_id++;
        ins.cycle = c;
        ins.op = op;
        ins.index = index;
        ins.reads_table = (op == OP_PERMUTE && index < DEPTH);
        upcoming.push_back(ins);
        if (ins.reads_table) begin
          read_index[c] = index;
          readers.push_back(ins);
        end
        if (op == OP_UNDEFINED) add_error(ERR_BAD_OP, c, c + 5);
        if (op == OP_PERMUTE && index >= DEPTH) add_error(ERR_BAD_INDEX, c, c + 5);
      end

      while (upcoming.size() > 0 && upcoming[0].cycle + 3 <= c) begin
        in_force = upcoming.pop_front();
        if (tile_count > 0) tiles_cut++;
        tile_count = 0;
      end

      if (!stream_valid) begin
        if (tile_count > 0) tiles_cut++;
        tile_count = 0;
        return;
      end
      if (in_force == null) return;
      if (in_force.reads_table) begin
        sxm_expect ex = new;
        ex.instr = in_force;
        ex.data = stream_data;
        ex.input_cycle = c;
        permuted_due[c + PERMUTE_LATENCY] = ex;
      end else if (in_force.op == OP_TRANSPOSE) begin
        tile_rows[tile_count] = stream_data;
        tile_count++;
        if (tile_count == TILE_ROWS) begin
          /*verilator unroll_disable*/ for (int j = 0; j < TILE_ROWS; j++)
            transposed_due[c - (TILE_ROWS - 1) + TRANSPOSE_LATENCY + j] = transpose_row(tile_rows, j);
          tile_count = 0;
          tiles_completed++;
        end
      end
    endfunction

    function void fill_candidates(int x, ref int fills[$]);
      while (fill_changes.size() > 0 && fill_changes[0].ack_cycle + 6 < x) begin
        fill_base = fill_changes[0].value;
        void'(fill_changes.pop_front());
      end
      fills = {fill_base};
      foreach (fill_changes[i]) begin
        if (fill_changes[i].request_cycle > x) break;
        fills.push_back(fill_changes[i].value);
      end
    endfunction

    function bit output_due(int x);
      return transposed_due.exists(x) || permuted_due.exists(x);
    endfunction

    // Compare the port in cycle x; returns an empty string or the first mismatch
    function string check_output(int x, bit valid, vector_t data);
      int lane;
      if (valid !== 1'b1 && data !== '0) begin
        lane = first_lane_mismatch('0, data);
        return $sformatf("cycle %0d lane %0d: expected 00 (stream_out_valid low) got %02h", x, lane,
                         data[8*lane +: 8]);
      end
      if (dont_care.exists(x)) begin
        dont_care.delete(x);
        transposed_due.delete(x);
        permuted_due.delete(x);
        return "";
      end

      if (transposed_due.exists(x)) begin
        vector_t row = transposed_due[x];
        transposed_due.delete(x);
        if (permuted_due.exists(x)) begin
          permuted_due.delete(x);
          collisions++;
          add_error(ERR_COLLISION, x - 2, x + 6);
        end
        if (valid !== 1'b1)
          return $sformatf("cycle %0d: expected a transposed row, got stream_out_valid low", x);
        lane = first_lane_mismatch(row, data);
        if (lane >= 0)
          return $sformatf("cycle %0d lane %0d: expected %02h got %02h (transposed row)", x, lane,
                           row[8*lane +: 8], data[8*lane +: 8]);
        transposed_out++;
        return "";
      end

      if (permuted_due.exists(x)) begin
        sxm_expect ex = permuted_due[x];
        sxm_instruction ins = ex.instr;
        int fills[$];
        int matched = 0;
        permuted_due.delete(x);
        if (!ins.built) build_candidates(ins);
        fill_candidates(x, fills);
        if (valid !== 1'b1)
          return $sformatf("cycle %0d: expected a permuted vector (entry %0d, instruction at cycle %0d), got stream_out_valid low",
                           x, ins.index, ins.cycle);
        foreach (ins.candidates[j]) begin
          if (!ins.known[j]) begin
            matched |= 1 << j;
            continue;
          end
          foreach (fills[f])
            if (permute_vector(ins.candidates[j], ex.data, 8'(fills[f])) === data) matched |= 1 << j;
        end
        if ((ins.possible & matched) == 0) begin
          int j = 0;
          vector_t expected;
          string message;
          while (j < 31 && !((ins.possible >> j) & 1)) j++;
          if (j >= ins.candidates.size()) j = 0;
          expected = permute_vector(ins.candidates[j], ex.data, 8'(fills[0]));
          lane = first_lane_mismatch(expected, data);
          if (lane < 0) lane = 0;
          message = $sformatf("cycle %0d lane %0d: expected %02h got %02h (permute, entry %0d, instruction at cycle %0d, vector at cycle %0d)",
                              x, lane, expected[8*lane +: 8], data[8*lane +: 8], ins.index, ins.cycle,
                              ex.input_cycle);
          if (matched != 0) message = {message, ", mixes the old and new pattern"};
          return message;
        end
        ins.possible &= matched;
        permuted_out++;
        return "";
      end

      if (valid === 1'b1) return $sformatf("cycle %0d: stream_out_valid high, no output due", x);
      return "";
    endfunction

    // Register map

    function bit is_window(int addr);
      return addr == ADDR_SELECT || addr == ADDR_COMMAND || (addr >= ADDR_BUFFER && addr < ADDR_BUFFER + 8);
    endfunction

    // PENDING as a read between cycles first and last can see it: 1, 0, or -1 for either
    function int pending_expect(int first, int last);
      int low, high;
      sxm_commit c = last_command;
      if (c == null) return 0;
      if (c.uncertain) return -1;
      low = earliest_write(c) + (c.load ? 1 : 0);
      high = latest_write(c);
      if (high != NEVER) high += c.load ? 1 : 0;
      if (low - MARGIN > last) return 1;
      if (high != NEVER && high + MARGIN < first) return 0;
      return -1;
    endfunction

    // STATUS.CORE_RESET as a read between cycles first and last can see it: 1, 0, or -1 for either
    // Every reset sets it from its first cycle until two cycles after its last, and a write of 1
    // clears it somewhere between the request and the acknowledge.
    function int reset_flag_expect(int first, int last);
      bit must = 0;
      bit may = 0;
      foreach (reset_first[i]) begin
        int set_first = reset_first[i];
        int set_last = (reset_last[i] == NEVER) ? NEVER : reset_last[i] + 2;
        if (set_first > flag_clear_last && set_last < first) must = 1;
        if (set_last >= flag_clear_first && set_first <= last) may = 1;
      end
      return must ? 1 : may ? -1 : 0;
    endfunction

    // ENTRY_BUSY as a read between cycles first and last can see it: 1, 0, or -1 for either
    function int entry_busy_expect(int first, int last);
      bit must = 0;
      bit may = 0;
      foreach (commits[i]) begin
        sxm_commit c = commits[i];
        int high, low;
        if (c.load) continue;
        low = earliest_write(c);
        high = latest_write(c);
        for (int r = readers.size() - 1; r >= 0; r--) begin
          sxm_instruction ins = readers[r];
          int s0 = ins.cycle + 1;
          int seen;
          bit definite;
          if (s0 < c.request_cycle - MARGIN) break;
          if (ins.index != c.entry || s0 > last) continue;
          if (high != NEVER && s0 > high + MARGIN) continue;
          seen = observed(ins, c);
          if (seen == BEFORE) continue;
          definite = !c.uncertain && s0 > c.ack_cycle && (s0 + MARGIN < low || seen == AFTER);
          if (definite && s0 > clear_last[ERR_ENTRY_BUSY] && s0 + 3 < first) must = 1;
          if (s0 + 3 >= clear_first[ERR_ENTRY_BUSY]) may = 1;
        end
      end
      return must ? 1 : may ? -1 : 0;
    endfunction

    function void error_expect(int first, int last, output logic [31:0] value, output logic [31:0] care);
      int busy;
      value = '0;
      care = '1;
      for (int b = 0; b < ERROR_BITS; b++) begin
        bit must = 0;
        bit may = 0;
        if (b == ERR_ENTRY_BUSY) continue;
        foreach (error_events[i]) begin
          sxm_error_event ev = error_events[i];
          if (ev.index != b) continue;
          if (ev.first > clear_last[b] && ev.last < first) must = 1;
          if (ev.last >= clear_first[b] && ev.first <= last) may = 1;
        end
        value[b] = must;
        care[b] = must || !may;
      end
      busy = entry_busy_expect(first, last);
      value[ERR_ENTRY_BUSY] = (busy == 1);
      care[ERR_ENTRY_BUSY] = (busy != -1);
    endfunction

    // Expected read data; care bits clear where the port cannot tell
    function void read_expect(int addr, int first, int last, output logic [31:0] value,
                              output logic [31:0] care);
      value = '0;
      care = '1;
      case (addr)
        ADDR_INFO: value = DEPTH;
        ADDR_MODE: begin
          value = mode;
          if (!mode_known) care = 32'hffff_ff00;
        end
        ADDR_STATUS: begin
          int pending = pending_expect(first, last);
          int flag = reset_flag_expect(first, last);
          value[STATUS_PENDING] = (pending == 1);
          care[STATUS_PENDING] = (pending != -1);
          value[STATUS_CORE_RESET] = (flag == 1);
          care[STATUS_CORE_RESET] = (flag != -1);
        end
        ADDR_ERROR: error_expect(first, last, value, care);
        ADDR_SELECT: begin
          value = select_entry | (select_macro << 8);
          if (!select_known) care = ~32'h0000_077f;
        end
        ADDR_COMMAND: value = 0;
        default: begin
          if (addr >= ADDR_BUFFER && addr < ADDR_BUFFER + 8) begin
            int w = addr - ADDR_BUFFER;
            value = buffer_candidates[0][32*w +: 32];
            foreach (buffer_candidates[i])
              if (buffer_candidates[i][32*w +: 32] !== value) care = '0;
            if (!buffer_known[w]) care = '0;
          end
        end
      endcase
      if (reset_between(first, last) && addr != ADDR_SELECT) care = '0;
    endfunction

    // Check a read that was acknowledged; returns an empty string or the mismatch
    function string read_check(int addr, int first, int last, logic [31:0] got);
      logic [31:0] value, care;
      read_expect(addr, first, last, value, care);
      if ($isunknown(got & care))
        return $sformatf("register 0x%03h read between cycles %0d and %0d: unknown bits in %08h (mask %08h)",
                         addr, first, last, got, care);
      if (addr == ADDR_INFO && got !== value)
        return $sformatf("INFO reads %0d, the model is built for PATTERN_DEPTH %0d", got, DEPTH);
      if (((got ^ value) & care) != 0)
        return $sformatf("register 0x%03h read between cycles %0d and %0d: expected %08h (mask %08h) got %08h",
                         addr, first, last, value, care, got);

      // Learn from what was read
      if (addr == ADDR_STATUS && last_command != null && !reset_between(first, last)) begin
        if (got[0] == 1'b0 && last_command.write_bound > last) last_command.write_bound = last;
      end
      if (addr >= ADDR_BUFFER && addr < ADDR_BUFFER + 8 && buffer_known[addr - ADDR_BUFFER]) begin
        int w = addr - ADDR_BUFFER;
        word_t kept[$];
        foreach (buffer_candidates[i])
          if (buffer_candidates[i][32*w +: 32] === got) kept.push_back(buffer_candidates[i]);
        if (kept.size() == 0)
          return $sformatf("register 0x%03h read: %08h matched no content the buffer can hold", addr, got);
        if (buffer_candidates.size() > 1 && kept.size() == 1 && buffer_entry >= 0 && buffer_known == '1) begin
          settle(buffer_entry, buffer_macro, kept[0], first);
        end
        buffer_candidates = kept;
      end
      if (is_window(addr) && last_command != null && last_command.ack_cycle < first &&
          last_command.write_bound > last)
        last_command.write_bound = last;
      return "";
    endfunction

    // A read back decided what a reset left in the table
    function void settle(int e, int k, word_t w, int cycle);
      sxm_commit c = new;
      c.entry = e;
      c.macro = k;
      c.value = w;
      c.value_known = 1;
      c.request_cycle = cycle;
      c.ack_cycle = cycle;
      c.fixed_write = cycle;
      commits.push_back(c);
    endfunction

    // A write can act at any cycle from its request on, so open its effects there
    function void write_start(int addr, logic [31:0] data, int first);
      open_fill = null;
      open_command = null;
      open_previous = last_command;
      if (addr == ADDR_MODE) begin
        open_fill = new;
        open_fill.value = int'(data[7:0]);
        open_fill.request_cycle = first;
        open_fill.ack_cycle = NEVER;
        fill_changes.push_back(open_fill);
      end
      if (addr == ADDR_COMMAND && (data[1:0] == CMD_COMMIT || data[1:0] == CMD_LOAD) && !select_known)
        $error("command written with SELECT unknown since power-up");
      if (addr == ADDR_COMMAND && (data[1:0] == CMD_COMMIT || data[1:0] == CMD_LOAD) &&
          select_entry < DEPTH && select_macro < MACROS) begin
        issue_command(int'(data[1:0]), select_entry, select_macro, first, NEVER, 0);
        open_command = last_command;
      end
    endfunction

    function void write_finish(int addr, logic [31:0] data, int first, int last);
      bit crossed = reset_between(first, last);
      if (is_window(addr) && last_command != null && last_command.ack_cycle < first &&
          last_command.write_bound > last && !crossed)
        last_command.write_bound = last;
      case (addr)
        ADDR_MODE: begin
          mode = int'(data[7:0]);
          mode_known = !crossed;
          if (open_fill != null) open_fill.ack_cycle = last;
          if (crossed) begin
            sxm_fill_change change = new;
            change.value = mode;
            change.request_cycle = first;
            change.ack_cycle = last;
            fill_changes.push_back(change);
          end
        end
        ADDR_SELECT: begin
          select_entry = int'(data[6:0]);
          select_macro = int'(data[10:8]);
          select_known = 1;
        end
        ADDR_STATUS: begin
          if (data[STATUS_CORE_RESET]) begin
            flag_clear_first = first;
            flag_clear_last = last;
          end
        end
        ADDR_ERROR: begin
          for (int b = 0; b < ERROR_BITS; b++)
            if (data[b]) begin
              clear_first[b] = first;
              clear_last[b] = last;
            end
        end
        ADDR_COMMAND: begin
          int command = int'(data[1:0]);
          if (open_previous != null && open_previous != open_command && open_previous.write_bound > last)
            open_previous.write_bound = last;
          if (open_command != null) begin
            open_command.ack_cycle = last;
            open_command.scanned_ack = -1;
            open_command.free_from_ack = -1;
            if (crossed) command_across_reset(command, open_command, first, last);
          end else if (command == CMD_COMMIT || command == CMD_LOAD) begin
            add_error(ERR_BAD_SELECT, first, last + 2);
          end
        end
        default: begin
          if (addr >= ADDR_BUFFER && addr < ADDR_BUFFER + 8) begin
            int w = addr - ADDR_BUFFER;
            foreach (buffer_candidates[i]) buffer_candidates[i][32*w +: 32] = data;
            buffer_known[w] = 1;
            buffer_entry = -1;
          end
        end
      endcase
      open_fill = null;
      open_command = null;
    endfunction

    function void issue_command(int command, int e, int k, int first, int last, bit uncertain);
      sxm_commit c;
      if (e >= DEPTH || k >= MACROS) begin
        add_error(ERR_BAD_SELECT, first, last + 2);
        return;
      end
      if (last_command != null && last != NEVER && last_command.write_bound > last) last_command.write_bound = last;
      c = new;
      c.entry = e;
      c.macro = k;
      c.load = (command == CMD_LOAD);
      c.request_cycle = first;
      c.ack_cycle = last;
      c.uncertain = uncertain;
      last_command = c;
      if (c.load) begin
        bit known;
        c.previous_buffer = buffer_candidates;
        c.previous_known = buffer_known;
        table_candidates(e, k, buffer_candidates, known);
        buffer_known = known ? 8'hff : 8'h00;
        buffer_entry = e;
        buffer_macro = k;
      end else begin
        c.value = buffer_candidates[0];
        c.value_known = (buffer_known == 8'hff) && buffer_candidates.size() == 1;
        commits.push_back(c);
      end
    endfunction

    // A command in flight over rst_n may have acted before the reset, again after it, both, or
    // not at all (queued, discarded, and seen as done). SELECT keeps its value, so every copy
    // acts on the same entry and macro.
    function void command_across_reset(int command, sxm_commit earlier, int first, int last);
      if (command == CMD_LOAD) begin
        word_t words[$];
        bit known;
        table_candidates(earlier.entry, earlier.macro, words, known);
        buffer_candidates = earlier.previous_buffer;
        foreach (words[i]) buffer_candidates.push_back(words[i]);
        buffer_known = earlier.previous_known & (known ? 8'hff : 8'h00);
        buffer_entry = -1;
        return;
      end
      earlier.uncertain = 1;
      issue_command(command, earlier.entry, earlier.macro, first, last, 1);
    endfunction
  endclass

endpackage
