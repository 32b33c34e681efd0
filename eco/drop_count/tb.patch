diff --git a/design.json b/design.json
index 7d73f1b..28b92ec 100644
--- a/design.json
+++ b/design.json
@@ -114,7 +114,8 @@
    "+test=skew",
    "+test=resets",
    "+test=ahb",
-   "+test=trigger"
+   "+test=trigger",
+   "+test=drops"
   ]
  },
  "spec": "doc/plan.rst",
diff --git a/tb/frlt_tb.sv b/tb/frlt_tb.sv
index d33f0e2..e281578 100644
--- a/tb/frlt_tb.sv
+++ b/tb/frlt_tb.sv
@@ -3,7 +3,7 @@
 // Self-checking top-level testbench of frlt_top; one run per +test=NAME
 module frlt_tb;
 
-  localparam int MAX_SUPERBLOCKS = 16;
+  localparam int MAX_SUPERBLOCKS = 20;
   localparam int MAX_WORDS = MAX_SUPERBLOCKS * 64;
   localparam int MAX_INFO = 512;
   localparam int MAX_FAILURES = 5;
@@ -200,14 +200,28 @@ module frlt_tb;
   int           case_words;
   bit           must_drop [MAX_SUPERBLOCKS];
   int           drops_per_pass;
+  int           counted_per_pass;
+
+  // The traffic sets are read beside the bench's own folder, so that a patched copy of the
+  // project, built and run from the project's root, reads its own sets.
+  function automatic string case_root();
+    string file;
+    string tail;
+    file = `__FILE__;
+    tail = "tb/frlt_tb.sv";
+    if (file.len() > tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail) begin
+      return {file.substr(0, file.len() - tail.len() - 1), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
 
   task automatic load_info(input string name);
-    $readmemh({"tests/cases/", name, "/info.hex"}, info_rows);
+    $readmemh({case_root(), name, "/info.hex"}, info_rows);
   endtask
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root(), name, "/"};
     case_words = 0;
     $readmemh({folder, "lane0.hex"}, lane0_words);
     $readmemh({folder, "lane1.hex"}, lane1_words);
@@ -222,14 +236,21 @@ module frlt_tb;
     end
     case_words = case_superblocks * 64;
     drops_per_pass = 0;
+    counted_per_pass = -1;
     for (int k = 0; k < MAX_SUPERBLOCKS; k++) begin
       must_drop[k] = 1'b0;
     end
     for (int i = 7; i < 7 + info_count(); i++) begin
       if (info_rows[i][143:136] == 8'h30) begin
-        must_drop[info_rows[i][3:0]] = 1'b1;
+        must_drop[info_rows[i][4:0]] = 1'b1;
         drops_per_pass++;
       end
+      if (info_rows[i][143:136] == 8'h32) begin
+        counted_per_pass = int'(info_rows[i][15:0]);
+      end
+    end
+    if (counted_per_pass < 0) begin
+      counted_per_pass = drops_per_pass;
     end
     $display("frlt_tb: traffic set %s, %0d super-blocks", name, case_superblocks);
   endtask
@@ -393,6 +414,7 @@ module frlt_tb;
   longint burst_block;
   int     idle_cycles;
   int     delivered_count;
+  real    delivered_ns;
   longint done_block;
   int     done_index;
   event   superblock_done;
@@ -488,6 +510,7 @@ module frlt_tb;
         delivered_count++;
         flagged_superblocks++;
         last_block = burst_block;
+        delivered_ns = $realtime;
         done_block = burst_block;
         ->superblock_done;
       end
@@ -511,6 +534,7 @@ module frlt_tb;
         end
       end
       last_block = burst_block;
+      delivered_ns = $realtime;
       done_block = burst_block;
       done_index = burst_row / 62;
       ->superblock_done;
@@ -1022,8 +1046,10 @@ module frlt_tb;
       fail($sformatf("%s: CNT_DELIVERED rose by %0d over %0d super-blocks", what, delivered[1] - delivered[0],
                      case_superblocks));
     end
-    if (dropped[1] - dropped[0] != 32'(drops_per_pass)) begin
-      fail($sformatf("%s: CNT_DROPPED rose by %0d", what, dropped[1] - dropped[0]));
+    // The model's count of distinct lost numbers. In the uncorrectable set this check, which
+    // expected 1 a pass in release 1.1, expects 2, since lanes 0 and 2 lose 0x88 and 0x08 together.
+    if (dropped[1] - dropped[0] != 32'(counted_per_pass)) begin
+      fail($sformatf("%s: CNT_DROPPED rose by %0d, expected %0d", what, dropped[1] - dropped[0], counted_per_pass));
     end
     if (corrected[1] - corrected[0] != info_rows[4][31:0]) begin
       fail($sformatf("%s: CNT_CORRECTED rose by %0d, expected %0d", what, corrected[1] - corrected[0],
@@ -2703,6 +2729,108 @@ module frlt_tb;
     $display("frlt_tb: %0d mask bits walked over %0d matchers", walks_checked, status[19:16]);
   endtask
 
+  // Run: drops
+  // Windows of the drops set, each read in the gap after its opening super-block and again in
+  // the gap after its closing one. The first loss comes where the dropped super-block's read
+  // would have started, and the next loss or read about a block (108 cycles) later, less the
+  // record latency and the skew. ERRORS is polled from the delivery before the first loss until
+  // the mismatch bit shows, and STATUS is read next, both before that next event.
+  // The drop bit may follow the mismatch bit by a cycle, so it is judged there only when it
+  // must stay clear. The lanes that lead a vote keep their blocks for one block more and may
+  // overwrite them before the next vote, which loses the same number as an overflow, so
+  // ERRORS[0] is not judged.
+  function automatic longint set_block(input longint from, input logic [7:0] index);
+    longint block;
+    block = from;
+    while (block % longint'(case_superblocks) != longint'(index)) begin
+      block++;
+    end
+    return block;
+  endfunction
+
+  task automatic run_drops();
+    logic [31:0] dropped;
+    logic [31:0] dropped_after;
+    logic [31:0] errors;
+    logic [31:0] status;
+    logic [143:0] line;
+    longint opened;
+    longint probe;
+    longint closed;
+    longint read_at;
+    string label;
+    int windows;
+    int total;
+
+    load_case("drops");
+    set_skew(0, 2, 7);
+    set_skew(1, 0, 22);
+    set_skew(2, 9, 3);
+    set_skew(3, 5, 30);
+    power_on();
+    bring_up(4'hF, 500.0, "drops lock");
+    steady(2, "drops");
+
+    read_at = -1;
+    closed = last_block + 1;
+    windows = 0;
+    total = 0;
+    for (int i = 7; i < 7 + info_count(); i++) begin
+      line = info_rows[i];
+      if (line[143:136] != 8'h31) begin
+        continue;
+      end
+      opened = set_block(closed, line[7:0]);
+      probe = set_block(opened, line[15:8]);
+      closed = set_block(probe, line[23:16]);
+      label = $sformatf("drops after super-block %0d", probe);
+
+      if (opened != read_at) begin
+        wait_delivered(opened, label);
+        if (last_block != opened) begin
+          fail($sformatf("%s: scenario timing, super-block %0d already delivered", label, last_block));
+        end
+        clear_errors();
+        reg_read(CNT_DROPPED, dropped);
+      end
+
+      wait_delivered(probe, label);
+      if (last_block != probe) begin
+        fail($sformatf("%s: scenario timing, super-block %0d already delivered", label, last_block));
+      end
+      do begin
+        reg_read(ERRORS, errors);
+      end while (!errors[1] && $realtime < delivered_ns + 400.0);
+      if (errors[3:1] != line[35:33] || (!line[36] && errors[4])) begin
+        fail($sformatf("%s: ERRORS %h at the first loss, expected %h in bits 4 to 1", label, errors[4:0],
+                       line[36:32]));
+      end
+      reg_expect(STATUS, {23'b0, line[40], 8'hFF}, 32'h1FF, {label, ": STATUS after the first loss"});
+
+      wait_delivered(closed, label);
+      reg_read(ERRORS, errors);
+      reg_read(CNT_DROPPED, dropped_after);
+      if (dropped_after - dropped != 32'(line[135:128])) begin
+        fail($sformatf("%s: CNT_DROPPED rose by %0d, expected %0d", label, dropped_after - dropped, line[135:128]));
+      end
+      if (errors[4:1] != line[28:25]) begin
+        fail($sformatf("%s: ERRORS %h, expected %h in bits 4 to 1", label, errors[4:0], line[28:24]));
+      end
+      $display("frlt_tb: %s: CNT_DROPPED +%0d, ERRORS %h", label, dropped_after - dropped, errors[4:0]);
+      clear_errors();
+      dropped = dropped_after;
+      read_at = closed;
+      windows++;
+      total += int'(line[135:128]);
+    end
+    if (windows == 0 || total != counted_per_pass) begin
+      fail($sformatf("drops set: %0d windows counting %0d, the pass counts %0d", windows, total, counted_per_pass));
+    end
+
+    check_pass_counters("drops");
+    steady(2 * case_superblocks, "drops tail");
+  endtask
+
   // Main
   initial begin
     string test;
@@ -2755,6 +2883,7 @@ module frlt_tb;
     burst_block = 0;
     idle_cycles = 0;
     delivered_count = 0;
+    delivered_ns = 0.0;
     done_block = -1;
     done_index = 0;
     for (int i = 0; i < 4; i++) begin
@@ -2807,6 +2936,7 @@ module frlt_tb;
       "resets": run_resets();
       "ahb": run_ahb();
       "trigger": run_trigger();
+      "drops": run_drops();
       default: fail({"unknown test ", test});
     endcase
     if (free_before != NEVER && oldest_block() - 4 > last_block) begin
