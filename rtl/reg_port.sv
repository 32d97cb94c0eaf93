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

  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic core_up;
  logic [1:0] core_down_stages;
  logic core_down;
  logic ack_seen;
  logic aborted;
  logic local_access;
  logic start;

  // core-in-reset flag
  // set at once by the core reset and released through its own synchronizer
  reset_sync u_core_flag_sync (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_up)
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

  // core acknowledge, held high in reset so that idle waits for the real level
  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  assign local_access = reg_addr == ADDR_PORT_STATUS;
  assign start = state == IDLE && reg_req && !ack_seen && (local_access || !core_down);

  // holding registers
  always_ff @(posedge clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // protocol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      aborted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && local_access) begin
            state <= LOCAL;
          end else if (start) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end

        LOCAL: begin
          state <= DONE;
          reg_ack <= 1'b1;
          reg_rdata <= hold_write ? 32'd0 : {31'd0, aborted};
          if (hold_write && hold_wdata[0]) begin
            aborted <= 1'b0;
          end
        end

        WAIT: begin
          if (core_down) begin
            state <= DONE;
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= 32'd0;
            aborted <= 1'b1;
          end else if (ack_seen) begin
            state <= DONE;
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
          end
        end

        DONE: begin
          if (!reg_req && !ack_seen) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
