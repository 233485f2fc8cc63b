diff -ru a/rtl/fbc_axi_wr.sv b/rtl/fbc_axi_wr.sv
--- a/rtl/fbc_axi_wr.sv
+++ b/rtl/fbc_axi_wr.sv
@@ -363,10 +363,12 @@
   logic [6:0]                  track_head;
   logic [5:0]                  track_count_next;
   logic                        bready_q;
+  logic [5:0]                  header_index;
 
   assign track_pop        = b_take & (track_count != 6'd0);
   assign track_head       = track_queue[track_rd];
   assign track_count_next = track_count + 6'(issue) - 6'(track_pop);
+  assign header_index     = fbc_pkg::busy_index(h2_header[31:14]);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -386,7 +388,7 @@
 
   always_ff @(posedge clk) begin
     if (issue) begin
-      track_queue[track_wr] <= header_issue ? {1'b1, h2_header[19:14]} : {1'b0, p2_index};
+      track_queue[track_wr] <= header_issue ? {1'b1, header_index} : {1'b0, p2_index};
     end
   end
 
diff -ru a/rtl/fbc_pkg.sv b/rtl/fbc_pkg.sv
--- a/rtl/fbc_pkg.sv
+++ b/rtl/fbc_pkg.sv
@@ -23,4 +23,11 @@
   localparam logic [1:0] COUNT_RAW   = 2'd1;
   localparam logic [1:0] COUNT_ERROR = 2'd2;
 
+  // Busy table index. Three times the sum of the upper fields is added to
+  // the low field, so that no power-of-two stride between tiles maps a
+  // slice's tiles onto a few entries.
+  function automatic logic [5:0] busy_index(logic [17:0] tile);
+    return tile[5:0] + 6'd3 * (tile[11:6] + tile[17:12]);
+  endfunction
+
 endpackage
diff -ru a/rtl/fbc_tile_writer.sv b/rtl/fbc_tile_writer.sv
--- a/rtl/fbc_tile_writer.sv
+++ b/rtl/fbc_tile_writer.sv
@@ -245,10 +245,15 @@
   // --------------------------------------------------------------------------
 
   logic [63:0] busy;
+  logic [5:0]  main_index;
+  logic [5:0]  in_index;
   logic        main_hit;
   logic        in_hit;
   logic        busy_hit;
 
+  assign main_index = fbc_pkg::busy_index(main_tile);
+  assign in_index   = fbc_pkg::busy_index(in_tile);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       busy <= '0;
@@ -257,7 +262,7 @@
         busy[clear_index] <= 1'b0;
       end
       if (first_consume) begin
-        busy[main_tile[5:0]] <= 1'b1;
+        busy[main_index] <= 1'b1;
       end
     end
   end
@@ -279,8 +284,8 @@
   // Both registers are looked up in parallel from flops and the late
   // main_keep only selects between the two hits, to keep the 64-entry table
   // off the consume path.
-  assign main_hit         = busy[main_tile[5:0]];
-  assign in_hit           = busy[in_tile[5:0]];
+  assign main_hit         = busy[main_index];
+  assign in_hit           = busy[in_index];
   assign busy_hit         = main_keep ? main_hit : in_hit;
   assign tile_engine_next = first_consume ? write_q : tile_engine;
   assign go               = accept_enable & choice_valid & ~busy_hit;
@@ -414,7 +419,7 @@
     consume |-> main_valid);
 
   accept_only_when_free: assert property (@(posedge clk) disable iff (rst)
-    first_consume |-> !busy[main_tile[5:0]]);
+    first_consume |-> !busy[main_index]);
 
   accept_only_when_enabled: assert property (@(posedge clk) disable iff (rst)
     first_consume |-> $past(accept_enable));
