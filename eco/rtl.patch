--- a/rtl/dce.v
+++ b/rtl/dce.v
@@ -146,6 +146,7 @@
         .test_enable(scan_en),
         // the pin capture of the engine reset closes ready one cycle before the engine itself is reset
         .accept_enable(clear_done & enable & ~core_reset_early & ~core_reset),
+        .reset_capture(core_reset_early),
         .in_valid(ing_valid),
         .in_ready(ing_ready),
         .in_op(ing_op),
--- a/rtl/dce_ingress_queue.v
+++ b/rtl/dce_ingress_queue.v
@@ -5,6 +5,7 @@
     input reset,
     input test_enable,
     input accept_enable,
+    input reset_capture,
     input in_valid,
     output in_ready,
     input [1:0] in_op,
@@ -43,7 +44,10 @@
     reg [POINTER_WIDTH-1:0] follow_pointer;
     reg [COUNT_WIDTH-1:0] count_next;
 
-    wire push = in_valid & ready;
+    // The reset's pin capture closes the port at once, because ready itself falls only at the
+    // edge after the capture and would take a command that the reset then flushes.
+    wire port_open = ready & ~reset_capture;
+    wire push = in_valid & port_open;
     wire head_from_input = push & (count_next == COUNT_STEP);
 
     // occupancy after this edge
@@ -133,7 +137,7 @@
         head <= head_from_input ? in_entry : entry_word[follow_pointer];
     end
 
-    assign in_ready = ready;
+    assign in_ready = port_open;
     assign head_valid = occupied;
     assign head_new = fresh;
     assign {head_op, head_qp, head_key, head_ecn, head_cnp, head_rtt_valid, head_rtt_sample} = head;
