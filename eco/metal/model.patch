--- a/model/abiu_pca_model.sv
+++ b/model/abiu_pca_model.sv
@@ -78,6 +78,7 @@
   logic [8:0]  clear_address;
   logic        dwell_open;
   logic        pi_on;
+  logic        slip_seen;
   int          spacing;
   logic [63:0] sample_count;
   logic [63:0] core_cycle;
@@ -262,7 +263,7 @@
     case (address)
       16'h0000: return 32'h5CA0_0000 + 32'(CHANNELS);
       16'h0001: return {30'd0, clearing, running};
-      16'h0002: return {28'd0, dwell_open, clearing, stop_pending || stop_closing, running};
+      16'h0002: return {27'd0, slip_seen, dwell_open, clearing, stop_pending || stop_closing, running};
       16'h0003: return {19'd0, ki_shift, 3'd0, kp_shift};
       16'h0004: return settle_threshold;
       16'h0005: return {26'd0, settle_count};
@@ -382,16 +383,22 @@
   // core clock domain
   always @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
+      // SLIP_SEEN has no asynchronous reset, so the assertion itself leaves it and the clock edges after it clear it.
+      // Those edges are told from the assertion by core_sync1, which is already low at each of them.
+      if (!core_sync1)
+        slip_seen <= 1'b0;
       core_sync1 <= 1'b0;
       core_sync2 <= 1'b0;
       reset_core();
     end else begin
       core_sync1 <= 1'b1;
       core_sync2 <= core_sync1;
-      if (!core_sync2 && !test_mode)
+      if (!core_sync2 && !test_mode) begin
+        slip_seen <= 1'b0;
         reset_core();
-      else
+      end else begin
         core_step();
+      end
     end
   end
 
@@ -538,8 +545,10 @@
               stat_sumsq[c] <= stat_sumsq[c] + 64'(longint'($signed(error_high)) * longint'($signed(error_high)));
               if (magnitude(error) > stat_worst[c])
                 stat_worst[c] <= magnitude(error);
-              if (record[45])
+              if (record[45]) begin
                 stat_slips[c] <= stat_slips[c] + 32'd1;
+                slip_seen <= 1'b1;
+              end
             end
             if (closed_first[c])
               stat_first_visits[c] <= stat_first_visits[c] + 32'd1;
@@ -658,8 +667,9 @@
     if (queue_count > 0)
       res_data <= queue[0];
 
-    // clear
+    // clear, after the slip above so that the clear wins
     if (clearing) begin
+      slip_seen <= 1'b0;
       for (int c = 0; c < CHANNELS; c++)
         store_mem[c][clear_address] <= 32'd0;
       if (clear_address < 9'd256)
@@ -804,6 +814,7 @@
           running <= 1'b1;
           stop_pending <= 1'b0;
           stop_closing <= 1'b0;
+          slip_seen <= 1'b0;
           dwell_open <= 1'b0;
           pi_on <= 1'b0;
           spacing <= 64;
