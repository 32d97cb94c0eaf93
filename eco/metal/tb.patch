--- a/tb/abiu_pca_tb.sv
+++ b/tb/abiu_pca_tb.sv
@@ -1291,6 +1291,7 @@
           run_resets();
       end
       "full_scale": run_full_scale();
+      "slip_seen": run_slip_seen();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/abiu_pca_tb_tests.svh
+++ b/tb/abiu_pca_tb_tests.svh
@@ -1160,3 +1160,215 @@
     end
     reg_write_word(ADDR_GAINS, GAINS_RESET);
   endtask
+
+  // STATUS read back to back up to cycle end_cycle. SLIP_SEEN must read 0 in a read performed before cycle set_low and 1
+  // in one performed from cycle set_high on; a read that spans the window is judged by the model comparison alone.
+  task automatic poll_slip_seen(int unsigned end_cycle, int unsigned set_low, int unsigned set_high, string what);
+    logic [31:0] data;
+    while (cycle < end_cycle) begin
+      reg_read(ADDR_STATUS, data);
+      if (ack_rise_cycle <= set_low)
+        check(data[4] === 1'b0, $sformatf("%s: STATUS %h before the slip", what, data));
+      else if (request_cycle >= set_high)
+        check(data[4] === 1'b1, $sformatf("%s: STATUS %h after the slip", what, data));
+    end
+  endtask
+
+  // SLIP_SEEN of the metal revision: set by a counted slip, held across reads, writes and the stop, cleared by a
+  // run start, by CLEAR and by a core reset
+  task automatic run_slip_seen();
+    int states [$] = '{70, 71, 80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91};
+    int level [CHANNELS];
+    int code [CHANNELS];
+    int zero [CHANNELS];
+    int lead;
+    int unsigned p;
+    int unsigned stop_ack;
+    logic [31:0] data;
+    logic [31:0] low_threshold;
+
+    watchdog_us = 800.0;
+    bring_up(states);
+    ready_mode = 0;
+    set_codes(zero, 0, 0, 0, 0);
+    level = zero;
+    // each run opens with a lead state that it visits first, because the bench cannot judge that dwell's error
+    lead = 80;
+
+    // first visits of the measured states 70 and 71 never slip
+    start_run();
+    p = cycle + 10;
+    hop_at(p, lead++, zero, -1, 0);
+    p += HOP_SPACING;
+    hop_at(p, 70, zero);
+    p += 2 * HOP_SPACING;
+    hop_at(p, 71, zero);
+    wait_cycles(2 * HOP_SPACING);
+    stop_run();
+    wait_records();
+    expect_read(ADDR_STATUS, 32'd0, "STATUS after a run of first visits");
+
+    // settled revisits with small steps under the reset threshold: no slip, and SLIP_SEEN stays 0 throughout
+    start_run();
+    p = cycle + 10;
+    fork
+      begin
+        hop_at(p, lead++, zero, -1, 0);
+        p += HOP_SPACING;
+        set_codes(level, 6, -6, 9, -9);
+        hop_at(p, 70, level);
+        p += 2 * HOP_SPACING;
+        set_codes(code, -5, 5, 3, -3);
+        hop_at(p, 71, code);
+        p += 2 * HOP_SPACING;
+        hop_at(p, 70, level);
+      end
+      poll_slip_seen(p + 5 * HOP_SPACING + 20, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "run without slips");
+    join
+    stop_run();
+    wait_records();
+    expect_read(ADDR_STATUS, 32'd0, "STATUS after a run of settled records without slips");
+    check_statistics();
+    for (int c = 0; c < CHANNELS; c++)
+      check(statistics_count[c] >= 2 && statistics_slips[c] == 0,
+            $sformatf("channel %0d: %0d settled revisits and %0d slips, expected 2 or more and none", c,
+                      statistics_count[c], statistics_slips[c]));
+
+    // a low threshold and a step on one channel at a time: that channel slips when the dwell of 70 closes
+    low_threshold = 32'h0080_0000;
+    reg_write_word(ADDR_SLIP_THRESHOLD, low_threshold);
+    slip_threshold = low_threshold;
+    // two runs for each channel. The second series of reads starts one cycle later in each run, so that over the
+    // eight runs reads are performed in the cycles just before and just after the one that sets SLIP_SEEN.
+    for (int n = 0; n < 2 * CHANNELS; n++) begin
+      int k;
+      int unsigned slip_at;
+      k = n % CHANNELS;
+      start_run();
+      expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS after a run start");
+      level[k] += 40;
+      p = cycle + 10;
+      slip_at = p + 3 * HOP_SPACING + 6 + k;
+      fork
+        begin
+          hop_at(p, lead++, zero, -1, 0);
+          p += HOP_SPACING;
+          hop_at(p, 70, level);
+          p += 2 * HOP_SPACING;
+          hop_at(p, 71, code);
+        end
+        begin
+          poll_slip_seen(slip_at - 70, slip_at, slip_at, $sformatf("slip on channel %0d", k));
+          wait_cycle(slip_at - 35 + n);
+          poll_slip_seen(slip_at + 40, slip_at, slip_at, $sformatf("slip on channel %0d", k));
+        end
+      join
+      expect_read(ADDR_STATUS, 32'h0000_0019, "STATUS after a slip");
+      expect_read(ADDR_STATISTICS + 16'(8 * k + 6), 32'd1, $sformatf("SLIPS of channel %0d", k));
+
+      // writes that start no run leave it set
+      reg_write_word(ADDR_CONTROL, 32'd1);
+      expect_read(ADDR_STATUS, 32'h0000_0019, "STATUS after RUN written while running");
+      reg_write_word(ADDR_CONTROL, 32'd3);
+      reg_write_word(ADDR_SLIP_THRESHOLD, low_threshold);
+      expect_read(ADDR_STATUS, 32'h0000_0019, "STATUS after RUN and CLEAR written while running");
+      wait_cycles(HOP_SPACING);
+      stop_run();
+      expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS after the stop of a run with a slip");
+      wait_records();
+      check_statistics();
+      for (int c = 0; c < CHANNELS; c++)
+        check(statistics_slips[c] == (c == k), $sformatf("channel %0d: %0d slips with a step on channel %0d",
+                                                         c, statistics_slips[c], k));
+    end
+
+    // a slip in the dwell that the stop closes, and a run start written while that stop is pending
+    start_run();
+    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS after a run start");
+    level[2] += 40;
+    p = cycle + 10;
+    hop_at(p, lead++, zero, -1, 0);
+    p += HOP_SPACING;
+    hop_at(p, 71, code);
+    p += 2 * HOP_SPACING;
+    hop_at(p, 70, level);
+    wait_cycles(2 * HOP_SPACING);
+    request_stop();
+    stop_ack = ack_rise_cycle;
+    reg_write_word(ADDR_CONTROL, 32'd1);
+    check(request_cycle >= stop_ack + 1 + 5 + 2, "the run start was written before the slip of the stopped dwell");
+    reg_read(ADDR_STATUS, data);
+    check(data[4] === 1'b1 && data[0] === 1'b1, $sformatf("STATUS %h after a run start written during a pending stop", data));
+    await_stop();
+    expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS after the run has stopped");
+    wait_records();
+    check_statistics();
+    check(statistics_slips[2] == 1, $sformatf("%0d slips on channel 2 in the stopped dwell", statistics_slips[2]));
+
+    // a slip whose record is dropped at a full FIFO still advances SLIPS and sets it. res_ready goes low only after
+    // the lead's records have left, because the first record gives the bench the run's time origin.
+    start_run();
+    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS after a run start");
+    level[1] += 40;
+    p = cycle + 10;
+    hop_at(p, lead++, zero, -1, 0);
+    p += HOP_SPACING;
+    hop_at(p, 71, code);
+    wait_cycle(p + 12);
+    ready_mode = 2;
+    p += 2 * HOP_SPACING;
+    hop_at(p, 71, code);
+    p += 2 * HOP_SPACING;
+    hop_at(p, 70, level);
+    p += 2 * HOP_SPACING;
+    hop_at(p, 71, code);
+    wait_cycles(20);
+    expect_read(ADDR_RECORDS_DROPPED, 32'd4, "RECORDS_DROPPED with res_ready low");
+    expect_read(ADDR_STATUS, 32'h0000_0019, "STATUS after a slip in a dropped record");
+    for (int c = 0; c < CHANNELS; c++)
+      expect_read(ADDR_STATISTICS + 16'(8 * c + 6), 32'(c == 1), $sformatf("SLIPS of channel %0d after a dropped slip on channel 1", c));
+    ready_mode = 0;
+    stop_run();
+    wait_records();
+    check_counters();
+    expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS after the run has stopped");
+
+    // while stopped, a register-port reset and writes that have no effect leave it set
+    to_half_ns();
+    reg_reset_pulse(320.0);
+    expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS after a register-port reset");
+    reg_write_word(ADDR_CONTROL, 32'd0);
+    reg_write_word(ADDR_CONTROL, 32'd4);
+    expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS after writes of CONTROL without RUN or CLEAR");
+
+    // CLEAR clears it, and the clear written again by clear_stores while clearing is ignored
+    reg_write_word(ADDR_CONTROL, 32'd2);
+    expect_read(ADDR_STATUS, 32'h0000_0004, "STATUS while clearing");
+    clear_stores();
+    expect_read(ADDR_STATUS, 32'd0, "STATUS after the clear");
+
+    // a core reset of minimum length in mid-run clears it; after the clear every state is visited first again
+    lead = 80;
+    start_run();
+    p = cycle + 10;
+    hop_at(p, lead, zero, -1, 0);
+    p += HOP_SPACING;
+    hop_at(p, 70, zero);
+    p += 2 * HOP_SPACING;
+    hop_at(p, 71, zero);
+    p += 2 * HOP_SPACING;
+    set_codes(code, 0, 0, 0, 40);
+    hop_at(p, 70, code);
+    p += 2 * HOP_SPACING;
+    hop_at(p, 71, zero);
+    wait_cycles(20);
+    expect_read(ADDR_STATUS, 32'h0000_0019, "STATUS after a slip on channel 3");
+    wait_records();
+    to_half_ns();
+    core_reset_pulse(120.0);
+    slip_threshold = SLIP_THRESHOLD_RESET;
+    expect_read(ADDR_STATUS, 32'd0, "STATUS after a core reset");
+    expect_read(ADDR_CONTROL, 32'd0, "CONTROL after a core reset");
+    expect_read(ADDR_STATISTICS + 16'(8 * 3 + 6), 32'd0, "SLIPS of channel 3 after a core reset");
+    expect_read(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS after a core reset between transfers");
+  endtask
