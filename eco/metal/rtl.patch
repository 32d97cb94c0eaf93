--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -26,6 +26,7 @@
   input  logic                  hop_ignored,
   input  logic                  sample_missing,
   input  logic                  record_dropped,
+  input  logic                  slip_counted,
 
   output logic [4:0]            kp_shift,
   output logic [4:0]            ki_shift,
@@ -101,6 +102,7 @@
   logic [31:0] missing_samples;
   logic [31:0] records_dropped;
   logic [31:0] accesses_refused;
+  logic slip_seen;
 
   // request level, held high in reset so that the responder arms only on a real low
   sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
@@ -262,6 +264,17 @@
     end
   end
 
+  // slip seen: set at the end of a cycle in which a record counts a slip, cleared at the end of a cycle of reset,
+  // of a run start or of CLEAR running, the clear winning over a slip in the same cycle; a plain flop without reset
+  // or scan, cleared synchronously by the synchronized core reset, since the metal-only change takes a spare flop
+  always_ff @(posedge clk) begin
+    if (!rst_n || run_start || clearing) begin
+      slip_seen <= 1'b0;
+    end else if (slip_counted) begin
+      slip_seen <= 1'b1;
+    end
+  end
+
   // register read
   assign stat_select = {stat_channel[1:0], access_addr[2:0]};
 
@@ -273,7 +286,7 @@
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
@@ -238,6 +238,7 @@
     .hop_ignored      (hop_ignored),
     .sample_missing   (sample_missing),
     .record_dropped   (record_dropped),
+    .slip_counted     (record_valid && record[45]),
     .kp_shift         (kp_shift),
     .ki_shift         (ki_shift),
     .settle_threshold (settle_threshold),
