--- a/rtl/frlt_deskew.sv
+++ b/rtl/frlt_deskew.sv
@@ -30,6 +30,7 @@
 
   output logic            delivered,
   output logic            dropped,
+  output logic [2:0]      drop_count,
   output logic            mismatch
 );
 
@@ -166,7 +167,8 @@
   end
 
   // Drop count, one cycle behind the events: a super-block is counted once
-  // however many lanes lose it, by remembering the last sequence number seen
+  // however many lanes lose it, by remembering the last sequence number seen.
+  // dropped sets the error bit, and drop_count gives the counter's step.
   logic [3:0]      drop_event;
   logic [3:0][7:0] drop_seq;
   logic            start_q;
@@ -205,17 +207,35 @@
 
   assign drop_new = (|drop_event) & (~last_seq_valid | (drop_first_seq != last_seq));
 
+  // Distinct lost sequence numbers of one cycle. A lane's number counts
+  // unless a lower-numbered lane lost the same number in this cycle, or it
+  // equals the last number counted or delivered.
+  logic [3:0] drop_distinct;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      drop_distinct[k] = drop_event[k] & (~last_seq_valid | (drop_seq[k] != last_seq));
+      for (int j = 0; j < k; j++) begin
+        if (drop_event[j] && drop_seq[j] == drop_seq[k]) begin
+          drop_distinct[k] = 1'b0;
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_seq_valid <= 1'b0;
       last_seq       <= '0;
       delivered      <= 1'b0;
       dropped        <= 1'b0;
+      drop_count     <= '0;
       mismatch       <= 1'b0;
     end else begin
-      delivered <= start_q;
-      dropped   <= drop_new;
-      mismatch  <= decide & ~agree_v;
+      delivered  <= start_q;
+      dropped    <= drop_new;
+      drop_count <= 3'($countones(drop_distinct));
+      mismatch   <= decide & ~agree_v;
       if (start_q) begin
         last_seq_valid <= 1'b1;
         last_seq       <= start_seq_q;
--- a/rtl/frlt_regs.sv
+++ b/rtl/frlt_regs.sv
@@ -47,7 +47,8 @@
   input  logic [3:0]                     record_corrected,
   input  logic [3:0]                     record_failed,
   input  logic                           delivered,
-  input  logic                           dropped
+  input  logic                           dropped,
+  input  logic [2:0]                     drop_count
 );
 
   // Register words, one-hot decoded
@@ -275,7 +276,7 @@
   endfunction
 
   logic        delivered_q;
-  logic        dropped_q;
+  logic [2:0]  drop_count_q;
   logic [2:0]  corrected_q;
   logic [2:0]  failed_q;
   logic [31:0] count_delivered;
@@ -285,15 +286,15 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      delivered_q <= 1'b0;
-      dropped_q   <= 1'b0;
-      corrected_q <= '0;
-      failed_q    <= '0;
+      delivered_q  <= 1'b0;
+      drop_count_q <= '0;
+      corrected_q  <= '0;
+      failed_q     <= '0;
     end else begin
-      delivered_q <= delivered;
-      dropped_q   <= dropped;
-      corrected_q <= 3'($countones(record_corrected));
-      failed_q    <= 3'($countones(record_failed));
+      delivered_q  <= delivered;
+      drop_count_q <= drop_count;
+      corrected_q  <= 3'($countones(record_corrected));
+      failed_q     <= 3'($countones(record_failed));
     end
   end
 
@@ -305,7 +306,7 @@
       count_failed    <= '0;
     end else begin
       count_delivered <= add_small(count_delivered, {2'd0, delivered_q});
-      count_dropped   <= add_small(count_dropped, {2'd0, dropped_q});
+      count_dropped   <= add_small(count_dropped, drop_count_q);
       count_corrected <= add_small(count_corrected, corrected_q);
       count_failed    <= add_small(count_failed, failed_q);
     end
--- a/rtl/frlt_top.sv
+++ b/rtl/frlt_top.sv
@@ -153,6 +153,7 @@
   logic [3:0]           lane_fail_e2;
   logic                 delivered;
   logic                 dropped;
+  logic [2:0]           drop_count;
   logic                 mismatch;
 
   // Merge, parse, match
@@ -664,6 +665,7 @@
     .read_half_s       (read_half_s),
     .delivered         (delivered),
     .dropped           (dropped),
+    .drop_count        (drop_count),
     .mismatch          (mismatch)
   );
 
@@ -762,7 +764,8 @@
     .record_corrected (record_corrected),
     .record_failed    (record_failed),
     .delivered        (delivered),
-    .dropped          (dropped)
+    .dropped          (dropped),
+    .drop_count       (drop_count)
   );
 
   frlt_ahb u_ahb (
