module phase_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        close,
  input  logic [31:1] advance,
  input  logic        write_back,
  input  logic [8:0]  old_state,
  input  logic        read,
  input  logic [8:0]  new_state,
  input  logic        add,
  input  logic [31:0] product,
  output logic [31:0] prediction,
  output logic        visited,

  input  logic        ext_en,
  input  logic        ext_we,
  input  logic [8:0]  ext_addr,
  input  logic [31:0] ext_wdata,
  output logic [31:0] ext_rdata
);

  logic read_pending;
  logic [31:0] opened;
  logic [31:1] updated;
  logic [31:0] rdata;
  logic port_en;
  logic port_we;
  logic [8:0] port_addr;
  logic [31:0] port_wdata;

  // stored phase plus the dwell's offset and store residual, formed at the close so that the write-back a cycle later
  // drives the macro from a register; bit 0 of the sum is the advance's own and is replaced by the flag
  logic close_clock;

  clock_gate u_close_gate (
    .clk(clk),
    .enable(close),
    .scan_en(scan_en),
    .gclk(close_clock)
  );

  always_ff @(posedge close_clock) begin
    updated <= opened[31:1] + advance;
  end

  // port 0: write-back and read of the hop sequence, otherwise clear or register port
  assign port_en = write_back || read || ext_en;
  assign port_we = write_back || (!read && ext_en && ext_we);
  assign port_addr = write_back ? old_state : (read ? new_state : ext_addr);
  assign port_wdata = write_back ? {updated, 1'b1} : ext_wdata;

  sram_512x32 u_mem (
    .clk    (clk),
    .en0    (port_en),
    .we0    (port_we),
    .addr0  (port_addr),
    .wdata0 (port_wdata),
    .rdata0 (rdata),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  // register-port read data, registered beside the macro so that only a whole cycle crosses to the register file
  always_ff @(posedge clk) begin
    ext_rdata <= rdata;
  end

  // P(s) of the open dwell, kept for its write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      opened <= rdata;
    end
  end

  assign visited = opened[0];

  // prediction for the reload
  always_ff @(posedge clk) begin
    if (add) begin
      prediction <= {opened[31:1], 1'b0} + product;
    end
  end

endmodule
