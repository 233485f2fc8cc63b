--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -16,6 +16,7 @@
   localparam int  DIRECTED_TILES  = 16;
   localparam int  MAX_TILES       = 4096;
   localparam int  WINDOW_FIRST    = 64;
+  localparam int  STRIDE_WINDOW   = 512;
   localparam int  BURSTS          = 1024;
   localparam real REG_PERIOD      = 4.0;
   localparam int  CORE_RESET_MIN  = 4;
@@ -62,6 +63,9 @@
   real         core_period = 1.0;
   real         reg_phase   = 0.137;
   int          failures    = 0;
+  string       index_rule  = "";
+  bit          low_index   = 1'b0;
+  int          fault_tile  = -1;
 
   logic core_clk   = 1'b0;
   logic reg_clk    = 1'b0;
@@ -95,6 +99,11 @@
       seed = 32'd7919 * unsigned'(test_number(test_name) + 2);
     end
     void'($value$plusargs("period_ns=%f", core_period));
+    if ($value$plusargs("busy_index=%s", index_rule)) begin
+      low_index = (index_rule == "low");
+      if (!low_index) fail($sformatf("unknown busy table index %s, only low is known", index_rule));
+    end
+    if ($test$plusargs("beat_address_fault")) fault_tile = 3;
   end
 
   // Core clock from +period_ns
@@ -463,9 +472,14 @@
   longint      tile_first_stall      [MAX_TILES];
   longint      tile_last_stall       [MAX_TILES];
   longint      tile_close_cycle      [MAX_TILES];
+  bit          tile_index_hit        [MAX_TILES];
   int          open_tiles [$];
   int          era_first = 0;
 
+  // Strided sequence in progress, 0 outside one
+  int          stride_now   = 0;
+  int          stride_first = 0;
+
   // Totals since the last core reset
   longint accepted_passes  = 0;
   longint accepted_raw     = 0;
@@ -583,6 +597,20 @@
     return tile_state[seq] != ABANDONED && tile_close_cycle[seq] > cycle;
   endfunction
 
+  // Busy table entry, or the Release 1.1 entry under +busy_index=low
+  function automatic logic [5:0] busy_index(logic [17:0] address);
+    if (low_index) return address[5:0];
+    return address[5:0] + 6'd3 * (address[11:6] + address[17:12]);
+  endfunction
+
+  // Oldest open tile before seq on the entry of address, -1 if none
+  function automatic int index_holder(logic [17:0] address, int seq);
+    foreach (open_tiles[i]) begin
+      if (open_tiles[i] < seq && busy_index(tile_address[open_tiles[i]]) == busy_index(address)) return open_tiles[i];
+    end
+    return -1;
+  endfunction
+
   // A tile of a later period is never accepted while one of an earlier period is open
   function automatic void check_period_order(int seq);
     for (int earlier = era_first; earlier < seq; earlier++) begin
@@ -622,6 +650,8 @@
 
   // The fourth beat can only enter once the first has left the three-beat input buffer
   function automatic void accept_tile(int seq);
+    int holder;
+
     tile_accept_cycle[seq] = core_cycle;
     open_change_cycle      = core_cycle;
     last_accept_cycle      = core_cycle;
@@ -643,14 +673,17 @@
       tile_low[seq] = tile_low[seq - 1];
     end
 
-    foreach (open_tiles[i]) begin
-      if (open_tiles[i] < seq && tile_address[open_tiles[i]][5:0] == tile_address[seq][5:0]) begin
-        fail($sformatf("%s accepted while %s with equal address bits [5:0] was open", tile_text(seq),
-                       tile_text(open_tiles[i])));
-        break;
-      end
+    holder = index_holder(tile_address[seq], seq);
+    if (holder >= 0) begin
+      fail($sformatf("%s accepted while %s on the same busy table index %0d was open", tile_text(seq),
+                     tile_text(holder), busy_index(tile_address[seq])));
     end
     check_period_order(seq);
+
+    if (stride_now != 0 && seq >= stride_first) begin
+      $display("INFO stride %0d tile %0d oldest %0d wait %0d", stride_now, seq - stride_first + 1, seq - open_tiles[0],
+               tile_index_hit[seq]);
+    end
   endfunction
 
   // ==========================================================================
@@ -662,6 +695,7 @@
   int          gap_percent      = 0;
   int          gap_max          = 1;
   bit          source_busy      = 1'b0;
+  int          source_tiles     = 0;
   int          source_content   = 0;
   int          source_beat      = 0;
   int          presented_content;
@@ -715,6 +749,7 @@
       content     = send_content.pop_front();
       address     = send_address.pop_front();
       source_busy = 1'b1;
+      source_tiles++;
 
       for (int beat = 0; beat < 8; beat++) begin
         if (gap_percent > 0 && chance(gap_percent)) begin
@@ -726,9 +761,11 @@
         end
         if (!core_rst_n) break;
 
+        // +beat_address_fault moves beat 5 of the third tile to another address. The block reads only the
+        // first and last beats' addresses, so the bench's beat check alone sees it.
         source_valid   <= 1'b1;
         source_data    <= case_pixels[8 * content + beat];
-        source_tile    <= address;
+        source_tile    <= (source_tiles == fault_tile && beat == 5) ? address ^ 18'h00040 : address;
         source_content <= content;
         source_beat    <= beat;
 
@@ -772,6 +809,8 @@
 
   int          receiving_seq = -1;
   longint      last_progress_cycle = 0;
+  bit          offer_pending = 1'b0;
+  bit          offer_hit     = 1'b0;
 
   function automatic void reset_monitor();
     aw_count   = 0;
@@ -783,6 +822,7 @@
     early_strb.delete();
     early_last.delete();
     receiving_seq = -1;
+    offer_pending = 1'b0;
   endfunction
 
   function automatic void memory_write(logic [39:0] line, logic [255:0] data, logic [31:0] strobe);
@@ -809,6 +849,7 @@
     int content;
     int low;
     int high;
+    int holder;
 
     aw_class_seq    = -1;
     aw_class_target = TARGET_NONE;
@@ -857,12 +898,10 @@
       if (tile_state[seq] == RECEIVING) begin
         fail($sformatf("payload write at 0x%010h for %s before its eighth beat", address, tile_text(seq)));
       end
-      foreach (open_tiles[i]) begin
-        if (open_tiles[i] < seq && tile_address[open_tiles[i]][5:0] == tile_address[seq][5:0]) begin
-          fail($sformatf("payload write at 0x%010h for %s while the earlier %s with equal address bits [5:0] is open",
-                         address, tile_text(seq), tile_text(open_tiles[i])));
-          break;
-        end
+      holder = index_holder(tile_address[seq], seq);
+      if (holder >= 0) begin
+        fail($sformatf("payload write at 0x%010h for %s while the earlier %s on the same busy table index is open",
+                       address, tile_text(seq), tile_text(holder)));
       end
       if (int'(length) != case_words[content] - 1) begin
         fail($sformatf("payload write at 0x%010h for %s: AWLEN %0d, expected %0d", address, tile_text(seq), length,
@@ -1082,10 +1121,14 @@
         early_last.delete();
       end
 
-      // Pixel beats
+      // Pixel beats, with the index hit judged when a first beat is offered
       if (pix_valid && !pix_ready) begin
         stall_cycles++;
       end
+      if (pix_valid && presented_beat == 0 && !offer_pending) begin
+        offer_pending = 1'b1;
+        offer_hit     = index_holder(pix_tile, tile_count) >= 0;
+      end
       if (pix_valid && pix_ready) begin
         last_progress_cycle = core_cycle;
         beats_taken++;
@@ -1094,10 +1137,16 @@
             fail($sformatf("%s: new tile began after %0d beats", tile_text(receiving_seq), tile_beats[receiving_seq]));
           end
           open_tile(presented_content, pix_tile);
-          receiving_seq = tile_count - 1;
+          receiving_seq                 = tile_count - 1;
+          tile_index_hit[receiving_seq] = offer_hit;
+          offer_pending                 = 1'b0;
         end else if (receiving_seq < 0 || tile_beats[receiving_seq] != presented_beat) begin
           fail($sformatf("pixel beat %0d accepted out of order", presented_beat));
         end else begin
+          if (pix_tile != tile_address[receiving_seq]) begin
+            fail($sformatf("%s: beat %0d carries tile address 0x%05h, its first beat 0x%05h", tile_text(receiving_seq),
+                           presented_beat, pix_tile, tile_address[receiving_seq]));
+          end
           if (presented_beat == 3) begin
             accept_tile(receiving_seq);
           end
@@ -1660,9 +1709,14 @@
     end
   end
 
+  // Under the low index each stride-64 tile waits for the one before it, and the alternate run takes about 65 us
   initial begin : watchdog
-    #60000.0;
-    fail("watchdog expired at 60 us");
+    realtime limit;
+
+    #0.01;
+    limit = (low_index && test_name == "alternate") ? 200000.0 : 60000.0;
+    #(limit - 0.01);
+    fail($sformatf("watchdog expired at %0.0f us", limit / 1000.0));
     finish_run();
   end
 
@@ -1673,7 +1727,7 @@
   logic [17:0] next_address = '0;
 
   // 64 tiles averaging NUM_ENGINES / 2 passes, spread from one to six passes
-  task automatic queue_workload_block();
+  task automatic queue_workload_block(int stride = 1);
     int block  [64];
     int passes [64];
     int extra;
@@ -1695,7 +1749,7 @@
     end
     for (int i = 0; i < 64; i++) begin
       queue_tile(block[i], next_address);
-      next_address++;
+      next_address = next_address + 18'(stride);
     end
   endtask
 
@@ -1717,24 +1771,30 @@
     end
   endtask
 
-  task automatic report_interval(string label, int window, real limit, bit figure);
+  // Window tiles count from first, the first tile of the sequence
+  task automatic report_interval(string label, int window, real limit, bit figure, int first = 0, bit bounded = 1'b1);
     longint cycles;
     real    interval;
+    int     first_tile;
+    int     last_tile;
 
-    if (tile_count < WINDOW_FIRST + window) begin
-      fail($sformatf("%s: only %0d tiles accepted, the window needs %0d", label, tile_count, WINDOW_FIRST + window));
+    first_tile = first + WINDOW_FIRST;
+    last_tile  = first + WINDOW_FIRST + window - 1;
+    if (tile_count <= last_tile) begin
+      fail($sformatf("%s: only %0d tiles accepted, the window needs %0d", label, tile_count - first,
+                     WINDOW_FIRST + window));
       return;
     end
-    cycles   = tile_last_beat_cycle[WINDOW_FIRST + window - 1] - tile_first_beat_cycle[WINDOW_FIRST];
+    cycles   = tile_last_beat_cycle[last_tile] - tile_first_beat_cycle[first_tile];
     interval = real'(cycles) / real'(window);
     $display("INFO %s window: %0d cycles with pix_valid high and pix_ready low", label,
-             tile_last_stall[WINDOW_FIRST + window - 1] - tile_first_stall[WINDOW_FIRST]);
+             tile_last_stall[last_tile] - tile_first_stall[first_tile]);
     if (figure) begin
       $display("FIGURE %s %0.3f", label, interval);
     end else begin
       $display("INFO %s %0.3f", label, interval);
     end
-    if (interval > limit) begin
+    if (bounded && interval > limit) begin
       fail($sformatf("%s %0.3f over %0.1f (%0d cycles for %0d tiles from tile %0d)", label, interval, limit, cycles,
                      window, WINDOW_FIRST + 1));
     end
@@ -1791,6 +1851,42 @@
     wait_sent(STALL_LIMIT);
     final_checks();
     report_interval("alternate_interval_cycles", 256, 8.0, 1'b0);
+
+    // Workload content at strided addresses
+    run_stride(2);
+    run_stride(8);
+    run_stride(64);
+    run_stride(49);
+    run_stride(63);
+    final_checks();
+  endtask
+
+  // The base is a constant rather than a draw from the seed, so that every seed and both index rules
+  // meet the same addresses and the figures compare. It lies high enough for the long strides to wrap.
+  localparam logic [17:0] STRIDE_BASE = 18'h3B6A5;
+
+  // Strides 2, 8 and 64 must keep full rate on the new index; 49 and 63 may lose some
+  task automatic run_stride(int stride);
+    int waits = 0;
+    bit bounded;
+
+    wait_sent(STALL_LIMIT);
+    wait_open_empty(STALL_LIMIT);
+    stride_now   = stride;
+    stride_first = tile_count;
+    next_address = STRIDE_BASE;
+    repeat ((WINDOW_FIRST + STRIDE_WINDOW) / 64) queue_workload_block(stride);
+
+    // Stride 64 takes about 40,000 cycles under the low index
+    wait_sent(8 * STALL_LIMIT);
+    stride_now = 0;
+
+    for (int seq = stride_first; seq < tile_count; seq++) begin
+      if (tile_index_hit[seq]) waits++;
+    end
+    $display("INFO stride %0d: %0d of %0d tiles waited on an index hit", stride, waits, tile_count - stride_first);
+    bounded = !low_index && (stride == 2 || stride == 8 || stride == 64);
+    report_interval($sformatf("stride%0d_interval", stride), STRIDE_WINDOW, 8.0, 1'b1, stride_first, bounded);
   endtask
 
   // Addresses wrap at 2^40 in both areas
@@ -1988,7 +2084,16 @@
     wait_sent(STALL_LIMIT);
     wait_open_empty(STALL_LIMIT);
 
-    // Two pairs in flight, and a tile 64 addresses on that shares the busy table entry
+    // Unequal addresses on one busy table index, one up in the middle or upper field and three down in
+    // the low field. The six-pass tile holds the entry and the others wait in turn.
+    queue_tile(7, 18'h01305);
+    queue_tile(5, 18'h01342);
+    queue_tile(0, 18'h01305);
+    queue_tile(9, 18'h02302);
+    wait_sent(STALL_LIMIT);
+    wait_open_empty(STALL_LIMIT);
+
+    // Two pairs in flight, and two tiles 64 addresses on, which share the pairs' entries under the low index
     queue_tile(7, 18'h01000);
     queue_tile(library_tile(6), 18'h01001);
     queue_tile(5, 18'h01000);
