`timescale 1ns/1ps

// starts the netlist from unknown state, applies both resets in operation and checks that no control output is unknown
// from the release on; +core_period=<ns> sets the core clock
module reset_state_tb;
  localparam int RESET_CYCLES = 8;
  localparam int WATCHED_CYCLES = 64;

`include "netlist_ports.svh"

  real core_period;
  int unknown;

  initial begin
    if (!$value$plusargs("core_period=%f", core_period)) core_period = 12.0;
    forever #(core_period / 2) clk_core = ~clk_core;
  end
  always #20 clk_reg = ~clk_reg;

  logic [31:0] status;

  task automatic wait_ack(logic level);
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge clk_reg);
      if (reg_ack === level) return;
    end
    unknown++;
    $display("reset: reg_ack never went %b on a STATUS read", level);
  endtask

  task automatic watch(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("reset: %s is unknown at %0t", name, $time);
    end
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    unknown = 0;
    repeat (RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (WATCHED_CYCLES) begin
      @(negedge clk_core);
      watch("reg_ack", reg_ack);
      watch("res_valid", res_valid);
      watch("s_axis_tready", s_axis_tready);
      watch("raw_out_valid", raw_out_valid);
      for (int chain = 0; chain < 8; chain++) begin
        watch($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end

    // STATUS read over the register port: every bit is known, the metal revision's SLIP_SEEN flop included, which
    // only a clock edge in reset clears
    @(negedge clk_reg);
    reg_addr = 16'h0002;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait_ack(1'b1);
    status = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait_ack(1'b0);
    if ($isunknown(status) || status !== 32'd0) begin
      unknown++;
      $display("reset: STATUS reads %b after the resets", status);
    end

    if (unknown == 0) begin
      $display("reset: pass  reg_ack, res_valid, s_axis_tready, raw_out_valid and scan_out known for %0d core cycles after the resets, STATUS reads 0",
               WATCHED_CYCLES);
    end else begin
      $display("reset: FAIL  %0d unknown samples of the control outputs or STATUS after the resets", unknown);
      $error("reset: control outputs or STATUS unknown after reset");
    end
    $finish;
  end
endmodule
