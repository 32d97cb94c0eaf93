--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -26,6 +26,7 @@
   input  logic                  hop_ignored,
   input  logic                  sample_missing,
   input  logic                  record_dropped,
+  input  logic                  slip_seen,
 
   output logic [4:0]            kp_shift,
   output logic [4:0]            ki_shift,
@@ -273,7 +274,7 @@
       case (access_addr[3:0])
         ADDR_ID[3:0]: register_value = ID_BASE + 32'(CHANNELS);
         ADDR_CONTROL[3:0]: register_value = {30'd0, clearing, running};
-        ADDR_STATUS[3:0]: register_value = {28'd0, dwell_open, clearing, stop_pending, running};
+        ADDR_STATUS[3:0]: register_value = {27'd0, slip_seen, dwell_open, clearing, stop_pending, running};
         ADDR_GAINS[3:0]: register_value = {19'd0, ki_shift, 3'd0, kp_shift};
         ADDR_SETTLE_THRESHOLD[3:0]: register_value = settle_threshold;
         ADDR_SETTLE_COUNT[3:0]: register_value = {26'd0, settle_count};
--- a/rtl/abiu_pca.sv
+++ b/rtl/abiu_pca.sv
@@ -153,6 +153,7 @@
   logic [31:0] freq_read_data;
   logic [31:0] table0_read_data;
   logic [31:0] table1_read_data;
+  logic slip_seen_flag;
 
   // reset synchronizers
   reset_sync u_core_reset_sync (
@@ -216,6 +217,17 @@
     .core_rdata  (core_rdata)
   );
 
+  // slip seen: set by a record that counts a slip, cleared in a cycle of reset, of a run start or of CLEAR running,
+  // the clear winning; the flop has no reset of its own and is cleared through its data input by the synchronized
+  // reset, as the metal-only change built it, so clk_core must run during the core reset
+  always_ff @(posedge clk_core) begin
+    if (!rst_core || run_start || clearing) begin
+      slip_seen_flag <= 1'b0;
+    end else if (record_valid && record[45]) begin
+      slip_seen_flag <= 1'b1;
+    end
+  end
+
   reg_file #(.CHANNELS(CHANNELS)) u_reg_file (
     .clk              (clk_core),
     .rst_n            (rst_core),
@@ -238,6 +250,7 @@
     .hop_ignored      (hop_ignored),
     .sample_missing   (sample_missing),
     .record_dropped   (record_dropped),
+    .slip_seen        (slip_seen_flag),
     .kp_shift         (kp_shift),
     .ki_shift         (ki_shift),
     .settle_threshold (settle_threshold),
