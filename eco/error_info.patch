ERROR_INFO at register address 0x006, release 1.3 ECO of the released layouts

The register file records the cause and pattern index of the first error since ERROR was
last zero. The index of a BAD_INDEX comes from the S0 instruction register (stage_index[0]),
and that of ENTRY_BUSY and BAD_SELECT from SELECT.ENTRY. The testbench and its model check
the new register in the errors, reset_core, reset_reg, table, smoke, mixed and random runs.

--- a/rtl/sxm_register_file.sv	2026-12-21 05:43:10.518693329 +0000
+++ b/rtl/sxm_register_file.sv	2026-12-21 05:43:10.520981041 +0000
@@ -17,6 +17,7 @@
   input  logic         bad_op,
   input  logic         bad_index,
   input  logic         entry_busy,
+  input  logic [6:0]   pattern_index,
   output logic [7:0]   fill,
   output logic [6:0]   select_entry,
   output logic [2:0]   select_macro,
@@ -31,6 +32,7 @@
   localparam logic [3:0] ADDR_ERROR = 4'h3;
   localparam logic [3:0] ADDR_SELECT = 4'h4;
   localparam logic [3:0] ADDR_COMMAND = 4'h5;
+  localparam logic [3:0] ADDR_ERROR_INFO = 4'h6;
 
   logic        request_synced;
   logic        page_zero;
@@ -52,6 +54,11 @@
   logic [4:0]  error;
   logic [4:0]  error_set;
   logic [4:0]  error_clear;
+  logic        info_load;
+  logic [2:0]  info_cause_next;
+  logic [6:0]  info_index_next;
+  logic [2:0]  info_cause;
+  logic [6:0]  info_index;
   logic [31:0] read_word;
 
   // Synchronize the forwarded request
@@ -153,6 +160,38 @@
     end
   end
 
+  // Record the first error since ERROR was last zero
+  // VALID is not stored, because it equals ERROR != 0. The cause and index
+  // need no reset, because the read masks them while ERROR is zero.
+  assign info_load = |error_set && !(|(error & ~error_clear));
+
+  // Take the cause and index of the lowest error bit that sets
+  // A PERMUTE that sets ENTRY_BUSY names the entry of the pending COMMIT,
+  // and SELECT cannot change while that COMMIT is pending.
+  always_comb begin
+    info_cause_next = 3'd4;
+    info_index_next = select_entry;
+    if (collision_q) begin
+      info_cause_next = 3'd0;
+      info_index_next = 7'd0;
+    end else if (bad_op) begin
+      info_cause_next = 3'd1;
+      info_index_next = 7'd0;
+    end else if (bad_index) begin
+      info_cause_next = 3'd2;
+      info_index_next = pattern_index;
+    end else if (entry_busy) begin
+      info_cause_next = 3'd3;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (info_load) begin
+      info_cause <= info_cause_next;
+      info_index <= info_index_next;
+    end
+  end
+
   // Select the read data
   always_comb begin
     read_word = 32'd0;
@@ -166,6 +205,7 @@
           ADDR_STATUS: read_word[1:0] = {reset_seen, pending};
           ADDR_ERROR: read_word[4:0] = error;
           ADDR_SELECT: read_word = {21'd0, select_macro, 1'b0, select_entry};
+          ADDR_ERROR_INFO: if (|error) read_word = {1'b1, 8'd0, info_index, 13'd0, info_cause};
           default: read_word = 32'd0;
         endcase
       end
--- a/rtl/sxm_slice.sv	2026-12-21 05:43:10.523246158 +0000
+++ b/rtl/sxm_slice.sv	2026-12-21 05:43:10.525511862 +0000
@@ -154,6 +154,7 @@
     .bad_op        (bad_op),
     .bad_index     (bad_index),
     .entry_busy    (entry_busy),
+    .pattern_index (stage_index[0]),
     .fill          (fill),
     .select_entry  (select_entry),
     .select_macro  (select_macro),
--- a/tb/sxm_model.sv	2026-12-21 05:43:10.527888437 +0000
+++ b/tb/sxm_model.sv	2026-12-21 05:43:10.530334792 +0000
@@ -39,6 +39,7 @@
   localparam int ADDR_ERROR   = 'h003;
   localparam int ADDR_SELECT  = 'h004;
   localparam int ADDR_COMMAND = 'h005;
+  localparam int ADDR_ERROR_INFO = 'h006;
   localparam int ADDR_BUFFER  = 'h008;
 
   localparam int STATUS_PENDING    = 0;
@@ -51,6 +52,9 @@
   localparam int ERR_BAD_SELECT = 4;
   localparam int ERROR_BITS     = 5;
 
+  localparam int INFO_INDEX = 16;
+  localparam int INFO_VALID = 31;
+
   localparam int CMD_COMMIT = 1;
   localparam int CMD_LOAD   = 2;
 
@@ -406,10 +410,35 @@
     int             input_cycle;
   endclass
 
+  // An error seen by reads from first to last, set at one edge from edge_first to edge_last
   class sxm_error_event;
     int index;
     int first;
     int last;
+    int entry;
+    int edge_first;
+    int edge_last;
+  endclass
+
+  // A read of ERROR or ERROR_INFO, which tells the ERROR_INFO model which states were possible
+  class sxm_info_read;
+    int          addr;
+    logic [31:0] value;
+    int          first;
+    int          last;
+  endclass
+
+  // One change of ERROR at an edge for the ERROR_INFO states: an error bit set, or a write of
+  // 1s (bit_number -1)
+  class sxm_info_item;
+    int bit_number;
+    int mask;
+    int entry;
+    int first_edge;
+    int last_edge;
+    bit optional;
+    bit repeatable;
+    int slot;
   endclass
 
   class sxm_fill_change;
@@ -470,6 +499,10 @@
     int               clear_last[ERROR_BITS];
     int               flag_clear_first;
     int               flag_clear_last;
+    sxm_info_item     error_writes[$];
+    sxm_info_read     info_reads[$];
+    int               port_reset_first[$];
+    int               port_reset_last[$];
 
     // Statistics
     int collisions;
@@ -631,11 +664,21 @@
       return 0;
     endfunction
 
-    function void add_error(int index, int first, int last);
+    // reg_rst_n from cycle first to cycle last
+    function void port_reset(int first, int last);
+      port_reset_first.push_back(first);
+      port_reset_last.push_back(last);
+    endfunction
+
+    // An event from the stream sets its bit at one known edge, and a command at its access edge
+    function void add_error(int index, int first, int last, int entry, int edge_first, int edge_last);
       sxm_error_event ev = new;
       ev.index = index;
       ev.first = first;
       ev.last = last;
+      ev.entry = entry;
+      ev.edge_first = edge_first;
+      ev.edge_last = edge_last;
       error_events.push_back(ev);
     endfunction
 
@@ -691,6 +734,8 @@
       fill_base = 0;
       fill_changes.delete();
       error_events.delete();
+      error_writes.delete();
+      info_reads.delete();
     endfunction
 
     function void leave_reset(int c);
@@ -725,8 +770,8 @@
           read_index[c] = index;
           readers.push_back(ins);
         end
-        if (op == OP_UNDEFINED) add_error(ERR_BAD_OP, c, c + 5);
-        if (op == OP_PERMUTE && index >= DEPTH) add_error(ERR_BAD_INDEX, c, c + 5);
+        if (op == OP_UNDEFINED) add_error(ERR_BAD_OP, c, c + 5, 0, c + 1, c + 1);
+        if (op == OP_PERMUTE && index >= DEPTH) add_error(ERR_BAD_INDEX, c, c + 5, index, c + 1, c + 1);
       end
 
       while (upcoming.size() > 0 && upcoming[0].cycle + 3 <= c) begin
@@ -796,7 +841,7 @@
         if (permuted_due.exists(x)) begin
           permuted_due.delete(x);
           collisions++;
-          add_error(ERR_COLLISION, x - 2, x + 6);
+          add_error(ERR_COLLISION, x - 2, x + 6, 0, x + 1, x + 1);
         end
         if (valid !== 1'b1)
           return $sformatf("cycle %0d: expected a transposed row, got stream_out_valid low", x);
@@ -936,6 +981,248 @@
       care[ERR_ENTRY_BUSY] = (busy != -1);
     endfunction
 
+    // Items that change ERROR after the edge base and up to edge stop
+    function void info_items(int base, int stop, ref sxm_info_item items[$]);
+      sxm_info_item found[$];
+      foreach (error_events[i]) begin
+        sxm_error_event ev = error_events[i];
+        sxm_info_item item;
+        if (ev.edge_last <= base || ev.edge_first > stop) continue;
+        item = new;
+        item.bit_number = ev.index;
+        item.mask = 0;
+        item.entry = (ev.index >= ERR_BAD_INDEX) ? ev.entry : 0;
+        item.first_edge = ev.edge_first;
+        item.last_edge = ev.edge_last;
+        found.push_back(item);
+      end
+      foreach (error_writes[i]) begin
+        sxm_info_item w = error_writes[i];
+        if (w.last_edge <= base || w.first_edge > stop) continue;
+        found.push_back(clone_item(w));
+      end
+
+      // A register write acts once in its access. Where reg_rst_n falls inside the access, it
+      // may also act before the reset, and it acts once after the reset ends, because the
+      // request is still held then. Where rst_n falls inside, it may act after the reset or not.
+      foreach (found[i]) begin
+        sxm_info_item item = found[i];
+        int released = -1;
+        if (item.first_edge != item.last_edge)
+          foreach (port_reset_first[k])
+            if (port_reset_first[k] >= item.first_edge && port_reset_first[k] <= item.last_edge &&
+                port_reset_last[k] > released)
+              released = port_reset_last[k];
+        if (released >= 0 && released < item.last_edge) begin
+          sxm_info_item earlier = clone_item(item);
+          earlier.last_edge = released;
+          earlier.optional = 1;
+          earlier.repeatable = 1;
+          clip_item(earlier, base, stop, items);
+          item.first_edge = released;
+        end
+        clip_item(item, base, stop, items);
+      end
+
+      // ENTRY_BUSY at S0 of every instruction that may meet a pending commit to its entry
+      foreach (commits[i]) begin
+        sxm_commit c = commits[i];
+        int high, low;
+        if (c.load) continue;
+        high = latest_write(c);
+        if (high != NEVER && high + MARGIN < base) continue;
+        low = earliest_write(c);
+        for (int r = readers.size() - 1; r >= 0; r--) begin
+          sxm_instruction ins = readers[r];
+          int s0 = ins.cycle + 1;
+          int seen;
+          sxm_info_item item;
+          if (s0 < c.request_cycle - MARGIN) break;
+          if (ins.index != c.entry || s0 > stop || s0 <= base) continue;
+          if (high != NEVER && s0 > high + MARGIN) continue;
+          seen = observed(ins, c);
+          if (seen == BEFORE) continue;
+          item = new;
+          item.bit_number = ERR_ENTRY_BUSY;
+          item.mask = 0;
+          item.entry = c.entry;
+          item.first_edge = s0;
+          item.last_edge = s0;
+          item.optional = !(!c.uncertain && s0 > c.ack_cycle && (s0 + MARGIN < low || seen == AFTER));
+          items.push_back(item);
+        end
+      end
+    endfunction
+
+    // Keep the part of an item after the edge base, where it may or may not have acted, and up
+    // to the edge stop, after which it may still act
+    function void clip_item(sxm_info_item item, int base, int stop, ref sxm_info_item items[$]);
+      if (item.last_edge <= base || item.first_edge > stop) return;
+      if (item.first_edge <= base) begin
+        item.first_edge = base + 1;
+        item.optional = 1;
+        item.repeatable = 1;
+      end
+      if (item.last_edge > stop) begin
+        item.last_edge = stop;
+        item.optional = 1;
+      end
+      items.push_back(item);
+    endfunction
+
+    function sxm_info_item clone_item(sxm_info_item from);
+      sxm_info_item item = new;
+      item.bit_number = from.bit_number;
+      item.mask = from.mask;
+      item.entry = from.entry;
+      item.first_edge = from.first_edge;
+      item.last_edge = from.last_edge;
+      item.optional = from.optional;
+      item.repeatable = from.repeatable;
+      return item;
+    endfunction
+
+    // ERROR_INFO as a read from a state of the edge-by-edge search below
+    function logic [31:0] info_word(int state);
+      if ((state & 'h1f) == 0) return 32'h0;
+      return (32'(1) << INFO_VALID) | (32'((state >> 8) & 'h7f) << INFO_INDEX) | 32'((state >> 5) & 7);
+    endfunction
+
+    // ERROR_INFO as a read whose access falls in cycles first to last can see it
+    // Every state that ERROR and the record can be in is followed edge by edge from the last
+    // reset. A state holds ERROR in bits 4:0, CAUSE in 7:5 and INDEX in 14:8. Bit 15 marks a
+    // state that has matched the ERROR or ERROR_INFO read in progress, and once that read's
+    // window has passed, the states that never matched it are dropped. Bits 16 and up mark the
+    // register writes whose access is open and that have acted. A read sees the state after one
+    // of the edges first - 1 to last - 1.
+    function void info_expect(int first, int last, output logic [31:0] value, output logic [31:0] care);
+      sxm_info_item items[$];
+      sxm_info_item current[$];
+      sxm_info_read reads[$];
+      int slot_free[16];
+      bit edges[int];
+      bit states[int];
+      bit seen[logic [31:0]];
+      int next_item = 0;
+      int next_read = 0;
+      int base = reset_last[reset_last.size() - 1];
+      int stop = last - 1;
+
+      info_items(base, stop, items);
+      foreach (slot_free[k]) slot_free[k] = base;
+      items.sort() with (item.first_edge);
+      foreach (items[i]) begin
+        sxm_info_item item = items[i];
+        item.slot = -1;
+        if (item.first_edge != item.last_edge || item.repeatable) begin
+          for (int k = 0; k < 16 && item.slot < 0; k++)
+            if (slot_free[k] < item.first_edge) begin
+              item.slot = k;
+              slot_free[k] = item.last_edge;
+            end
+          if (item.slot < 0) $error("info_expect: more than 16 register writes overlap");
+        end
+        for (int t = item.first_edge; t <= item.last_edge; t++) edges[t] = 1;
+      end
+      foreach (info_reads[i])
+        if (info_reads[i].first - 1 > base && info_reads[i].last - 1 <= stop) begin
+          reads.push_back(info_reads[i]);
+          for (int t = info_reads[i].first - 1; t < info_reads[i].last; t++) edges[t] = 1;
+        end
+      for (int t = first - 1; t <= stop; t++) edges[t] = 1;
+
+      states[0] = 1;
+      foreach (edges[t]) begin
+        sxm_info_item active[$];
+        bit next[int];
+        if (t <= base) continue;
+        while (next_item < items.size() && items[next_item].first_edge <= t) current.push_back(items[next_item++]);
+        foreach (current[j])
+          if (current[j].last_edge >= t) active.push_back(current[j]);
+        current = active;
+
+        foreach (states[state]) begin
+          int open = state;
+          foreach (active[j])
+            if (active[j].slot >= 0 && active[j].first_edge == t) open &= ~(1 << (16 + active[j].slot));
+          for (int choice = 0; choice < (1 << active.size()); choice++) begin
+            int set = 0;
+            int clear = 0;
+            int entries[ERROR_BITS];
+            int error = open & 'h1f;
+            int after = open & ~'h7fff;
+            bit possible = 1;
+            foreach (entries[b]) entries[b] = 0;
+            foreach (active[j]) begin
+              sxm_info_item item = active[j];
+              bit act = choice[j];
+              if (item.slot >= 0) begin
+                bit done = open[16 + item.slot];
+                if (act && done && !item.repeatable) possible = 0;
+                if (!act && !done && t == item.last_edge && !item.optional) possible = 0;
+                if (act) after |= 1 << (16 + item.slot);
+              end else if (!act && !item.optional) begin
+                possible = 0;
+              end
+              if (act && item.bit_number < 0) clear |= item.mask;
+              if (act && item.bit_number >= 0) begin
+                set |= 1 << item.bit_number;
+                entries[item.bit_number] = item.entry;
+              end
+            end
+            if (!possible) continue;
+            if (set != 0 && (error & ~clear) == 0) begin
+              int cause = 0;
+              while (!set[cause]) cause++;
+              after |= (cause << 5) | (entries[cause] << 8);
+            end else begin
+              after |= open & 'h7fe0;
+            end
+            error = (error & ~clear) | set;
+            if (error == 0) after &= ~'h7fe0;
+            next[after | error] = 1;
+          end
+        end
+        states = next;
+
+        // Drop the states that an earlier read of ERROR or ERROR_INFO rules out
+        if (next_read < reads.size() && t >= reads[next_read].first - 1) begin
+          sxm_info_read read = reads[next_read];
+          bit kept[int];
+          foreach (states[state]) begin
+            int marked = (t == read.first - 1) ? state & ~(1 << 15) : state;
+            if ((read.addr == ADDR_ERROR ? 32'(state & 'h1f) : info_word(state)) === read.value)
+              marked |= 1 << 15;
+            if (t < read.last - 1) kept[marked] = 1;
+            else if (marked[15]) kept[marked & ~(1 << 15)] = 1;
+          end
+          states = kept;
+          if (t == read.last - 1) next_read++;
+          if (states.size() == 0) begin
+            $error("info_expect: no state of ERROR matches the read of 0x%03h between cycles %0d and %0d",
+                   read.addr, read.first, read.last);
+            states[0] = 1;
+          end
+        end
+
+        if (t >= first - 1 && t <= stop)
+          foreach (states[state]) seen[info_word(state)] = 1;
+      end
+
+      value = '0;
+      care = '1;
+      if (seen.first(value))
+        foreach (seen[v]) care &= ~(v ^ value);
+    endfunction
+
+    // A request raised while rst_n was low is performed three or more cycles after the reset ends
+    function int first_access(int first, int last);
+      foreach (reset_first[i])
+        if (reset_first[i] < first && reset_last[i] != NEVER && reset_last[i] >= first && reset_last[i] < last)
+          return reset_last[i] + 3;
+      return first;
+    endfunction
+
     // Expected read data; care bits clear where the port cannot tell
     function void read_expect(int addr, int first, int last, output logic [31:0] value,
                               output logic [31:0] care);
@@ -961,6 +1248,13 @@
           if (!select_known) care = ~32'h0000_077f;
         end
         ADDR_COMMAND: value = 0;
+        ADDR_ERROR_INFO: begin
+          int from = first_access(first, last);
+          if (!reset_between(from, last)) begin
+            info_expect(from, last, value, care);
+            return;
+          end
+        end
         default: begin
           if (addr >= ADDR_BUFFER && addr < ADDR_BUFFER + 8) begin
             int w = addr - ADDR_BUFFER;
@@ -988,6 +1282,14 @@
                          addr, first, last, value, care, got);
 
       // Learn from what was read
+      if ((addr == ADDR_ERROR || addr == ADDR_ERROR_INFO) && !reset_between(first, last)) begin
+        sxm_info_read read = new;
+        read.addr = addr;
+        read.value = got;
+        read.first = first;
+        read.last = last;
+        info_reads.push_back(read);
+      end
       if (addr == ADDR_STATUS && last_command != null && !reset_between(first, last)) begin
         if (got[0] == 1'b0 && last_command.write_bound > last) last_command.write_bound = last;
       end
@@ -1078,6 +1380,14 @@
               clear_first[b] = first;
               clear_last[b] = last;
             end
+          if (data[ERROR_BITS-1:0] != 0) begin
+            sxm_info_item w = new;
+            w.bit_number = -1;
+            w.mask = int'(data[ERROR_BITS-1:0]);
+            w.first_edge = first;
+            w.last_edge = last;
+            error_writes.push_back(w);
+          end
         end
         ADDR_COMMAND: begin
           int command = int'(data[1:0]);
@@ -1089,7 +1399,7 @@
             open_command.free_from_ack = -1;
             if (crossed) command_across_reset(command, open_command, first, last);
           end else if (command == CMD_COMMIT || command == CMD_LOAD) begin
-            add_error(ERR_BAD_SELECT, first, last + 2);
+            add_error(ERR_BAD_SELECT, first, last + 2, select_entry, first, last);
           end
         end
         default: begin
@@ -1108,7 +1418,7 @@
     function void issue_command(int command, int e, int k, int first, int last, bit uncertain);
       sxm_commit c;
       if (e >= DEPTH || k >= MACROS) begin
-        add_error(ERR_BAD_SELECT, first, last + 2);
+        add_error(ERR_BAD_SELECT, first, last + 2, e, first, last);
         return;
       end
       if (last_command != null && last != NEVER && last_command.write_bound > last) last_command.write_bound = last;
--- a/tb/sxm_slice_tb.sv	2026-12-21 05:43:10.532733487 +0000
+++ b/tb/sxm_slice_tb.sv	2026-12-21 05:43:10.535126905 +0000
@@ -100,6 +100,7 @@
   localparam int OPEN_PERMUTE = 0;
   localparam int OPEN_VECTORS = 1;
   localparam int OPEN_RANDOM  = 2;
+  localparam int OPEN_ERRORS  = 3;
   bit        stream_open;
   int        open_kind;
   int        open_entries[$];
@@ -127,6 +128,22 @@
     stream_open = 1;
   endfunction
 
+  // An instruction that sets an error: a bad index where the table has fewer than 128 entries,
+  // else an undefined op
+  function void error_instruction();
+    if (DEPTH < INDEX_LIMIT) issue(OP_PERMUTE, DEPTH + 11);
+    else issue(OP_UNDEFINED, 11);
+  endfunction
+
+  function void open_error_stream(int count);
+    repeat (count) begin
+      error_instruction();
+      vectors(1);
+    end
+    open_kind = OPEN_ERRORS;
+    stream_open = 1;
+  endfunction
+
   function void extend_stream();
     case (open_kind)
       OPEN_PERMUTE: begin
@@ -135,6 +152,10 @@
         open_next++;
       end
       OPEN_VECTORS: vectors(1);
+      OPEN_ERRORS: begin
+        error_instruction();
+        vectors(1);
+      end
       default: void'(random_span(open_entries));
     endcase
   endfunction
@@ -270,7 +291,9 @@
 
   task read_error_and_clear();
     logic [31:0] data;
+    logic [31:0] info;
     reg_read_word(ADDR_ERROR, data);
+    reg_read_word(ADDR_ERROR_INFO, info);
     if (data != 0) reg_write_word(ADDR_ERROR, data);
   endtask
 endclass
@@ -292,6 +315,9 @@
   // Entries are named relative to the depth, so the tests run at 64 and at 128; at 128 the
   // upper half is set 1
   localparam int  HALF_DEPTH = DEPTH / 2;
+  // The error that error_instruction sets, and its ERROR_INFO.INDEX
+  localparam int  STREAM_ERROR = (DEPTH < INDEX_LIMIT) ? ERR_BAD_INDEX : ERR_BAD_OP;
+  localparam int  STREAM_INDEX = (DEPTH < INDEX_LIMIT) ? DEPTH + 11 : 0;
 
   // Clocks and ports
 
@@ -523,7 +549,8 @@
       @(negedge regclk);
       while (reg_ack !== 1'b0) @(negedge regclk);
       immediate = (drv.request_addr == ADDR_INFO || drv.request_addr == ADDR_MODE ||
-                   drv.request_addr == ADDR_STATUS || drv.request_addr == ADDR_ERROR);
+                   drv.request_addr == ADDR_STATUS || drv.request_addr == ADDR_ERROR ||
+                   drv.request_addr == ADDR_ERROR_INFO);
       held = model.is_window(drv.request_addr) && model.pending_expect(cycle, cycle) != 0;
       resets_before = core_resets;
       reg_resets_before = reg_resets;
@@ -581,13 +608,20 @@
   end
 
   task automatic reg_reset_pulse(int edges);
+    int start;
     @(negedge regclk);
     reg_rst_n = 1'b0;
     reg_resets++;
+    start = cycle;
     repeat (edges) @(negedge regclk);
     reg_rst_n = 1'b1;
+    model.port_reset(start, cycle);
   endtask
 
+  function automatic logic [31:0] info_word(int cause, int index);
+    return (32'(1) << INFO_VALID) | (32'(index) << INFO_INDEX) | 32'(cause);
+  endfunction
+
   // Tests
 
   task automatic test_smoke();
@@ -596,6 +630,7 @@
     drv.expect_read(ADDR_MODE, 0);
     drv.expect_read(ADDR_STATUS, 0);
     drv.expect_read(ADDR_ERROR, 0);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
     drv.expect_read(ADDR_SELECT, 0, ~32'h0000_077f);
     drv.expect_read(ADDR_COMMAND, 0);
 
@@ -903,7 +938,7 @@
     word_t scrambled;
     pattern_t p0, p_low, p_high, p_last;
     int rmw_entries[2] = '{HALF_DEPTH - 1, DEPTH - 1};
-    int unmapped[5] = '{'h006, 'h007, 'h010, 'h0ff, 'hfff};
+    int unmapped[4] = '{'h007, 'h010, 'h0ff, 'hfff};
     int stop_cycle;
 
     step("unmapped addresses read 0 and ignore writes");
@@ -913,6 +948,11 @@
     end
     drv.expect_read(ADDR_INFO, DEPTH);
 
+    // Check ERROR_INFO, read-only, in place of its address in the list above
+    drv.reg_write_word(ADDR_ERROR_INFO, 32'hffff_ffff);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
+    drv.expect_read(ADDR_ERROR, 0);
+
     step("unused bits read 0, COMMAND reads 0, commands 0 and 3 do nothing");
     drv.reg_write_word(ADDR_MODE, 32'hffff_ffff);
     drv.expect_read(ADDR_MODE, 32'hff);
@@ -1020,6 +1060,25 @@
     drv.expect_macro(2, 5, scrambled);
     drv.expect_read(ADDR_MODE, 32'h69);
     drv.expect_read(ADDR_ERROR, 0);
+
+    // Only page 0 is decoded, so 0x104 and 0x10c are unmapped and not held like SELECT and
+    // BUFFER4. The stream reads macro 5 of the entry's set in every cycle and holds the commit off.
+    step("addresses beyond page 0 write nothing and are served at once while PENDING is 1");
+    drv.reg_write_word(ADDR_SELECT, (HALF_DEPTH - 1) | (5 << 8));
+    drv.reg_write_word('h104, 7 | (2 << 8));
+    drv.expect_read(ADDR_SELECT, (HALF_DEPTH - 1) | (5 << 8));
+    streamed = '{0};
+    drv.open_permute_stream(streamed, 200, 1);
+    repeat (20) @(negedge clk);
+    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
+    drv.expect_read(ADDR_STATUS, 1 << STATUS_PENDING);
+    drv.expect_read('h104, 0);
+    drv.expect_read('h10c, 0);
+    if (!drv.stream_open) fail("the stream ended before the reads beyond page 0");
+    close_stream(stop_cycle);
+    drain();
+    drv.wait_not_pending();
+    settle();
   endtask
 
   // Commit to an entry while a stream names it every spacing cycles
@@ -1343,8 +1402,10 @@
     drv.vectors(6);
     settle();
     drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_OP);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_OP, 0));
     drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
     drv.expect_read(ADDR_ERROR, 0);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
 
     // The core performs a read three or four clk edges after the regclk edge that samples
     // reg_req, so an undefined op that sets BAD_OP seven edges later must not show in it
@@ -1397,6 +1458,7 @@
       drv.vectors(6);
       settle();
       drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_INDEX);
+      drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_INDEX, DEPTH));
       drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_INDEX);
       drv.expect_read(ADDR_ERROR, 0);
 
@@ -1467,11 +1529,13 @@
       drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
       drv.expect_read(ADDR_STATUS, 0);
       drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_SELECT);
+      drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_SELECT, DEPTH));
       drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_SELECT);
       drv.reg_write_word(ADDR_SELECT, (INDEX_LIMIT - 1) | (6 << 8));
       drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
       drv.expect_read(ADDR_STATUS, 0);
       drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_SELECT);
+      drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_SELECT, INDEX_LIMIT - 1));
       for (int w = 0; w < 8; w++) drv.expect_read(ADDR_BUFFER + w, ~old_word[32*w +: 32]);
       drv.reg_write_word(ADDR_SELECT, (DEPTH + 5) | (3 << 8));
       drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
@@ -1501,6 +1565,7 @@
     drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
     repeat (20) @(negedge clk);
     drv.expect_read(ADDR_ERROR, 1 << ERR_ENTRY_BUSY);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_ENTRY_BUSY, busy));
     drv.expect_read(ADDR_STATUS, 1);
     close_stream(stop_cycle);
     drain();
@@ -1515,8 +1580,94 @@
     drv.vectors(20);
     settle();
     drv.expect_read(ADDR_ERROR, 1 << ERR_COLLISION);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_COLLISION, 0));
     drv.reg_write_word(ADDR_ERROR, 1 << ERR_COLLISION);
     drv.expect_read(ADDR_ERROR, 0);
+
+    error_info_steps(quiet);
+  endtask
+
+  // Find the edge at which the model sets the first error of a bit after a cycle
+  function automatic int error_edge(int error_bit, int from);
+    foreach (model.error_events[i])
+      if (model.error_events[i].index == error_bit && model.error_events[i].edge_first > from)
+        return model.error_events[i].edge_first;
+    return -1;
+  endfunction
+
+  // ERROR_INFO against writes and errors that meet it
+  task automatic error_info_steps(int quiet);
+    int stop_cycle;
+    int start;
+    int first_entry = HALF_DEPTH + 9;
+    logic [31:0] both = (1 << STREAM_ERROR) | (1 << ERR_COLLISION);
+
+    step("ERROR_INFO keeps the first error, BAD_SELECT with its entry, and ignores writes");
+    drv.reg_write_word(ADDR_SELECT, first_entry | (7 << 8));
+    drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
+    drv.issue(OP_UNDEFINED, 5);
+    drv.vectors(4);
+    settle();
+    drv.expect_read(ADDR_ERROR, (1 << ERR_BAD_OP) | (1 << ERR_BAD_SELECT));
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_SELECT, first_entry));
+    drv.reg_write_word(ADDR_ERROR_INFO, 32'hffff_ffff);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_SELECT, first_entry));
+    drv.expect_read(ADDR_ERROR, (1 << ERR_BAD_OP) | (1 << ERR_BAD_SELECT));
+
+    step("clearing the recorded bit alone keeps the record, clearing the last bit clears VALID");
+    drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_SELECT);
+    drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_OP);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_SELECT, first_entry));
+    drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
+
+    // An error sets in every cycle of the stream, so each write of 1s meets one
+    step("writes of 1s while errors set in every cycle: the record changes once no bit survives");
+    drv.reg_write_word(ADDR_SELECT, 3 | (7 << 8));
+    drv.reg_write_word(ADDR_COMMAND, CMD_LOAD);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_SELECT, 3));
+    drv.open_error_stream(100);
+    repeat (20) @(negedge clk);
+    drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_SELECT);
+    drv.expect_read(ADDR_ERROR, 1 << STREAM_ERROR);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_SELECT, 3));
+    drv.reg_write_word(ADDR_ERROR, 32'h1f);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(STREAM_ERROR, STREAM_INDEX));
+    if (!drv.stream_open) fail("the error stream ended before the writes");
+    close_stream(stop_cycle);
+    drain();
+    settle();
+    drv.expect_read(ADDR_ERROR, 1 << STREAM_ERROR);
+    drv.reg_write_word(ADDR_ERROR, 32'h1f);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
+
+    // The first permuted vector that is dropped sets COLLISION 30 edges after the transpose
+    // instruction, and the model's edges of the two errors are checked against the plan
+    for (int offset = 0; offset < 2; offset++) begin
+      int collision_edge;
+      int error_edge_seen;
+      string error_name = (STREAM_ERROR == ERR_BAD_INDEX) ? "bad index" : "undefined op";
+      string when = (offset == 0) ? "the same cycle: ERROR_INFO takes COLLISION, the lower bit" :
+                                    "the cycle before: ERROR_INFO takes the earlier error";
+      step($sformatf("collision and a %s in %s", error_name, when));
+      start = cycle + drv.program_q.size();
+      drv.issue(OP_TRANSPOSE, 0);
+      drv.vectors(3 + TILE_ROWS);
+      drv.issue(OP_PERMUTE, quiet);
+      drv.vectors(10 - offset);
+      drv.error_instruction();
+      drv.vectors(10);
+      settle();
+      collision_edge = error_edge(ERR_COLLISION, start);
+      error_edge_seen = error_edge(STREAM_ERROR, start);
+      if (collision_edge < 0 || collision_edge - error_edge_seen != offset)
+        fail($sformatf("collision set at edge %0d and the error at %0d, expected %0d apart", collision_edge,
+                       error_edge_seen, offset));
+      drv.expect_read(ADDR_ERROR, both);
+      drv.expect_read(ADDR_ERROR_INFO, offset == 0 ? info_word(ERR_COLLISION, 0) : info_word(STREAM_ERROR, STREAM_INDEX));
+      drv.reg_write_word(ADDR_ERROR, both);
+      drv.expect_read(ADDR_ERROR_INFO, 0);
+    end
   endtask
 
   // Pulse rst_n a given time after the request of a register write
@@ -1553,6 +1704,62 @@
                      ack_rises - rises, length, delay_ns));
   endtask
 
+  // Read ERROR_INFO with a request raised while rst_n is low and an error set in a given cycle
+  // after the reset. The request is forwarded before the reset ends, so the core performs the
+  // read three cycles after the first edge that samples rst_n high.
+  task automatic info_read_after_core_reset(int error_cycle, output logic [31:0] data);
+    int length = drv.clk_cycles(2.0 * drv.regclk_period_ns) + 8;
+    drv.push_reset(length > 30 ? length : 30);
+    drv.push(0, '0);
+    drv.gap(error_cycle - 1);
+    drv.error_instruction();
+    drv.push(0, '0);
+    repeat (4) @(negedge clk);
+    fork
+      drv.reg_read_word(ADDR_ERROR_INFO, data);
+      begin
+        @(posedge reg_req);
+        if (rst_n !== 1'b0) fail("the ERROR_INFO request rose after rst_n ended");
+      end
+    join
+    settle();
+  endtask
+
+  task automatic error_info_across_core_reset();
+    logic [31:0] data;
+    int stop_cycle;
+
+    step("rst_n alone in mid-traffic clears ERROR_INFO");
+    drv.issue(OP_UNDEFINED, 7);
+    drv.vectors(4);
+    drv.issue(OP_PERMUTE, 30);
+    drv.open_vectors(100);
+    repeat (20) @(negedge clk);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_OP, 0));
+    if (!drv.stream_open) fail("the stream ended before the ERROR_INFO read");
+    close_stream(stop_cycle);
+    drv.push_reset(4);
+    drv.issue(OP_PERMUTE, 30);
+    drv.vectors(20);
+    @(core_released);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
+    settle();
+    drv.expect_read(ADDR_ERROR, 0);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
+
+    step("ERROR_INFO read held through rst_n shows an error from the first accepted cycle");
+    info_read_after_core_reset(1, data);
+    if (data !== info_word(STREAM_ERROR, STREAM_INDEX))
+      fail($sformatf("ERROR_INFO read %08h after rst_n, expected %08h", data, info_word(STREAM_ERROR, STREAM_INDEX)));
+
+    step("ERROR_INFO read held through rst_n in the cycle that an error sets reads the value before it");
+    info_read_after_core_reset(2, data);
+    if (data !== 0) fail($sformatf("ERROR_INFO read %08h in the capture cycle, expected 0", data));
+    drv.expect_read(ADDR_ERROR_INFO, info_word(STREAM_ERROR, STREAM_INDEX));
+    drv.reg_write_word(ADDR_ERROR, 1 << STREAM_ERROR);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
+  endtask
+
   localparam int SWEEP_STEPS = 300;
 
   task automatic test_reset_core();
@@ -1629,6 +1836,8 @@
     if (release_cycle < 0 || model.in_reset) fail("register read served during rst_n");
     settle();
 
+    error_info_across_core_reset();
+
     step("rst_n inside the acknowledge window of buffer writes");
     foreach (delays[i]) begin
       write_across_core_reset(ADDR_BUFFER + 3, 32'h1234_0000 + i, delays[i]);
@@ -1748,14 +1957,40 @@
     drv.expect_read(ADDR_STATUS, 0);
   endtask
 
+  // Write 1 to ERROR.BAD_OP with reg_rst_n two regclk edges after the request, so that the
+  // write is performed twice, and set BAD_OP again while reg_rst_n is low
+  task automatic clear_bad_op_across_port_reset();
+    int performed_cycle;
+    int released_cycle;
+    sxm_error_event error_set;
+    fork
+      drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
+      begin
+        @(posedge reg_req);
+        repeat (2) @(posedge regclk);
+        performed_cycle = cycle;
+        fork
+          reg_reset_pulse(3);
+          begin
+            @(negedge reg_rst_n);
+            drv.issue(OP_UNDEFINED, 0);
+            drv.push(0, '0);
+          end
+        join
+        released_cycle = cycle;
+      end
+    join
+    error_set = model.error_events[model.error_events.size() - 1];
+    if (error_set.index != ERR_BAD_OP || error_set.first <= performed_cycle || error_set.last >= released_cycle)
+      fail($sformatf("BAD_OP set in cycles %0d to %0d, not between the first performance (by %0d) and reg_rst_n's end (%0d)",
+                     error_set.first, error_set.last, performed_cycle, released_cycle));
+  endtask
+
   task automatic test_reset_reg();
     logic [31:0] data;
     int names[$];
     word_t new_word;
     int stop_cycle;
-    int performed_cycle;
-    int released_cycle;
-    sxm_error_event error_set;
 
     step("load entry 50");
     drv.write_entry(50, rng.pattern());
@@ -1781,6 +2016,7 @@
     close_stream(stop_cycle);
     drain();
     settle();
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_COLLISION, 0));
 
     step("request in the first accepted regclk cycle after reg_rst_n");
     reg_reset_pulse(3);
@@ -1788,6 +2024,8 @@
     reg_reset_pulse(2);
     drv.reg_write_word(ADDR_MODE, 32'h5d);
     drv.expect_read(ADDR_MODE, 32'h5d);
+    reg_reset_pulse(2);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_COLLISION, 0));
 
     step("reg_rst_n inside the acknowledge window of buffer writes, request held");
     for (int edges = 0; edges < 5; edges++) begin
@@ -1847,28 +2085,42 @@
     drv.vectors(4);
     settle();
     drv.expect_read(ADDR_ERROR, (1 << ERR_COLLISION) | (1 << ERR_BAD_OP));
+    clear_bad_op_across_port_reset();
+    drv.expect_read(ADDR_ERROR, 1 << ERR_COLLISION);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_COLLISION, 0));
+
+    // ERROR is zero between the performances, so the BAD_OP that sets there is recorded and
+    // cleared again with the bit
+    step("the same with ERROR zero before BAD_OP: ERROR_INFO reads 0 after the second performance");
+    drv.reg_write_word(ADDR_ERROR, 1 << ERR_COLLISION);
+    drv.issue(OP_UNDEFINED, 0);
+    drv.vectors(4);
+    settle();
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_OP, 0));
+    clear_bad_op_across_port_reset();
+    drv.expect_read(ADDR_ERROR_INFO, 0);
+    drv.expect_read(ADDR_ERROR, 0);
+
+    step("reg_rst_n alone while errors set in every cycle: ERROR_INFO keeps its record");
+    drv.open_error_stream(100);
+    repeat (20) @(negedge clk);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(STREAM_ERROR, STREAM_INDEX));
     fork
-      drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
+      drv.expect_read(ADDR_ERROR_INFO, info_word(STREAM_ERROR, STREAM_INDEX));
       begin
         @(posedge reg_req);
         repeat (2) @(posedge regclk);
-        performed_cycle = cycle;
-        fork
-          reg_reset_pulse(3);
-          begin
-            @(negedge reg_rst_n);
-            drv.issue(OP_UNDEFINED, 0);
-            drv.push(0, '0);
-          end
-        join
-        released_cycle = cycle;
+        reg_reset_pulse(3);
       end
     join
-    error_set = model.error_events[model.error_events.size() - 1];
-    if (error_set.index != ERR_BAD_OP || error_set.first <= performed_cycle || error_set.last >= released_cycle)
-      fail($sformatf("BAD_OP set in cycles %0d to %0d, not between the first performance (by %0d) and reg_rst_n's end (%0d)",
-                     error_set.first, error_set.last, performed_cycle, released_cycle));
-    drv.expect_read(ADDR_ERROR, 1 << ERR_COLLISION);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(STREAM_ERROR, STREAM_INDEX));
+    if (!drv.stream_open) fail("the error stream ended before reg_rst_n");
+    close_stream(stop_cycle);
+    drain();
+    settle();
+    drv.expect_read(ADDR_ERROR, 1 << STREAM_ERROR);
+    drv.reg_write_word(ADDR_ERROR, 1 << STREAM_ERROR);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
   endtask
 
   task automatic test_workload();
@@ -1978,7 +2230,10 @@
             drv.reg_read_word(ADDR_STATUS, data);
             if (data[STATUS_CORE_RESET]) drv.reg_write_word(ADDR_STATUS, data);
           end
-          2: drv.reg_read_word(ADDR_ERROR, data);
+          2: begin
+            drv.reg_read_word(ADDR_ERROR, data);
+            drv.reg_read_word(ADDR_ERROR_INFO, data);
+          end
           3: drv.reg_write_word(ADDR_ERROR, rng.below(32));
           4, 5: begin
             int e = entries[rng.below(entries.size())];
