diff --git a/rtl/sxm_register_file.sv b/rtl/sxm_register_file.sv
index 739aef0..ce547bc 100644
--- a/rtl/sxm_register_file.sv
+++ b/rtl/sxm_register_file.sv
@@ -50,6 +50,7 @@ module sxm_register_file #(
   logic        select_legal;
   logic        bad_select;
   logic        collision_q;
+  logic        group_rst_q;
   logic        reset_seen;
   logic [4:0]  error;
   logic [4:0]  error_set;
@@ -62,9 +63,13 @@ module sxm_register_file #(
   logic [31:0] read_word;
 
   // Synchronize the forwarded request
+  // rst_n leaves the handshake alone, so that the core performs each forwarded
+  // access once and holds core_rdata until the request falls. The synchronizer
+  // and core_ack clear once the request falls; at power-up reg_rst_n clears the
+  // request while rst_n is still low (Specification, section Resets).
   sxm_sync u_request_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (forward),
     .q     (request_synced)
   );
@@ -82,9 +87,7 @@ module sxm_register_file #(
 
   // Raise the acknowledge until the request falls
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      core_ack <= 1'b0;
-    end else if (!request_synced) begin
+    if (!request_synced) begin
       core_ack <= 1'b0;
     end else if (access) begin
       core_ack <= 1'b1;
@@ -146,6 +149,13 @@ module sxm_register_file #(
     end
   end
 
+  // Register the reset once more, as each partition does
+  // The partitions reset one cycle after this file, so a collision that a
+  // partition registers in the cycle before its reset acts is not taken.
+  always_ff @(posedge clk) begin
+    group_rst_q <= rst_n;
+  end
+
   // Keep the sticky errors; a set wins over a clear in the same cycle
   assign error_set = {bad_select, entry_busy, bad_index, bad_op, collision_q};
   assign error_clear = error_write ? hold_wdata[4:0] : 5'd0;
@@ -155,7 +165,7 @@ module sxm_register_file #(
       collision_q <= 1'b0;
       error <= 5'd0;
     end else begin
-      collision_q <= collision;
+      collision_q <= collision && group_rst_q;
       error <= (error & ~error_clear) | error_set;
     end
   end
diff --git a/tb/sxm_model.sv b/tb/sxm_model.sv
index 3c063c5..3ba8a4d 100644
--- a/tb/sxm_model.sv
+++ b/tb/sxm_model.sv
@@ -1004,7 +1004,9 @@ package sxm_model_pkg;
 
       // A register write acts once in its access. Where reg_rst_n falls inside the access, it
       // may also act before the reset, and it acts once after the reset ends, because the
-      // request is still held then. Where rst_n falls inside, it may act after the reset or not.
+      // request is still held then. rst_n leaves the handshake alone, so a write across it acts
+      // exactly once, before the reset or after it. The part before is cleared by the reset,
+      // and the part after is kept as optional below.
       foreach (found[i]) begin
         sxm_info_item item = found[i];
         int released = -1;
@@ -1056,12 +1058,13 @@ package sxm_model_pkg;
 
     // Keep the part of an item after the edge base, where it may or may not have acted, and up
     // to the edge stop, after which it may still act
+    // The edge base ends an rst_n. An access that crosses it acts after it at most once, and
+    // not at all if it acted before it, so only a reg_rst_n makes the part repeatable.
     function void clip_item(sxm_info_item item, int base, int stop, ref sxm_info_item items[$]);
       if (item.last_edge <= base || item.first_edge > stop) return;
       if (item.first_edge <= base) begin
         item.first_edge = base + 1;
         item.optional = 1;
-        item.repeatable = 1;
       end
       if (item.last_edge > stop) begin
         item.last_edge = stop;
@@ -1215,11 +1218,14 @@ package sxm_model_pkg;
         foreach (seen[v]) care &= ~(v ^ value);
     endfunction
 
-    // A request raised while rst_n was low is performed three or more cycles after the reset ends
+    // A request raised while rst_n was low is performed in the cycle after the first edge that
+    // samples rst_n high, or later where it is forwarded late
+    // rst_n leaves the request synchronizer alone, so a request already synchronized waits only
+    // for the registered reset.
     function int first_access(int first, int last);
       foreach (reset_first[i])
         if (reset_first[i] < first && reset_last[i] != NEVER && reset_last[i] >= first && reset_last[i] < last)
-          return reset_last[i] + 3;
+          return reset_last[i] + 1;
       return first;
     endfunction
 
@@ -1445,10 +1451,14 @@ package sxm_model_pkg;
       end
     endfunction
 
-    // A command in flight over rst_n may have acted before the reset, again after it, both, or
-    // not at all (queued, discarded, and seen as done). SELECT keeps its value, so every copy
-    // acts on the same entry and macro.
+    // A command in flight over rst_n is performed exactly once: before the reset, where it may
+    // have reached its macro or been discarded while queued, or after it. SELECT keeps its value,
+    // so either way it acts on the same entry and macro.
+    // A COMMIT that the reset left as possibly written stands for both cases, and one written
+    // for certain was performed before. One that could not have been written by the reset is
+    // issued again as the performance after it.
     function void command_across_reset(int command, sxm_commit earlier, int first, int last);
+      bit kept = 0;
       if (command == CMD_LOAD) begin
         word_t words[$];
         bit known;
@@ -1459,7 +1469,12 @@ package sxm_model_pkg;
         buffer_entry = -1;
         return;
       end
-      earlier.uncertain = 1;
+      foreach (commits[i])
+        if (commits[i] == earlier) kept = 1;
+      if (kept) begin
+        if (earlier.uncertain) last_command = earlier;
+        return;
+      end
       issue_command(command, earlier.entry, earlier.macro, first, last, 1);
     endfunction
   endclass
diff --git a/tb/sxm_slice_tb.sv b/tb/sxm_slice_tb.sv
index 22f41d0..1e619cc 100644
--- a/tb/sxm_slice_tb.sv
+++ b/tb/sxm_slice_tb.sv
@@ -373,9 +373,18 @@ module sxm_slice_tb;
     forever #(clk_period_ns / 2.0) clk = ~clk;
   end
 
+  // A test can lengthen one low phase of regclk to set the phase of the next rising edge
+  real regclk_stretch_ns = 0.0;
+
   initial begin
     #(REGCLK_PHASE_NS);
-    forever #(REGCLK_HALF_NS) regclk = ~regclk;
+    forever begin
+      #(REGCLK_HALF_NS) regclk = ~regclk;
+      if (!regclk && regclk_stretch_ns > 0.0) begin
+        #(regclk_stretch_ns);
+        regclk_stretch_ns = 0.0;
+      end
+    end
   end
 
   // Run state
@@ -1407,6 +1416,21 @@ module sxm_slice_tb;
     drv.expect_read(ADDR_ERROR, 0);
     drv.expect_read(ADDR_ERROR_INFO, 0);
 
+    // The hold registers keep the write's address and data until the next request, and
+    // they must not act on ERROR again without an access
+    step("undefined op after a write of 1s to ERROR, with no register access between: BAD_OP stays set");
+    drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
+    drv.issue(OP_UNDEFINED, 5);
+    drv.vectors(10);
+    drv.issue(OP_PERMUTE, quiet);
+    drv.vectors(6);
+    settle();
+    repeat (4) @(posedge regclk);
+    drv.expect_read(ADDR_ERROR, 1 << ERR_BAD_OP);
+    drv.expect_read(ADDR_ERROR_INFO, info_word(ERR_BAD_OP, 0));
+    drv.reg_write_word(ADDR_ERROR, 1 << ERR_BAD_OP);
+    drv.expect_read(ADDR_ERROR, 0);
+
     // The core performs a read three or four clk edges after the regclk edge that samples
     // reg_req, so an undefined op that sets BAD_OP seven edges later must not show in it
     step("ERROR read that ends after an undefined op: the read holds the value of its access");
@@ -1705,8 +1729,8 @@ module sxm_slice_tb;
   endtask
 
   // Read ERROR_INFO with a request raised while rst_n is low and an error set in a given cycle
-  // after the reset. The request is forwarded before the reset ends, so the core performs the
-  // read three cycles after the first edge that samples rst_n high.
+  // after the reset. The request is forwarded and synchronized before the reset ends, so the
+  // core performs the read at the edge after the first one that samples rst_n high.
   task automatic info_read_after_core_reset(int error_cycle, output logic [31:0] data);
     int length = drv.clk_cycles(2.0 * drv.regclk_period_ns) + 8;
     drv.push_reset(length > 30 ? length : 30);
@@ -1747,19 +1771,154 @@ module sxm_slice_tb;
     drv.expect_read(ADDR_ERROR, 0);
     drv.expect_read(ADDR_ERROR_INFO, 0);
 
-    step("ERROR_INFO read held through rst_n shows an error from the first accepted cycle");
+    // The error of an instruction in the first accepted cycle sets one edge after the read
+    step("ERROR_INFO read held through rst_n is performed in the first accepted cycle and reads 0");
     info_read_after_core_reset(1, data);
-    if (data !== info_word(STREAM_ERROR, STREAM_INDEX))
-      fail($sformatf("ERROR_INFO read %08h after rst_n, expected %08h", data, info_word(STREAM_ERROR, STREAM_INDEX)));
-
-    step("ERROR_INFO read held through rst_n in the cycle that an error sets reads the value before it");
-    info_read_after_core_reset(2, data);
-    if (data !== 0) fail($sformatf("ERROR_INFO read %08h in the capture cycle, expected 0", data));
+    if (data !== 0) fail($sformatf("ERROR_INFO read %08h right after rst_n, expected 0", data));
     drv.expect_read(ADDR_ERROR_INFO, info_word(STREAM_ERROR, STREAM_INDEX));
     drv.reg_write_word(ADDR_ERROR, 1 << STREAM_ERROR);
     drv.expect_read(ADDR_ERROR_INFO, 0);
   endtask
 
+  // Collision input of Collision Timing with rst_n low from a given cycle, counted from the
+  // first tile row. P16 to P28 are due with rows of tile 0 from cycle 23 on, and nothing is
+  // issued after the reset.
+  task automatic collision_across_core_reset(int reset_cycle, int length);
+    int last = (reset_cycle + length > 30) ? reset_cycle + length : 30;
+    drain();
+    for (int c = -3; c <= last; c++) begin
+      if (c >= reset_cycle && c < reset_cycle + length) begin
+        drv.push_reset(1);
+        continue;
+      end
+      if (c == -3) drv.issue(OP_TRANSPOSE, 0);
+      if (c == 13 && c < reset_cycle) drv.issue(OP_PERMUTE, 30);
+      if (c == 28 && c < reset_cycle) drv.issue(OP_IDLE, 0);
+      if (c >= 0 && c <= 30) drv.vectors(1);
+      else drv.gap(1);
+    end
+    settle();
+    drv.expect_read(ADDR_ERROR, 0);
+    drv.expect_read(ADDR_ERROR_INFO, 0);
+  endtask
+
+  // Record the last rising edges of clk and reg_ack
+  real clk_rise_ns = 0.0;
+  real ack_rise_ns = 0.0;
+
+  always @(posedge clk) clk_rise_ns = $realtime;
+  always @(posedge reg_ack) ack_rise_ns = $realtime;
+
+  // Stretch regclk so that the edge that samples the next request comes a given time after a
+  // rising clk edge
+  // Call it at a rising regclk edge and raise the request at once. The requester drives
+  // reg_req at the falling edge and the rising edge after it samples the request.
+  task automatic place_request_edge(real offset_ns);
+    real since = $realtime + 2.0 * REGCLK_HALF_NS - clk_rise_ns;
+    real phase = since - clk_period_ns * $floor(since / clk_period_ns);
+    real stretch = offset_ns - phase;
+    regclk_stretch_ns = (stretch < 0.0) ? stretch + clk_period_ns : stretch;
+  endtask
+
+  // Read STATUS with rst_n low at one clk edge, a given number of edges after the core's
+  // performance of the read
+  // The core performs the read at the third rising clk edge after the edge that samples the
+  // request, or at the fourth where the forward arrives late in a netlist. The pulse goes into
+  // the stimulus queue in time for its cycle, and the stream goes on after it.
+  task automatic status_read_across_pulse(real offset_ns, int pulse_offset, output logic [31:0] data,
+                                          output bit after_ack);
+    int performed;
+    int pulse_cycle;
+    real pulse_ns;
+    int rises = ack_rises;
+    @(posedge regclk);
+    place_request_edge(offset_ns);
+    fork
+      drv.reg_read_word(ADDR_STATUS, data);
+      begin
+        @(posedge reg_req);
+        @(posedge regclk);
+        performed = cycle + (clk ? 3 : 2);
+        pulse_cycle = performed + pulse_offset;
+        while (pulse_cycle - cycle - 1 > 4) @(posedge clk);
+        if (pulse_cycle - cycle - 1 < 0) fail($sformatf("rst_n for cycle %0d placed too late", pulse_cycle));
+        drv.program_q.insert(pulse_cycle - cycle - 1, '0);
+        do @(posedge clk); while (cycle != pulse_cycle);
+        pulse_ns = $realtime;
+      end
+    join
+    after_ack = pulse_ns > ack_rise_ns;
+    if (ack_rises != rises + 1)
+      fail($sformatf("%0d acknowledges for one STATUS read across rst_n", ack_rises - rises));
+  endtask
+
+  // Sweep one-cycle rst_n pulses from the edge before the core's performance of a STATUS read
+  // to the first edge after the one that loads reg_rdata, at several phases of the request
+  // edge against clk. A COMMIT held off by the stream keeps PENDING 1 until the reset, which
+  // discards it and sets CORE_RESET, so the read returns 1 where the core performed it before
+  // its reset edge and 2 where it performed it after.
+  task automatic status_reads_across_core_reset();
+    real fractions[4] = '{0.125, 0.375, 0.625, 0.875};
+    int names[$] = '{30};
+    int reads = 0;
+    int wrong = 0;
+    string first_wrong = "";
+    logic [31:0] data;
+    int stop_cycle;
+
+    drv.select(0, 0);
+    drv.fill_buffer(rng.word());
+    drv.open_permute_stream(names, 300, 1);
+    repeat (20) @(negedge clk);
+    foreach (fractions[j]) begin
+      real offset_ns = fractions[j] * clk_period_ns;
+      bit after_ack = 0;
+      for (int pulse_offset = -1; !after_ack; pulse_offset++) begin
+        string expected;
+        bit right;
+        if (pulse_offset > 100) fail("no rst_n pulse came after the read's acknowledge");
+
+        // Queue a commit that the stream holds off
+        drv.reg_write_word(ADDR_COMMAND, CMD_COMMIT);
+
+        status_read_across_pulse(offset_ns, pulse_offset, data, after_ack);
+        reads++;
+        if (pulse_offset > 0) begin
+          right = (data === 32'h1);
+          expected = "00000001, the value of its performance before the reset";
+        end else if (pulse_offset == 0) begin
+          right = (data === 32'h1 || data === 32'h2);
+          expected = "00000001 or 00000002, a value that STATUS held";
+        end else begin
+          right = (data === 32'h2);
+          expected = "00000002, the value of its performance after the reset";
+        end
+        if (!right) begin
+          string message = $sformatf("STATUS read with its request edge %0.3f ns after a clk edge, rst_n low %0d clk edges after the core's performance: got %08h, expected %s",
+                                     offset_ns, pulse_offset, data, expected);
+          $display("test=%s %s", test_name, message);
+          if (wrong == 0) first_wrong = message;
+          wrong++;
+        end
+
+        // Check the value after the reset and clear CORE_RESET
+        drv.expect_read(ADDR_STATUS, 1 << STATUS_CORE_RESET);
+        drv.reg_write_word(ADDR_STATUS, 1 << STATUS_CORE_RESET);
+        if (after_ack)
+          $display("test=%s request edge %0.3f ns after a clk edge: rst_n pulses from -1 to %0d clk edges after the core's performance",
+                   test_name, offset_ns, pulse_offset);
+      end
+    end
+    close_stream(stop_cycle);
+    settle();
+    drv.expect_read(ADDR_STATUS, 0);
+    $display("test=%s %0d STATUS reads across one-cycle rst_n pulses at %0d phases, %0d returned a wrong value",
+             test_name, reads, $size(fractions), wrong);
+    if (wrong != 0)
+      fail($sformatf("%0d of %0d STATUS reads across a one-cycle rst_n returned a value other than that of their one performance, first: %s",
+                     wrong, reads, first_wrong));
+  endtask
+
   localparam int SWEEP_STEPS = 300;
 
   task automatic test_reset_core();
@@ -1781,11 +1940,26 @@ module sxm_slice_tb;
     drv.write_entry(30, rng.pattern());
     drv.write_entry(31, p31);
     drv.write_entry(upper_entry, rng.pattern());
+
+    step("one-cycle rst_n swept across a STATUS read at four phases: the read returns the value of its one performance");
+    status_reads_across_core_reset();
+
+    // A partition resets one edge after the register file, so its last collision must not
+    // reach ERROR after the register file has left reset
+    for (int length = 1; length <= 2; length++) begin
+      for (int reset_cycle = 21; reset_cycle <= 33; reset_cycle++) begin
+        step($sformatf("rst_n in cycle %0d for %0d cycles while tile 0 and permuted vectors collide: ERROR and ERROR_INFO read 0",
+                       reset_cycle, length));
+        collision_across_core_reset(reset_cycle, length);
+      end
+    end
+    drv.clear_core_reset();
+    drv.expect_read(ADDR_STATUS, 0);
+
+    step("rst_n alone in mid-traffic, instruction and vector in the first accepted cycles");
     drv.reg_write_word(ADDR_MODE, 32'h77);
     drv.reg_write_word(ADDR_BUFFER + 4, 32'hcafe_f00d);
     drv.reg_write_word(ADDR_SELECT, upper_entry | (3 << 8));
-
-    step("rst_n alone in mid-traffic, instruction and vector in the first accepted cycles");
     drv.issue(OP_PERMUTE, 30);
     drv.vectors(30);
     drv.issue(OP_TRANSPOSE, 0);
@@ -1942,8 +2116,8 @@ module sxm_slice_tb;
     drv.expect_read(ADDR_STATUS, 0);
     drv.expect_read(ADDR_ERROR, 0);
 
-    // A pulse that clears the core acknowledge after the first synchronizer flop has taken it
-    // must not leave a stale acknowledge for the next request
+    // Pulses over every point of the crossing must leave each read its own register and one
+    // acknowledge
     step("rst_n swept across the core acknowledge of a read: the next read returns its own register");
     drv.reg_write_word(ADDR_BUFFER + 5, 32'ha5a5_0005);
     drv.reg_write_word(ADDR_BUFFER + 6, 32'h5a5a_0006);
