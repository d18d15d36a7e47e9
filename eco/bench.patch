--- a/tests/bench/dce_tb.sv
+++ b/tests/bench/dce_tb.sv
@@ -192,6 +192,10 @@
   int slot_zero;
   int reset_edge;
   int first_reset_edge;
+  bit taken_at_reset;
+  int queued_at_reset;
+  bit offered_after_reset;
+  int first_update_edge;
   int release_edge;
   int clear_cycles;
   int watchdog_cycles;
@@ -448,6 +452,7 @@
     if (state == STATE_START) first_reset_edge = cyc;
     reset_edge = cyc;
     state = STATE_RESET;
+    queued_at_reset = pending.size();
     pending.delete();
     for (int i = flows.size() - 1; i >= 0; i--) begin
       if (flows[i].edge_due > cyc + 2) flows.delete(i);
@@ -461,12 +466,16 @@
       end
     end
     model.reset();
+    taken_at_reset = ing_valid === 1'b1 && ing_ready === 1'b1;
+    offered_after_reset = 0;
+    first_update_edge = -1;
     egress_count_from = cyc + 2;
     measure_throughput = 0;
   endfunction
 
   function void sample_resets();
     if (rst_core_n === 1'b0) begin
+      if (state == STATE_RUN) check_run_ready();
       if (state != STATE_RESET) engine_reset();
     end else if (rst_core_n === 1'b1 && state == STATE_RESET) begin
       state = STATE_CLEAR;
@@ -474,28 +483,42 @@
     end
   endfunction
 
-  function void check_ready();
+  function void check_run_ready();
     bit expected;
-    if (state == STATE_RESET && cyc >= reset_edge + 2) begin
-      if (ing_ready !== 1'b0) fail($sformatf("ing_ready %b during engine reset", ing_ready));
+    expected = register_value[0][0] && pending.size() < DEPTH;
+    if (cyc - enable_edge >= 8 && ing_ready !== expected)
+      fail($sformatf("ing_ready %b, expected %b with %0d commands queued", ing_ready, expected, pending.size()));
+  endfunction
+
+  // cycles are counted from E, the first clk_cfg edge that sampled rst_core_n low
+  function void check_closed(string phase);
+    if (ing_valid === 1'b1 && ing_ready === 1'b1)
+      fail($sformatf("%s: command accepted at E+%0d, %s", test_name, cyc - reset_edge, phase));
+    else if (ing_ready !== 1'b0)
+      fail($sformatf("ing_ready %b at E+%0d, %s", ing_ready, cyc - reset_edge, phase));
+  endfunction
+
+  function void check_ready();
+    if (state == STATE_RESET && cyc > reset_edge) begin
+      if (cyc == reset_edge + 1) offered_after_reset = ing_valid === 1'b1;
+      check_closed("during engine reset");
     end else if (state == STATE_CLEAR) begin
       if (ing_ready === 1'b1) begin
         clear_cycles = cyc - release_edge;
         $display("NOTE ing_ready rose %0d cycles after rst_core_n was sampled high", clear_cycles);
+        if (clear_cycles < 256) check_closed($sformatf("%0d cycles into the SRAM clear", clear_cycles));
         if (clear_cycles < 256 || clear_cycles > 256 + 24)
           fail($sformatf("ing_ready rose %0d cycles after reset release, expected 256 to 280", clear_cycles));
         state = STATE_RUN;
         slot_zero = cyc;
       end else if (ing_ready !== 1'b0) begin
-        fail($sformatf("ing_ready %b during SRAM clear", ing_ready));
+        check_closed("during SRAM clear");
       end else if (cyc - release_edge > 256 + 24 && register_value[0][0] && cyc - enable_edge > 8) begin
         fail("ing_ready did not rise after the SRAM clear");
         release_edge = cyc;
       end
     end else if (state == STATE_RUN) begin
-      expected = register_value[0][0] && pending.size() < DEPTH;
-      if (cyc - enable_edge >= 8 && ing_ready !== expected)
-        fail($sformatf("ing_ready %b, expected %b with %0d commands queued", ing_ready, expected, pending.size()));
+      check_run_ready();
     end
   endfunction
 
@@ -603,7 +626,9 @@
     // outputs are judged once the first reset has acted
     if (cyc <= first_reset_edge + 2) return;
     if (egr_valid !== 1'b0 && egr_valid !== 1'b1) fail($sformatf("egr_valid is %b", egr_valid));
-    if (egr_valid === 1'b1 && egr_flow !== 1'b0) begin
+    if (egr_valid === 1'b1 && state != STATE_RUN && cyc > reset_edge + 2) begin
+      fail($sformatf("%s: update %s at E+%0d, after the engine reset", test_name, seen_text(), cyc - reset_edge));
+    end else if (egr_valid === 1'b1 && egr_flow !== 1'b0) begin
       flow_updates_seen++;
       found = -1;
       for (int i = 0; i < flows.size() && found < 0; i++)
@@ -611,6 +636,8 @@
       if (found >= 0) begin
         if (!same_update(flows[found].u))
           fail($sformatf("flow update: expected %s, seen %s", update_text(flows[found].u), seen_text()));
+        else if (flows[found].edge_accepted == slot_zero)
+          first_update_edge = cyc;
         note_latency(flows[found]);
         flows.delete(found);
       end else begin
@@ -1221,6 +1248,10 @@
     finish_run();
   endtask
 
+  localparam int FALL_AT_CFG_EDGE = 0;
+  localparam int FALL_IN_CORE_CYCLE = 1;
+  localparam int FALL_BEFORE_EDGE = 2;
+
   task automatic test_core_reset();
     int previous;
     watchdog_cycles = 30000;
@@ -1265,9 +1296,72 @@
     random_traffic(300, 1);
     drain();
     mid_period_reset();
+
+    // a command offered in every cycle around E, with rst_core_n falling at several points before E
+    reset_under_stream(FALL_AT_CFG_EDGE, 8, 0, 3);
+    reset_under_stream(FALL_IN_CORE_CYCLE, 9, 0, 3);
+    reset_under_stream(FALL_BEFORE_EDGE, 6, 0, 3);
+    reset_under_stream(FALL_AT_CFG_EDGE, 60, 1, 3);
+    reset_under_stream(FALL_AT_CFG_EDGE, 8, 0, 0);
     finish_run();
   endtask
 
+  // The stream starts lead cycles before E, so that the queue still has room at E unless it was
+  // offered long enough to fill. rst_core_n falls at the clk_cfg edge before E, in the middle of the
+  // clk_core cycle that ends at E, or 2 ps before E. It stays low for low_edges more clk_cfg edges;
+  // with none it rises after E + 1, so that E + 2 samples it high.
+  task automatic reset_under_stream(int fall, int lead, bit queue_full, int low_edges);
+    logic [63:0] keys[4];
+    int edge_low;
+    int qp;
+    int previous;
+    drain();
+    for (int i = 0; i < 4; i++) keys[i] = fresh_key(60 + i % 2);
+    cfg_edge();
+    edge_low = cyc + 2 * ((lead + 5) / 2);
+    while (cyc < edge_low - lead - 2) @(negedge clk_core);
+    for (int i = 0; i < lead / 2 + 40; i++) begin
+      qp = 3300 + i / 2;
+      if (i % 2 == 0) send_setup(qp, keys[pick(4)]);
+      else send(make_event(qp - pick(2), pick(4) == 0, pick(4) == 0, pick(2), pick(30000)));
+    end
+
+    case (fall)
+      FALL_AT_CFG_EDGE: begin
+        while (cyc < edge_low - 2) cfg_edge();
+        rst_core_n <= 0;
+      end
+      FALL_IN_CORE_CYCLE: begin
+        while (cyc < edge_low - 1) @(negedge clk_core);
+        rst_core_n <= 0;
+      end
+      default: begin
+        while (cyc < edge_low - 1) @(negedge clk_core);
+        #(low_ns - 0.002);
+        rst_core_n <= 0;
+      end
+    endcase
+    while (cyc < edge_low) @(negedge clk_core);
+    expect_true(state == STATE_RESET && reset_edge == edge_low, "bench: engine reset not sampled at the planned edge");
+    if (queue_full) expect_true(queued_at_reset >= DEPTH - 1, "bench: queue not full at E");
+    else expect_true(taken_at_reset, "bench: no command taken at E");
+    if (low_edges == 0) begin
+      @(negedge clk_core);
+      rst_core_n <= 1;
+    end
+    repeat (low_edges) cfg_edge();
+    expect_true(offered_after_reset, "bench: no command offered at E+1");
+    previous = accepts_at_slot_zero;
+    rst_core_n <= 1;
+    wait_running();
+    if (low_edges == 0) expect_true(release_edge == edge_low + 2, "bench: a one-sample engine reset did not end at E+2");
+    expect_slot_zero_accept(previous);
+    drain();
+    expect_true(first_update_edge == slot_zero + 13,
+                $sformatf("%s: first command after the reset sent its update at %0d, accepted at %0d, expected 13 cycles later",
+                          test_name, first_update_edge, slot_zero));
+  endtask
+
   // An engine reset lands two ticks into a five-tick period while events raise their records at
   // each period tick. The period ticks after the reset must count from the reset's slot 0.
   task automatic mid_period_reset();
@@ -1936,6 +2030,10 @@
     slot_zero = 0;
     reset_edge = 0;
     first_reset_edge = 0;
+    taken_at_reset = 0;
+    queued_at_reset = 0;
+    offered_after_reset = 0;
+    first_update_edge = -1;
     release_edge = 0;
     offering = 0;
     idle_left = -1;
--- a/tests/bench/notes.rst
+++ b/tests/bench/notes.rst
@@ -36,6 +36,15 @@
      - Engine reset in mid-traffic with AXI accesses during it, a second
        reset inside the SRAM clear, a command accepted at the first edge with
        ``ing_ready`` high, and a reset two ticks into an increase period.
+       Then four resets with a command offered in every cycle from before the
+       first edge E that samples ``rst_core_n`` low until after the clear,
+       with ``rst_core_n`` falling at the ``clk_cfg`` edge before E, in the
+       middle of the ``clk_core`` cycle that ends at E, and 2 ps before E,
+       once with the queue filling at E, and once with ``rst_core_n`` low
+       for one ``clk_cfg`` sample. A handshake from E + 1 until
+       the clear ends, or an update after E + 2 while the engine is in reset
+       or clearing, fails with its cycle counted from E. The first command
+       after the clear must send its update 13 cycles after it is accepted.
    * - ``cfg_reset``
      - Register reset while events are in flight and a write response
        waits, accesses in the first cycle after it, a write and then a
