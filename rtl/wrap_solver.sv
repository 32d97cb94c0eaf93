module wrap_solver
  import abiu_pca_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   hop_valid,
  input  logic [8:0]             hop_state,
  input  logic                   sample_valid,

  input  logic                   control_write,
  input  logic [1:0]             control_value,
  output logic                   run_start,
  output logic                   running,
  output logic                   stop_pending,
  output logic                   clearing,
  output logic                   dwell_open,
  output logic [31:0]            sample_count,
  output logic                   hop_accepted,
  output logic                   hop_ignored,
  output logic                   sample_missing,
  input  logic [31:0]            slip_threshold,

  output logic                   loop_reload_next,
  output logic                   loop_resume_next,
  output logic                   loop_hop_close_next,
  output logic                   loop_stop_close_next,
  output logic                   loop_window_next,
  input  logic [32*CHANNELS-1:0] cap_error,
  input  logic [CHANNELS-1:0]    cap_turn,
  input  logic [CHANNELS-1:0]    cap_settled,
  input  logic [CHANNELS-1:0]    cap_missing,
  input  logic [16*CHANNELS-1:0] cap_settle_time,

  output logic [CHANNELS-1:0]    store_write_back,
  output logic [8:0]             store_old_state,
  output logic                   store_read,
  output logic [8:0]             store_new_state,
  output logic                   store_add,
  input  logic [CHANNELS-1:0]    store_visited,
  output logic [CHANNELS-1:0]    store_ext_en,
  output logic                   store_ext_we,
  output logic [8:0]             store_ext_addr,
  output logic [31:0]            store_ext_wdata,

  output logic                   freq_en,
  output logic                   freq_we,
  output logic [8:0]             freq_addr,
  output logic [31:0]            freq_wdata,

  output logic                   product_start,
  output logic [31:0]            product_multiplier,

  output logic                   record_valid,
  output logic [127:0]           record,
  output logic                   record_next,
  output logic [15:0]            record_next_high,

  output logic                   hist_read,
  output logic                   hist_write,
  output logic [7:0]             hist_addr,
  output logic                   hist_ext_en,
  output logic                   hist_ext_we,
  output logic [7:0]             hist_ext_addr,
  output logic [31:0]            hist_ext_wdata,

  input  logic                   mem_request,
  input  logic [1:0]             mem_target,
  input  logic [1:0]             mem_store,
  input  logic                   mem_write,
  input  logic [8:0]             mem_addr,
  input  logic [31:0]            mem_wdata,
  output logic                   mem_grant
);

  logic clear_start;
  logic stop_request;
  logic stop_close;
  logic close_event;
  logic loop_close;
  logic closing;
  logic spacing_met;
  logic [6:0] spacing;
  logic running_next;
  logic stop_pending_next;
  logic closing_next;
  logic dwell_open_next;
  logic [6:0] spacing_next;

  logic [8:0] open_state;
  logic [31:0] t_open;
  logic [31:0] length;

  logic [8:0] cap_state;
  logic [31:0] cap_t_open;
  logic [31:0] cap_length;
  logic cap_stopped;
  logic [CHANNELS-1:0] cap_first;

  logic [4:0] step;
  logic seq_hop;
  logic seq_close;
  logic pi_window;
  logic [4:0] step_next;
  logic seq_hop_next;
  logic seq_close_next;
  logic pi_window_next;
  logic [27:0] product_multiplier_high;
  logic freq_read;
  logic store_busy;

  logic [6*CHANNELS-1:0] settle_bins;
  logic [1:0] hist_channel;
  logic [5:0] hist_bin;

  logic record_step;
  logic [1:0] record_channel;
  logic [31:0] record_error;
  logic record_turn;
  logic record_settled;
  logic record_missing;
  logic record_first;
  logic [15:0] record_settle_time;
  logic [31:0] record_magnitude;
  logic record_slip;

  logic [8:0] clear_addr;
  logic reg_freq;
  logic reg_store;
  logic reg_hist;

  // run control
  assign run_start = control_write && control_value[0] && !control_value[1] && !running && !clearing;
  assign clear_start = control_write && control_value[1] && !running && !clearing;
  assign stop_request = control_write && !control_value[0] && running && !stop_pending;

  // hop acceptance
  assign spacing_met = spacing == HOP_SPACING;
  assign hop_accepted = hop_valid && running && !stop_pending && spacing_met;
  assign hop_ignored = hop_valid && !hop_accepted;
  assign stop_close = stop_pending && !closing && spacing_met;
  assign close_event = hop_accepted || stop_close;
  assign sample_missing = running && !sample_valid;

  // the run state is kept as next state and register, because the loop controls are decoded from the next state
  always_comb begin
    running_next = running;
    stop_pending_next = stop_pending;
    closing_next = closing;
    dwell_open_next = dwell_open;
    spacing_next = spacing;
    if (run_start) begin
      running_next = 1'b1;
      stop_pending_next = 1'b0;
      closing_next = 1'b0;
      dwell_open_next = 1'b0;
      spacing_next = HOP_SPACING;
    end else begin
      if (close_event) begin
        spacing_next = 7'd1;
      end else if (!spacing_met) begin
        spacing_next = spacing + 7'd1;
      end

      if (hop_accepted) begin
        dwell_open_next = 1'b1;
      end else if (stop_close) begin
        dwell_open_next = 1'b0;
      end

      // the run ends 64 cycles after the closing capture, when its records are out
      if (closing && spacing == HOP_SPACING - 7'd1) begin
        running_next = 1'b0;
        stop_pending_next = 1'b0;
        closing_next = 1'b0;
      end else if (stop_close) begin
        closing_next = 1'b1;
      end else if (stop_request) begin
        stop_pending_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stop_pending <= 1'b0;
      closing <= 1'b0;
      dwell_open <= 1'b0;
      spacing <= HOP_SPACING;
    end else begin
      running <= running_next;
      stop_pending <= stop_pending_next;
      closing <= closing_next;
      dwell_open <= dwell_open_next;
      spacing <= spacing_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
    end else if (run_start) begin
      sample_count <= 32'd0;
    end else if (running) begin
      sample_count <= increment(sample_count);
    end
  end

  // open dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_state <= 9'd0;
      t_open <= 32'd0;
      length <= 32'd0;
    end else if (hop_accepted) begin
      open_state <= hop_state;
      t_open <= sample_count;
      length <= 32'd1;
    end else if (dwell_open) begin
      length <= increment(length);
    end
  end

  // capture of the closed dwell
  assign loop_close = close_event && dwell_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_state <= 9'd0;
      cap_t_open <= 32'd0;
      cap_length <= 32'd0;
      cap_stopped <= 1'b0;
      cap_first <= '0;
    end else if (loop_close) begin
      cap_state <= open_state;
      cap_t_open <= t_open;
      cap_length <= length;
      cap_stopped <= stop_close;
      cap_first <= ~store_visited;
    end
  end

  // hop sequence
  always_comb begin
    step_next = step;
    seq_hop_next = seq_hop;
    seq_close_next = seq_close;
    if (close_event) begin
      step_next = 5'd1;
      seq_hop_next = hop_accepted;
      seq_close_next = dwell_open;
    end else if (step == STEP_RESUME) begin
      step_next = 5'd0;
    end else if (step != 5'd0) begin
      step_next = step + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
      seq_hop <= 1'b0;
      seq_close <= 1'b0;
    end else begin
      step <= step_next;
      seq_hop <= seq_hop_next;
      seq_close <= seq_close_next;
    end
  end

  assign freq_read = step == STEP_WRITE_BACK && seq_hop;
  assign store_read = step == STEP_STORE_READ && seq_hop;
  assign store_busy = (step == STEP_WRITE_BACK && seq_close) || store_read;
  assign store_old_state = cap_state;
  assign store_new_state = open_state;
  assign product_start = step == STEP_PRODUCT && seq_hop;
  assign product_multiplier_high = 28'(increment({4'd0, t_open[31:4]}));
  assign product_multiplier = {product_multiplier_high, t_open[3:0]};
  assign store_add = step == STEP_ADD && seq_hop;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_write_back
    assign store_write_back[c] = step == STEP_WRITE_BACK && seq_close && cap_settled[c];
  end

  // PI updates from the resume cycle up to the cycle before the close
  always_comb begin
    pi_window_next = pi_window;
    if (loop_close) begin
      pi_window_next = 1'b0;
    end else if (step == STEP_RESUME - 5'd1 && seq_hop) begin
      pi_window_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_window <= 1'b0;
    end else begin
      pi_window <= pi_window_next;
    end
  end

  // loop controls of the next cycle, registered beside the loops
  // a hop acts in the cycle in which its port register holds it, so the loops form its close themselves,
  // from that register and the registered condition that a hop then closes the dwell
  assign loop_reload_next = step_next == STEP_RELOAD && seq_hop_next;
  assign loop_resume_next = step_next == STEP_RESUME && seq_hop_next;
  assign loop_hop_close_next = running_next && !stop_pending_next && spacing_next == HOP_SPACING && dwell_open_next;
  assign loop_stop_close_next = stop_pending_next && !closing_next && spacing_next == HOP_SPACING && dwell_open_next;
  assign loop_window_next = pi_window_next && !loop_stop_close_next;

  // histogram settle_bins of the closed dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_bins <= '0;
    end else if (step == STEP_WRITE_BACK && seq_close) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!cap_settled[c]) begin
          settle_bins[6*c +: 6] <= 6'd63;
        end else if (cap_settle_time[16*c +: 16] > 16'd62) begin
          settle_bins[6*c +: 6] <= 6'd62;
        end else begin
          settle_bins[6*c +: 6] <= cap_settle_time[16*c +: 6];
        end
      end
    end
  end

  // histogram read-modify-write, channel c reads in h+4+3c and writes in h+6+3c
  always_comb begin
    hist_read = 1'b0;
    hist_write = 1'b0;
    hist_channel = 2'd0;
    case (step)
      5'd4: begin
        hist_read = 1'b1;
        hist_channel = 2'd0;
      end
      5'd6: begin
        hist_write = 1'b1;
        hist_channel = 2'd0;
      end
      5'd7: begin
        hist_read = 1'b1;
        hist_channel = 2'd1;
      end
      5'd9: begin
        hist_write = 1'b1;
        hist_channel = 2'd1;
      end
      5'd10: begin
        hist_read = 1'b1;
        hist_channel = 2'd2;
      end
      5'd12: begin
        hist_write = 1'b1;
        hist_channel = 2'd2;
      end
      5'd13: begin
        hist_read = CHANNELS > 3;
        hist_channel = 2'd3;
      end
      5'd15: begin
        hist_write = CHANNELS > 3;
        hist_channel = 2'd3;
      end
      default: begin
      end
    endcase
    if (!seq_close) begin
      hist_read = 1'b0;
      hist_write = 1'b0;
    end
  end

  always_comb begin
    hist_bin = 6'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (hist_channel == 2'(c)) begin
        hist_bin = settle_bins[6*c +: 6];
      end
    end
  end

  assign hist_addr = {hist_channel, hist_bin};

  // record of channel c, assembled in h+3+c and offered in h+4+c
  assign record_channel = 2'(step - 5'd3);
  assign record_step = seq_close && step >= 5'd3 && step < 5'(3 + CHANNELS);

  always_comb begin
    record_error = 32'd0;
    record_turn = 1'b0;
    record_settled = 1'b0;
    record_missing = 1'b0;
    record_first = 1'b0;
    record_settle_time = 16'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (record_channel == 2'(c)) begin
        record_error = cap_error[32*c +: 32];
        record_turn = cap_turn[c];
        record_settled = cap_settled[c];
        record_missing = cap_missing[c];
        record_first = cap_first[c];
        record_settle_time = cap_settle_time[16*c +: 16];
      end
    end
  end

  // the statistics square the upper half of the error one cycle ahead of the record
  assign record_next = record_step;
  assign record_next_high = record_error[31:16];

  assign record_magnitude = record_error[31] ? 32'd0 - record_error : record_error;
  assign record_slip = record_settled && !record_first && (record_magnitude > slip_threshold || record_turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_step;
    end
  end

  always_ff @(posedge clk) begin
    if (record_step) begin
      record[31:0] <= record_error;
      record[40:32] <= cap_state;
      record[42:41] <= record_channel;
      record[43] <= record_settled;
      record[44] <= record_first;
      record[45] <= record_slip;
      record[46] <= record_missing;
      record[47] <= cap_stopped;
      record[63:48] <= record_settle_time;
      record[95:64] <= cap_t_open;
      record[127:96] <= cap_length;
    end
  end

  // clear of the stores and the histogram
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= 9'd0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_addr <= 9'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  // port 0: hop sequence first, then the clear, then the register port
  always_comb begin
    mem_grant = 1'b0;
    if (mem_request) begin
      case (mem_target)
        TARGET_FREQ: mem_grant = !freq_read;
        TARGET_STORE: mem_grant = !clearing && !store_busy;
        default: mem_grant = !clearing && !hist_read && !hist_write;
      endcase
    end
  end

  assign reg_freq = mem_grant && mem_target == TARGET_FREQ;
  assign reg_store = mem_grant && mem_target == TARGET_STORE;
  assign reg_hist = mem_grant && mem_target == TARGET_HIST;

  assign freq_en = freq_read || reg_freq;
  assign freq_we = reg_freq && mem_write;
  assign freq_addr = freq_read ? open_state : mem_addr;
  assign freq_wdata = mem_wdata;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_store_port
    assign store_ext_en[c] = clearing || (reg_store && mem_store == 2'(c));
  end

  assign store_ext_we = clearing || mem_write;
  assign store_ext_addr = clearing ? clear_addr : mem_addr;
  assign store_ext_wdata = clearing ? 32'd0 : mem_wdata;

  assign hist_ext_en = (clearing && !clear_addr[8]) || reg_hist;
  assign hist_ext_we = clearing || mem_write;
  assign hist_ext_addr = clearing ? clear_addr[7:0] : mem_addr[7:0];
  assign hist_ext_wdata = clearing ? 32'd0 : mem_wdata;

endmodule
