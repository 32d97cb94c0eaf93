--- a/model/abiu_pca_model.sv
+++ b/model/abiu_pca_model.sv
@@ -66,6 +66,7 @@
   logic [4:0]  ki_shift;
   logic [4:0]  kp_shift_used;
   logic [4:0]  ki_shift_used;
+  logic [4:0]  gear_length;
   logic [31:0] settle_threshold;
   logic [5:0]  settle_count;
   logic [31:0] slip_threshold;
@@ -78,7 +79,14 @@
   logic [8:0]  clear_address;
   logic        dwell_open;
   logic        pi_on;
+  logic [4:0]  gear_left;
   int          spacing;
+
+  // the boosted gain keeps the loop stable only from this KP_SHIFT on (with KI_SHIFT at least KP_SHIFT + 3). Below
+  // it the block still follows the loop equations, with no clamp or other limit, and the loop rings in the window;
+  // the bench reads how many updates were boosted so
+  localparam logic [4:0] GEAR_KP_SHIFT_LEAST = 5'd4;
+  int unsigned gear_updates_below_rule;
   logic [63:0] sample_count;
   logic [63:0] core_cycle;
 
@@ -263,7 +271,7 @@
       16'h0000: return 32'h5CA0_0000 + 32'(CHANNELS);
       16'h0001: return {30'd0, clearing, running};
       16'h0002: return {28'd0, dwell_open, clearing, stop_pending || stop_closing, running};
-      16'h0003: return {19'd0, ki_shift, 3'd0, kp_shift};
+      16'h0003: return {11'd0, gear_length, 3'd0, ki_shift, 3'd0, kp_shift};
       16'h0004: return settle_threshold;
       16'h0005: return {26'd0, settle_count};
       16'h0006: return slip_threshold;
@@ -317,6 +325,7 @@
     ki_shift <= 5'd12;
     kp_shift_used <= 5'd2;
     ki_shift_used <= 5'd12;
+    gear_length <= 5'd0;
     settle_threshold <= 32'h0040_0000;
     settle_count <= 6'd8;
     slip_threshold <= 32'h1000_0000;
@@ -327,6 +336,8 @@
     clear_address <= 9'd0;
     dwell_open <= 1'b0;
     pi_on <= 1'b0;
+    gear_left <= 5'd0;
+    gear_updates_below_rule <= 0;
     spacing <= 64;
     sample_count <= 64'd0;
     core_cycle <= 64'd0;
@@ -557,8 +568,11 @@
           end
         end
       end
-      if (sequence_step == 20 && sequence_opens)
+      // the gear window takes GEAR_LENGTH of the cycle before the first update, as p takes KP_SHIFT
+      if (sequence_step == 20 && sequence_opens) begin
         pi_on <= 1'b1;
+        gear_left <= gear_length;
+      end
       if (sequence_step == 63 && stop_closing) begin
         running <= 1'b0;
         stop_closing <= 1'b0;
@@ -576,6 +590,8 @@
       // the terms are shifted one cycle ahead of the update, with the gains of that cycle; the threshold is the update cycle's
       if (pi_update) begin
         p = 32'($signed(e_used) >>> kp_shift_used);
+        if (gear_left != 5'd0)
+          p = p << 2;
         i = 32'($signed(e_used) >>> ki_shift_used);
         u = integrator[c] + i + p;
         integrator[c] <= integrator[c] + i;
@@ -636,6 +652,13 @@
       end
     end
 
+    // one window shared by the loops, shortened by every PI update
+    if (pi_update && gear_left != 5'd0) begin
+      gear_left <= gear_left - 5'd1;
+      if (kp_shift_used < GEAR_KP_SHIFT_LEAST)
+        gear_updates_below_rule <= gear_updates_below_rule + 1;
+    end
+
     // result FIFO
     queue = fifo_record;
     queue_count = fifo_count;
@@ -829,6 +852,7 @@
       16'h0003: begin
         kp_shift <= data[4:0];
         ki_shift <= data[12:8];
+        gear_length <= data[20:16];
       end
       16'h0004: settle_threshold <= data;
       16'h0005: settle_count <= data[5:0];
