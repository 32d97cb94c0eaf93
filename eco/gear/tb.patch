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
@@ -356,7 +398,7 @@
     logic missing;
     int settled;
     int accuracy;
-    bit turn;
+    logic turn;
     int settle_rule;
     bit dropped;
     bit steady;
@@ -374,7 +416,7 @@
   logic [31:0] dwell_phase [CHANNELS];
   int dwell_settled;
   int dwell_accuracy;
-  bit dwell_turn;
+  logic dwell_turn;
   int dwell_settle_rule;
   bit first_hop_done;
   int unsigned last_hop_cycle;
@@ -488,9 +530,10 @@
   // a hop event at the pins in cycle p; an accepted hop starts the tone of its state.
   // The first dwell of a run gets its phase once the run's time origin is known from the
   // first record, before its first PI update; failing that it is not judged. The error is judged
-  // never (accuracy 0), when settled (1), always (2), only measured (3) or when settled and not a first visit (5).
+  // never (accuracy 0), when settled (1), always (2), only measured (3), against the loop equations (4) or when
+  // settled and not a first visit (5).
   task automatic hop_at(int unsigned p, int state, int code [CHANNELS], int settled = 1, int accuracy = 1,
-                        bit turn = 1'b0, bit while_running = 1'b0);
+                        logic turn = 1'b0, bit while_running = 1'b0);
     bit accepted;
     @(negedge clk_core);
     while (cycle + 1 < p)
@@ -610,11 +653,40 @@
   real deviation_squares;
   logic [31:0] deviation_worst;
 
+  // error left of a phase step after the given PI updates, by the loop equations without quantization; the
+  // detector's slope is pi/4 per unit amplitude
+  logic [31:0] linear_gains;
+  int rings_checked;
+  int rings_grown;
+
+  function automatic real real_magnitude(real value);
+    return value < 0.0 ? -value : value;
+  endfunction
+
+  function automatic real linear_residual(logic [31:0] gains, real amplitude, int updates);
+    real error [$];
+    real detector_gain;
+    real integrator;
+    real gain;
+    real term;
+    detector_gain = amplitude * 3.14159265358979 / 4.0 * 32767.0 * 32767.0 / 1073741824.0;
+    error = '{1.0, 1.0, 1.0, 1.0, 1.0};
+    integrator = 0.0;
+    for (int k = 0; k < updates; k++) begin
+      gain = detector_gain / real'(64'd1 << gains[4:0]) * (k < int'(gains[20:16]) ? 4.0 : 1.0);
+      term = detector_gain / real'(64'd1 << gains[12:8]) * error[k];
+      integrator += term;
+      error.push_back(error[k + 4] - integrator - gain * error[k]);
+    end
+    return error[updates + 4];
+  endfunction
+
   task automatic check_record(record_t r);
     expect_t e;
     string where;
     logic [31:0] truth;
     logic [31:0] difference;
+    real predicted;
     bit first_expected;
     while (expect_head < expect_next && expected.exists(expect_head) && expected[expect_head].dropped) begin
       store_known[expected[expect_head].channel][expected[expect_head].state] = 1'b0;
@@ -666,9 +738,9 @@
       check(!r.slip, $sformatf("%s: slip on a first visit or an unsettled dwell", where));
     else if (magnitude(r.error) > slip_threshold)
       check(r.slip, $sformatf("%s: error %0.5f turn over the slip threshold without slip", where, turns(r.error)));
-    else if (e.turn)
+    else if (e.turn === 1'b1)
       check(r.slip, $sformatf("%s: no slip after the offset accumulator passed a whole turn", where));
-    else
+    else if (e.turn === 1'b0)
       check(!r.slip, $sformatf("%s: slip with error %0.5f turn", where, turns(r.error)));
 
     if (store_known[e.channel][e.state]) begin
@@ -684,6 +756,15 @@
         check(real'(magnitude(difference)) <= accuracy_fraction * real'(magnitude(truth)) + ACCURACY_FLOOR * 4294967296.0,
               $sformatf("%s: error %0.5f turn, true return error %0.5f turn", where, turns(r.error), turns(truth)));
       end
+      // a loop that rings leaves the error that its equations give, within a quarter and 2^-9 turn
+      if (e.accuracy == 4) begin
+        predicted = -turns(truth) * linear_residual(linear_gains, tone_amplitude[e.channel], int'(r.length) - RESUME_DELAY);
+        check(real_magnitude(turns(difference) - predicted) <= 0.25 * real_magnitude(predicted) + 0.001953125,
+              $sformatf("%s: error %0.5f turn off the true %0.5f, the loop equations give %0.5f", where,
+                        turns(difference), turns(truth), predicted));
+        rings_checked++;
+        rings_grown += magnitude(difference) > magnitude(truth);
+      end
       if (e.accuracy != 0 && r.settled) begin
         deviation_count++;
         deviation_squares += turns(difference) * turns(difference);
@@ -770,6 +851,18 @@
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
@@ -1159,6 +1252,9 @@
     seen_slip_turn = 0;
     seen_unsettled_missing = 0;
     accuracy_fraction = 0.02;
+    linear_gains = GAINS_RESET;
+    rings_checked = 0;
+    rings_grown = 0;
     deviation_count = 0;
     deviation_squares = 0.0;
     deviation_worst = 32'd0;
@@ -1284,6 +1380,12 @@
       "memories": run_memories();
       "pass_through": run_pass_through();
       "acquisition": run_acquisition();
+      "gear": begin
+        if ($value$plusargs("part=%s", part) && part == "ringing")
+          run_gear_ringing();
+        else
+          run_gear();
+      end
       "resets": begin
         if ($value$plusargs("sweep=%s", sweep))
           run_reset_sweep(sweep);
--- a/tb/abiu_pca_tb_tests.svh
+++ b/tb/abiu_pca_tb_tests.svh
@@ -332,6 +332,53 @@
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
+    check(model.gear_updates_below_rule == 0, "the model counted boosted updates below the rule at KP_SHIFT 4");
+    reg_write_word(ADDR_GAINS, GAINS_RESET);
+    expect_read(ADDR_GAINS, GAINS_RESET, "GAINS after the gear runs");
+  endtask
+
   // memories while stopped, while clearing and while running
   task automatic run_memories();
     int code [CHANNELS];
@@ -385,9 +432,10 @@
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
@@ -1160,3 +1208,57 @@
     end
     reg_write_word(ADDR_GAINS, GAINS_RESET);
   endtask
+
+  // the default KP_SHIFT of 2 with a window of 31 updates, below the rule: records as the model gives them, minimum
+  // dwells that end with the error that the loop equations give for the ringing window, long dwells that settle
+  // at the normal gain after it, and slips counted as in any dwell
+  task automatic run_gear_ringing();
+    int code [CHANNELS];
+    int unsigned p;
+    int states [$] = '{16, 40, 41, 42, 43, 44, 45};
+    logic [31:0] gains = 32'h001F_0C02;
+
+    watchdog_us = 800.0;
+    bring_up(states);
+    ready_mode = 0;
+    reg_write_word(ADDR_GAINS, gains);
+    expect_read(ADDR_GAINS, gains, "GAINS with the window below the rule");
+    linear_gains = gains;
+    start_run();
+    p = cycle + 10;
+    set_codes(code, 0, 0, 0, 0);
+    hop_at(p, 16, code, -1, 0);
+    p += HOP_SPACING;
+
+    // first visits of minimum dwells with steps of 6 to 18 / 4096 turn: the whole dwell rings
+    for (int i = 0; i < 6; i++) begin
+      set_codes(code, 8 + 2 * i, -8 - 2 * i, 16 - 2 * i, -16 + 2 * i);
+      hop_at(p, states[1 + i], code, -1, 4, 1'bx);
+      p += HOP_SPACING;
+    end
+
+    // dwells of 1,024 cycles: the loop settles at the normal gain, and the records are accurate
+    for (int i = 0; i < 6; i++) begin
+      set_codes(code, 4 + i, -4 - i, 8 + i, -8 - i);
+      hop_at(p, states[1 + i], code, 1, 1, 1'bx);
+      p += 16 * HOP_SPACING;
+    end
+
+    // a return error of 0.07 turn, over the slip threshold, settles after the window and is counted as a slip
+    set_codes(code, 4 + 300, -4 - 300, 8 + 300, -8 - 300);
+    hop_at(p, states[1], code, 1, 1, 1'bx);
+    p += 16 * HOP_SPACING;
+    set_codes(code, 0, 0, 0, 0);
+    hop_at(p, 16, code, -1, 0);
+    wait_cycles(HOP_SPACING);
+    stop_run();
+    wait_records();
+    check_counters();
+    check_statistics();
+    check_stores(states);
+    check(rings_checked == 6 * CHANNELS && rings_grown >= 2 * 6,
+          $sformatf("%0d ringing dwells against the loop equations, %0d grown beyond their step", rings_checked, rings_grown));
+    check(seen_slip_error >= CHANNELS, $sformatf("%0d slips by error, expected one on every channel", seen_slip_error));
+    check(model.gear_updates_below_rule > 0, "the model counted no boosted update below the rule");
+    reg_write_word(ADDR_GAINS, GAINS_RESET);
+  endtask
