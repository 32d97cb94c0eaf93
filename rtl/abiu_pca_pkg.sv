package abiu_pca_pkg;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_GAINS = 16'h0003;
  localparam logic [15:0] ADDR_SETTLE_THRESHOLD = 16'h0004;
  localparam logic [15:0] ADDR_SETTLE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_SLIP_THRESHOLD = 16'h0006;
  localparam logic [15:0] ADDR_SAMPLE_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_HOPS_ACCEPTED = 16'h0009;
  localparam logic [15:0] ADDR_HOPS_IGNORED = 16'h000A;
  localparam logic [15:0] ADDR_MISSING_SAMPLES = 16'h000B;
  localparam logic [15:0] ADDR_RECORDS_DROPPED = 16'h000C;
  localparam logic [15:0] ADDR_ACCESSES_REFUSED = 16'h000D;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'hFF00;

  localparam logic [31:0] ID_BASE = 32'h5CA0_0000;

  // reset values
  localparam logic [4:0] RESET_KP_SHIFT = 5'd2;
  localparam logic [4:0] RESET_KI_SHIFT = 5'd12;
  localparam logic [31:0] RESET_SETTLE_THRESHOLD = 32'h0040_0000;
  localparam logic [5:0] RESET_SETTLE_COUNT = 6'd8;
  localparam logic [31:0] RESET_SLIP_THRESHOLD = 32'h1000_0000;

  // memories behind the solver's port-0 arbitration
  localparam logic [1:0] TARGET_FREQ = 2'd0;
  localparam logic [1:0] TARGET_STORE = 2'd1;
  localparam logic [1:0] TARGET_HIST = 2'd2;

  // hop sequence, in cycles after the action cycle of the hop
  localparam logic [4:0] STEP_WRITE_BACK = 5'd1;
  localparam logic [4:0] STEP_STORE_READ = 5'd2;
  localparam logic [4:0] STEP_PRODUCT = 5'd2;
  localparam logic [4:0] STEP_ADD = 5'd11;
  localparam logic [4:0] STEP_RELOAD = 5'd16;
  localparam logic [4:0] STEP_RESUME = 5'd21;

  localparam logic [6:0] HOP_SPACING = 7'd64;

  // 32-bit increment whose carries come from 4-bit group terms, so that the
  // counters do not become a 32-stage ripple chain
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [7:0] group_full;
    logic [31:0] carry;
    for (int g = 0; g < 8; g++) begin
      group_full[g] = &value[4*g +: 4];
    end
    for (int i = 0; i < 32; i++) begin
      carry[i] = 1'b1;
      for (int g = 0; g < i / 4; g++) begin
        carry[i] = carry[i] & group_full[g];
      end
      for (int j = 4 * (i / 4); j < i; j++) begin
        carry[i] = carry[i] & value[j];
      end
    end
    return value ^ carry;
  endfunction

endpackage
