module reg_port
  import abiu_pca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata
);

  logic req_q;
  logic write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic core_up;
  logic [1:0] core_down_stages;
  logic core_down;
  logic ack_seen;
  logic aborted;
  logic idle;
  logic local_access;
  logic start;

  // port registers
  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // core-in-reset flag
  // set at once by the core reset and released through its own synchronizer
  reset_sync u_core_flag_sync (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_up),
    .rst_n_synced ()
  );

  // two more stages, so that state, acknowledge and abort all see the same value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_down_stages <= 2'b11;
    end else begin
      core_down_stages <= {core_down_stages[0], ~core_up};
    end
  end

  assign core_down = core_down_stages[1];

  // core acknowledge, held high in reset
  // the core keeps its level high while it finishes an access whose request a reset dropped, so no transfer
  // starts after a reset before the core is idle, however long that access waits
  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // a core transfer starts only with the core out of reset and its last acknowledge gone
  assign local_access = addr_q == ADDR_PORT_STATUS;
  assign idle = !request && !reg_ack;
  assign start = idle && req_q && !local_access && !core_down && !ack_seen;

  // holding registers
  always_ff @(posedge clk) begin
    if (start) begin
      hold_write <= write_q;
      hold_addr <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

  // protocol
  // the request level marks a transfer waiting for the core, reg_ack one waiting for the master's release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      aborted <= 1'b0;
    end else if (idle) begin
      if (req_q && local_access) begin
        reg_ack <= 1'b1;
        reg_rdata <= write_q ? 32'd0 : {31'd0, aborted};
        if (write_q && wdata_q[0]) begin
          aborted <= 1'b0;
        end
      end else if (start) begin
        request <= 1'b1;
      end
    end else if (request) begin
      if (core_down) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= 32'd0;
        aborted <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= core_rdata;
      end
    end else if (!req_q && !ack_seen) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

endmodule
