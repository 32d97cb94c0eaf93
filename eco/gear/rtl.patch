--- a/rtl/abiu_pca.sv
+++ b/rtl/abiu_pca.sv
@@ -68,6 +68,10 @@
 
   logic [4:0] kp_shift;
   logic [4:0] ki_shift;
+  logic [4:0] gear_length;
+  logic [4:0] gear_count;
+  logic [4:0] gear_count_next;
+  logic gear_next;
   logic [31:0] settle_threshold;
   logic [5:0] settle_count;
   logic [31:0] slip_threshold;
@@ -240,6 +244,7 @@
     .record_dropped   (record_dropped),
     .kp_shift         (kp_shift),
     .ki_shift         (ki_shift),
+    .gear_length      (gear_length),
     .settle_threshold (settle_threshold),
     .settle_count     (settle_count),
     .slip_threshold   (slip_threshold),
@@ -481,6 +486,27 @@
   assign tile_close = ({2{hop_event}} & tile_hop_close) | tile_stop_close;
   assign tile_pi_enable = tile_window & ~({2{hop_event}} & tile_hop_close);
 
+  // gear window, loaded by the solver's early resume strobe so that it holds the length in the resume cycle
+  always_comb begin
+    gear_count_next = gear_count;
+    if (loop_resume_next) begin
+      gear_count_next = gear_length;
+    end else if (tile_pi_enable[0] && gear_count != 5'd0) begin
+      gear_count_next = gear_count - 5'd1;
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge rst_core) begin
+    if (!rst_core) begin
+      gear_count <= 5'd0;
+    end else begin
+      gear_count <= gear_count_next;
+    end
+  end
+
+  // each loop registers the window beside its selects, from the counter's next state
+  assign gear_next = gear_count_next != 5'd0;
+
   // channels
 
   track_loop u_loop0 (
@@ -494,6 +520,7 @@
     .table_data       (table_data[0]),
     .kp_shift         (kp_shift),
     .ki_shift         (ki_shift),
+    .gear_next        (gear_next),
     .settle_threshold (settle_threshold),
     .settle_count     (settle_count),
     .reload           (tile_reload[0]),
@@ -539,6 +566,7 @@
     .table_data       (table_data[1]),
     .kp_shift         (kp_shift),
     .ki_shift         (ki_shift),
+    .gear_next        (gear_next),
     .settle_threshold (settle_threshold),
     .settle_count     (settle_count),
     .reload           (tile_reload[0]),
@@ -584,6 +612,7 @@
     .table_data       (table_data[2]),
     .kp_shift         (kp_shift),
     .ki_shift         (ki_shift),
+    .gear_next        (gear_next),
     .settle_threshold (settle_threshold),
     .settle_count     (settle_count),
     .reload           (tile_reload[1]),
@@ -631,6 +660,7 @@
       .table_data       (table_data[3]),
       .kp_shift         (kp_shift),
       .ki_shift         (ki_shift),
+      .gear_next        (gear_next),
       .settle_threshold (settle_threshold),
       .settle_count     (settle_count),
       .reload           (tile_reload[1]),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -29,6 +29,7 @@
 
   output logic [4:0]            kp_shift,
   output logic [4:0]            ki_shift,
+  output logic [4:0]            gear_length,
   output logic [31:0]           settle_threshold,
   output logic [5:0]            settle_count,
   output logic [31:0]           slip_threshold,
@@ -209,6 +210,7 @@
     if (!rst_n) begin
       kp_shift <= RESET_KP_SHIFT;
       ki_shift <= RESET_KI_SHIFT;
+      gear_length <= 5'd0;
       settle_threshold <= RESET_SETTLE_THRESHOLD;
       settle_count <= RESET_SETTLE_COUNT;
       slip_threshold <= RESET_SLIP_THRESHOLD;
@@ -216,6 +218,7 @@
       if (access_addr[3:0] == ADDR_GAINS[3:0]) begin
         kp_shift <= access_wdata[4:0];
         ki_shift <= access_wdata[12:8];
+        gear_length <= access_wdata[20:16];
       end
       if (access_addr[3:0] == ADDR_SETTLE_THRESHOLD[3:0]) begin
         settle_threshold <= access_wdata;
@@ -274,7 +277,7 @@
         ADDR_ID[3:0]: register_value = ID_BASE + 32'(CHANNELS);
         ADDR_CONTROL[3:0]: register_value = {30'd0, clearing, running};
         ADDR_STATUS[3:0]: register_value = {28'd0, dwell_open, clearing, stop_pending, running};
-        ADDR_GAINS[3:0]: register_value = {19'd0, ki_shift, 3'd0, kp_shift};
+        ADDR_GAINS[3:0]: register_value = {11'd0, gear_length, 3'd0, ki_shift, 3'd0, kp_shift};
         ADDR_SETTLE_THRESHOLD[3:0]: register_value = settle_threshold;
         ADDR_SETTLE_COUNT[3:0]: register_value = {26'd0, settle_count};
         ADDR_SLIP_THRESHOLD[3:0]: register_value = slip_threshold;
--- a/rtl/track_loop.sv
+++ b/rtl/track_loop.sv
@@ -9,6 +9,7 @@
     input  logic [31:0] table_data,
     input  logic [4:0]  kp_shift,
     input  logic [4:0]  ki_shift,
+    input  logic        gear_next,
     input  logic [31:0] settle_threshold,
     input  logic [5:0]  settle_count,
     input  logic        reload,
@@ -249,6 +250,7 @@
     logic        turn;
     logic [31:0] integrator_term;
     logic [31:0] integral_term;
+    logic [31:0] proportional_gear;
     logic [31:0] proportional_term;
     logic [63:0] phase_level1;
     logic [63:0] phase_level2;
@@ -257,7 +259,19 @@
 
     assign integrator_term = pi_enable ? integrator : 32'd0;
     assign integral_term = pi_enable ? integral : 32'd0;
-    assign proportional_term = pi_enable ? proportional : 32'd0;
+    // the window flag sits beside the selects, since the counter is up to 1.9 mm away
+    logic        gear_window;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            gear_window <= 1'b0;
+        end else begin
+            gear_window <= gear_next;
+        end
+    end
+
+    assign proportional_gear = gear_window ? {proportional[29:0], 2'b00} : proportional;
+    assign proportional_term = pi_enable ? proportional_gear : 32'd0;
 
     // the proportional term enters last, leaving its own path free for a gain select
     assign phase_level1 = compress(phase_sum, {phase_carry, 1'b0}, frequency);
@@ -309,9 +323,9 @@
     logic [7:0]  offset_high_next;
     logic [39:0] offset_next;
 
-    assign update_pair = compress_wide({2'd0, integrator}, {2'd0, integral}, {2'd0, proportional});
+    assign update_pair = compress_wide({2'd0, integrator}, {2'd0, integral}, {2'd0, proportional_gear});
     assign offset_half = compress_wide({2'd0, offset[31:0]}, {2'd0, integrator}, {2'd0, integral});
-    assign offset_pair = compress_wide(offset_half[33:0], offset_half[67:34], {2'd0, proportional});
+    assign offset_pair = compress_wide(offset_half[33:0], offset_half[67:34], {2'd0, proportional_gear});
     assign update_total = update_pair[33:0] + update_pair[67:34];
     assign offset_total = offset_pair[33:0] + offset_pair[67:34];
     assign offset_carry = offset_total[32] ^ update_total[32];
