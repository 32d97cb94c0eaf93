--- a/tb/abiu_pca_tb.sv
+++ b/tb/abiu_pca_tb.sv
@@ -51,6 +51,16 @@
   wire [31:0] model_reg_rdata;
   wire [7:0] model_scan_out;
 
+  wire shorter_tready;
+  wire [127:0] shorter_res_data;
+  wire shorter_res_valid;
+  wire [255:0] shorter_raw_out_data;
+  wire shorter_raw_out_valid;
+  wire shorter_reg_ack;
+  wire [31:0] shorter_reg_rdata;
+  wire [7:0] shorter_scan_out;
+  wire [31:0] shorter_wdata;
+
   abiu_pca dut (
     .clk_core(clk_core),
     .clk_reg(clk_reg),
@@ -109,6 +119,38 @@
     .scan_out(model_scan_out)
   );
 
+  // the model again, with every gear length written one update shorter
+  assign shorter_wdata = (reg_addr == ADDR_GAINS && reg_wdata[20:16] != 5'd0) ? reg_wdata - 32'h0001_0000 : reg_wdata;
+
+  abiu_pca_model shorter (
+    .clk_core(clk_core),
+    .clk_reg(clk_reg),
+    .rst_core_n(rst_core_n),
+    .rst_reg_n(rst_reg_n),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tready(shorter_tready),
+    .hop_valid(hop_valid),
+    .hop_state(hop_state),
+    .res_data(shorter_res_data),
+    .res_valid(shorter_res_valid),
+    .res_ready(res_ready),
+    .raw_in_data(raw_in_data),
+    .raw_in_valid(raw_in_valid),
+    .raw_out_data(shorter_raw_out_data),
+    .raw_out_valid(shorter_raw_out_valid),
+    .reg_req(reg_req),
+    .reg_write(reg_write),
+    .reg_addr(reg_addr),
+    .reg_wdata(shorter_wdata),
+    .reg_ack(shorter_reg_ack),
+    .reg_rdata(shorter_reg_rdata),
+    .test_mode(test_mode),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(shorter_scan_out)
+  );
+
   // core cycle count, advanced at every rising edge of clk_core
   int unsigned cycle;
   logic [31:0] slip_threshold;
@@ -726,6 +768,18 @@
     end
   end
 
+  // records taken that the shorter gear window would have given otherwise
+  int unsigned shorter_records;
+  int unsigned shorter_differ;
+
+  always @(negedge clk_core) begin
+    if (compare_on && rst_core_n && dut_res_valid === 1'b1 && res_ready) begin
+      shorter_records++;
+      if (shorter_res_valid !== 1'b1 || shorter_res_data !== dut_res_data)
+        shorter_differ++;
+    end
+  end
+
   // register port
   int unsigned transfer_id;
   int unsigned acks_of_transfer;
@@ -1214,6 +1268,7 @@
       end
       "memories": run_memories();
       "pass_through": run_pass_through();
+      "gear": run_gear();
       "resets": begin
         if ($value$plusargs("sweep=%s", sweep))
           run_reset_sweep(sweep);
--- a/tb/abiu_pca_tb_tests.svh
+++ b/tb/abiu_pca_tb_tests.svh
@@ -285,6 +285,52 @@
           "the settling run produced too few slips or unsettled missing-sample dwells to judge");
   endtask
 
+  // gear windows of 1 and 31 updates: every record matches the model and differs from the one that a window one
+  // update shorter gives, which for a length of 1 is the base revision; at KP_SHIFT 4 the boosted term is close to
+  // the default one
+  task automatic run_gear();
+    int code [CHANNELS];
+    int unsigned p;
+    int states [$] = '{16, 17, 18};
+    int lengths [2] = '{1, 31};
+    logic [31:0] gains;
+
+    watchdog_us = 600.0;
+    bring_up(states);
+    ready_mode = 1;
+    foreach (lengths[n]) begin
+      gains = {11'd0, 5'(lengths[n]), 16'h0C04};
+      reg_write_word(ADDR_GAINS, gains);
+      expect_read(ADDR_GAINS, gains, "GAINS with a gear length");
+      start_run();
+      shorter_records = 0;
+      shorter_differ = 0;
+
+      p = cycle + 10;
+      set_codes(code, 150, -250, 350, -450);
+      hop_at(p, 16, code, -1, 0);
+      p += 4 * HOP_SPACING;
+      set_codes(code, 200, -300, 400, -500);
+      hop_at(p, 17, code, -1, 0);
+      p += 4 * HOP_SPACING;
+      set_codes(code, -250, 350, -150, 450);
+      hop_at(p, 18, code, -1, 0);
+      p += HOP_SPACING;
+      set_codes(code, 200 + 60, -300 - 60, 400 + 30, -500 - 30);
+      hop_at(p, 17, code, -1, 0);
+      wait_cycles(80);
+      stop_run();
+      wait_records();
+      check_counters();
+      check_stores(states);
+      check(shorter_records == records_in_run && shorter_differ == shorter_records,
+            $sformatf("gear length %0d: %0d of %0d records differ from a window one update shorter",
+                      lengths[n], shorter_differ, shorter_records));
+    end
+    reg_write_word(ADDR_GAINS, GAINS_RESET);
+    expect_read(ADDR_GAINS, GAINS_RESET, "GAINS after the gear runs");
+  endtask
+
   // memories while stopped, while clearing and while running
   task automatic run_memories();
     int code [CHANNELS];
@@ -338,9 +384,10 @@
     end
     reg_write_word(ADDR_SETTLE_COUNT, SETTLE_COUNT_RESET);
 
-    // the gear length field reads 0 in the base revision
+    // the gear length field reads back
     reg_write_word(ADDR_GAINS, 32'h001F_0C02);
-    expect_read(ADDR_GAINS, GAINS_RESET, "GAINS with the gear length field written");
+    expect_read(ADDR_GAINS, 32'h001F_0C02, "GAINS with the gear length field written");
+    reg_write_word(ADDR_GAINS, GAINS_RESET);
     reg_write_word(ADDR_SLIP_THRESHOLD, 32'h0800_0000);
     expect_read(ADDR_SLIP_THRESHOLD, 32'h0800_0000, "SLIP_THRESHOLD");
     reg_write_word(ADDR_SETTLE_THRESHOLD, 32'h0030_0000);
