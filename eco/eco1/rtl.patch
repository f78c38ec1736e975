--- a/rtl/cpf_reg_block.sv
+++ b/rtl/cpf_reg_block.sv
@@ -78,11 +78,17 @@
     end
 
     // STATISTICS
-    // Each counter takes a clock only in reset and when it counts.
+    // Each counter takes a clock only in reset, when it counts and when a write clears it. A clear that
+    // meets an increment keeps the increment, so the counts of consecutive runs add up.
+    logic [3:0] count_clear;
     logic [3:0] count_enable;
     logic [3:0] count_clk;
 
-    assign count_enable = {4{!rst_n}} | {vertex_dropped, track_dropped, candidate_written, trailer_written};
+    for (genvar k = 0; k < 4; k++) begin : g_count_clear
+        assign count_clear[k] = write_access && request_address == 16'(5 + k);
+    end
+
+    assign count_enable = {4{!rst_n}} | count_clear | {vertex_dropped, track_dropped, candidate_written, trailer_written};
 
     for (genvar k = 0; k < 4; k++) begin : g_count_gate
         cpf_clock_gate u_gate (
@@ -93,11 +99,14 @@
         );
     end
 
+    // The trailer's event number counts from the core reset alone, so a clear of EVENTS leaves it.
     always_ff @(posedge count_clk[0]) begin
         if (!rst_n) begin
-            events <= '0;
+            events       <= '0;
+            event_number <= '0;
         end else begin
-            events <= events + 32'(trailer_written);
+            events       <= count_clear[0] ? 32'(trailer_written) : events + 32'(trailer_written);
+            event_number <= event_number + 16'(trailer_written);
         end
     end
 
@@ -105,7 +114,7 @@
         if (!rst_n) begin
             candidates <= '0;
         end else begin
-            candidates <= candidates + 32'(candidate_written);
+            candidates <= count_clear[1] ? 32'(candidate_written) : candidates + 32'(candidate_written);
         end
     end
 
@@ -113,7 +122,7 @@
         if (!rst_n) begin
             track_drops <= '0;
         end else begin
-            track_drops <= track_drops + 32'(track_dropped);
+            track_drops <= count_clear[2] ? 32'(track_dropped) : track_drops + 32'(track_dropped);
         end
     end
 
@@ -121,12 +130,10 @@
         if (!rst_n) begin
             vertex_drops <= '0;
         end else begin
-            vertex_drops <= vertex_drops + 32'(vertex_dropped);
+            vertex_drops <= count_clear[3] ? 32'(vertex_dropped) : vertex_drops + 32'(vertex_dropped);
         end
     end
 
-    assign event_number = events[15:0];
-
     // READ
     logic [31:0] read_value;
 
