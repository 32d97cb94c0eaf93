`timescale 1ns/1ps

// shifts a pseudo-random stream through every chain of the netlist and compares what leaves each scan output with what
// entered its scan input a chain length earlier; +length<N>=<flops> gives each chain's length
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int COMPARED = 96;
  localparam real PERIOD = 40.0;

`include "netlist_ports.svh"

  int length [CHAINS];
  int longest;
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];
  logic [31:0] state [CHAINS];

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg = ~clk_reg;

  initial begin
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("scan: no length for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      errors[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
    end

    // a new bit enters each chain in the middle of every cycle; cycle k's bit must leave after length more edges
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && compared[chain] < COMPARED) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors[chain]++;
          end
          compared[chain]++;
        end
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && unknown[chain] == 0 && compared[chain] == COMPARED) begin
        $display("scan: pass  chain %0d, %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        $display("scan: FAIL  chain %0d, %0d flops, %0d of %0d bits wrong, %0d unknown", chain, length[chain],
                 errors[chain], compared[chain], unknown[chain]);
        $error("scan: chain %0d does not shift", chain);
      end
    end
    $finish;
  end
endmodule
