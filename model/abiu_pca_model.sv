module abiu_pca_model #(
  parameter int CHANNELS = 4
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         hop_valid,
  input  logic [8:0]   hop_state,
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic [255:0] raw_in_data,
  input  logic         raw_in_valid,
  output logic [255:0] raw_out_data,
  output logic         raw_out_valid,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = 4;

  // responder states (clk_core)
  localparam int RESPONDER_IDLE = 0;
  localparam int RESPONDER_GRANT = 1;
  localparam int RESPONDER_DATA = 2;
  localparam int RESPONDER_ACK = 3;

  // protocol states (clk_reg)
  localparam int PORT_IDLE = 0;
  localparam int PORT_BUSY = 1;
  localparam int PORT_ACK = 2;

  // kinds of register-port access
  localparam int ACCESS_REGISTER = 0;
  localparam int ACCESS_FREQUENCY = 1;
  localparam int ACCESS_STORE = 2;
  localparam int ACCESS_HISTOGRAM = 3;
  localparam int ACCESS_TABLE = 4;

  assign scan_out = 8'h00;

  // memories
  logic [31:0] table_mem [2][256];
  logic [31:0] frequency_mem [512];
  logic [31:0] store_mem [LANES][512];
  logic [31:0] histogram_mem [256];

  // core reset synchronizer
  logic core_sync1;
  logic core_sync2;

  // registers
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [4:0]  kp_shift_used;
  logic [4:0]  ki_shift_used;
  logic [31:0] settle_threshold;
  logic [5:0]  settle_count;
  logic [31:0] slip_threshold;

  // run control
  logic        running;
  logic        stop_pending;
  logic        stop_closing;
  logic        clearing;
  logic [8:0]  clear_address;
  logic        dwell_open;
  logic        pi_on;
  int          spacing;
  logic [63:0] sample_count;
  logic [63:0] core_cycle;

  // counters
  logic [31:0] hops_accepted;
  logic [31:0] hops_ignored;
  logic [31:0] missing_samples;
  logic [31:0] records_dropped;
  logic [31:0] accesses_refused;

  // statistics
  logic [31:0] stat_count [LANES];
  logic [47:0] stat_sum [LANES];
  logic [63:0] stat_sumsq [LANES];
  logic [31:0] stat_worst [LANES];
  logic [31:0] stat_slips [LANES];
  logic [31:0] stat_first_visits [LANES];

  // hop and stop sequence
  logic        sequence_active;
  int          sequence_step;
  logic        sequence_opens;
  logic        sequence_closes;
  logic [8:0]  sequence_state;
  logic [31:0] sequence_time;
  logic [31:0] sequence_frequency;

  // open dwell
  logic [8:0]  open_state;
  logic [31:0] open_time;
  logic [63:0] open_cycle;
  logic [31:0] open_phase [LANES];
  logic        open_first [LANES];

  // closed dwell
  logic [8:0]  closed_state;
  logic [31:0] closed_time;
  logic [31:0] closed_length;
  logic        closed_stopped;
  logic [39:0] closed_offset [LANES];
  logic        closed_turn [LANES];
  logic        closed_settled [LANES];
  logic [15:0] closed_settle_time [LANES];
  logic        closed_missing [LANES];
  logic [31:0] closed_phase [LANES];
  logic        closed_first [LANES];
  logic [31:0] closed_advance [LANES];

  // loops
  logic [31:0] phase [LANES];
  logic [31:0] frequency [LANES];
  logic [31:0] integrator [LANES];
  logic [39:0] offset [LANES];
  logic        turn [LANES];
  logic [5:0]  settle_run [LANES];
  logic        settled [LANES];
  logic [15:0] update_index [LANES];
  logic [15:0] run_start [LANES];
  logic        missing [LANES];
  logic [31:0] detector [LANES][5];
  logic        detector_valid [LANES][5];
  logic [31:0] detector_in_phase [LANES][5];
  logic [31:0] detector_phase [LANES][5];
  logic [31:0] candidate [LANES];
  logic        candidate_given [LANES];

  // input port registers
  logic        hop_valid_q;
  logic [8:0]  hop_state_q;
  logic        tvalid_q;

  // result FIFO
  logic [127:0] fifo_record [8];
  int           fifo_count;

  // pass-through
  logic         pass_valid1;
  logic [255:0] pass_data1;

  // responder
  logic        level_sync1;
  logic        level_sync2;
  logic        armed;
  int          responder_state;
  int          memory_wait;
  logic [31:0] memory_data;
  logic        ack_level;
  logic [31:0] rdata_hold;

  // register port
  logic        reg_sync1;
  logic        reg_sync2;
  logic        core_flag1;
  logic        core_flag2;
  logic        core_flag3;
  logic        core_flag4;
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  int          port_state;
  logic        req_level;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync1;
  logic        ack_sync2;
  logic        aborted;

  // derotated sample {yq, yi} of a sample and a phase
  function automatic logic [63:0] derotate(logic [15:0] sample_i, logic [15:0] sample_q, logic [31:0] phase_now,
                                           logic [31:0] word);
    int c;
    int s;
    int cosine;
    int sine;
    int xi;
    int xq;
    int yi;
    int yq;
    c = int'($signed(word[31:16]));
    s = int'($signed(word[15:0]));
    case (phase_now[31:30])
      2'd0: begin cosine = c; sine = s; end
      2'd1: begin cosine = -s; sine = c; end
      2'd2: begin cosine = -c; sine = -s; end
      default: begin cosine = s; sine = -c; end
    endcase
    xi = int'($signed(sample_i));
    xq = int'($signed(sample_q));
    yi = xi * cosine + xq * sine;
    yq = xq * cosine - xi * sine;
    return {32'(yq), 32'(yi)};
  endfunction

  // detector value e(n) of a derotated sample
  function automatic logic [31:0] detect(logic [63:0] rotated);
    int yi;
    int yq;
    longint d;
    yi = int'($signed(rotated[31:0]));
    yq = int'($signed(rotated[63:32]));
    if (yi >= 0)
      d = longint'(yq);
    else if (yq >= 0)
      d = longint'(yq) - longint'(yi);
    else
      d = longint'(yq) + longint'(yi);
    return 32'(d >>> 1);
  endfunction

  function automatic logic [31:0] magnitude(logic [31:0] value);
    return value[31] ? -value : value;
  endfunction

  // record of channel c of the closed dwell, judged against SLIP_THRESHOLD of the cycle it is offered in
  function automatic logic [127:0] closed_record(int c);
    logic [31:0] error;
    logic        slip;
    logic [15:0] settle_time;
    error = closed_offset[c][31:0];
    slip = closed_settled[c] && !closed_first[c] && (magnitude(error) > slip_threshold || closed_turn[c]);
    settle_time = closed_settled[c] ? closed_settle_time[c] : 16'hFFFF;
    return {closed_length, closed_time, settle_time, closed_stopped, closed_missing[c], slip, closed_first[c],
            closed_settled[c], 2'(c), closed_state, error};
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] address);
    int c;
    if (address >= 16'h0010 && address < 16'(16 + 8 * CHANNELS)) begin
      c = int'(address[5:3]) - 2;
      case (address[2:0])
        3'd0: return stat_count[c];
        3'd1: return stat_sum[c][31:0];
        3'd2: return {{16{stat_sum[c][47]}}, stat_sum[c][47:32]};
        3'd3: return stat_sumsq[c][31:0];
        3'd4: return stat_sumsq[c][63:32];
        3'd5: return stat_worst[c];
        3'd6: return stat_slips[c];
        default: return stat_first_visits[c];
      endcase
    end
    case (address)
      16'h0000: return 32'h5CA0_0000 + 32'(CHANNELS);
      16'h0001: return {30'd0, clearing, running};
      16'h0002: return {28'd0, dwell_open, clearing, stop_pending || stop_closing, running};
      16'h0003: return {19'd0, ki_shift, 3'd0, kp_shift};
      16'h0004: return settle_threshold;
      16'h0005: return {26'd0, settle_count};
      16'h0006: return slip_threshold;
      16'h0008: return sample_count[31:0];
      16'h0009: return hops_accepted;
      16'h000A: return hops_ignored;
      16'h000B: return missing_samples;
      16'h000C: return records_dropped;
      16'h000D: return accesses_refused;
      default: return 32'd0;
    endcase
  endfunction

  // memory behind an address, or a register (unmapped addresses included)
  function automatic int access_kind(logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h1200)
      return ACCESS_FREQUENCY;
    if (address >= 16'h2000 && address < 16'(16'h2000 + 512 * CHANNELS))
      return ACCESS_STORE;
    if (address >= 16'h3000 && address < 16'h3100)
      return ACCESS_HISTOGRAM;
    if (address >= 16'h4000 && address < 16'h4300)
      return ACCESS_TABLE;
    return ACCESS_REGISTER;
  endfunction

  // port 0 of a memory is left free by the hop sequence and the clear
  function automatic logic port_free(int kind);
    logic busy;
    busy = 1'b0;
    if (sequence_active) begin
      case (kind)
        ACCESS_FREQUENCY: busy = sequence_opens && sequence_step == 1;
        ACCESS_STORE: busy = (sequence_closes && sequence_step == 1) || (sequence_opens && sequence_step == 2);
        ACCESS_HISTOGRAM: begin
          for (int c = 0; c < CHANNELS; c++)
            if (sequence_closes && (sequence_step == 4 + 3 * c || sequence_step == 6 + 3 * c))
              busy = 1'b1;
        end
        default: busy = 1'b0;
      endcase
    end
    if (clearing && (kind == ACCESS_STORE || kind == ACCESS_HISTOGRAM))
      busy = 1'b1;
    return !busy;
  endfunction

  // reset values of the core
  task automatic reset_core();
    kp_shift <= 5'd2;
    ki_shift <= 5'd12;
    kp_shift_used <= 5'd2;
    ki_shift_used <= 5'd12;
    settle_threshold <= 32'h0040_0000;
    settle_count <= 6'd8;
    slip_threshold <= 32'h1000_0000;
    running <= 1'b0;
    stop_pending <= 1'b0;
    stop_closing <= 1'b0;
    clearing <= 1'b0;
    clear_address <= 9'd0;
    dwell_open <= 1'b0;
    pi_on <= 1'b0;
    spacing <= 64;
    sample_count <= 64'd0;
    core_cycle <= 64'd0;
    hops_accepted <= 32'd0;
    hops_ignored <= 32'd0;
    missing_samples <= 32'd0;
    records_dropped <= 32'd0;
    accesses_refused <= 32'd0;
    sequence_active <= 1'b0;
    sequence_step <= 0;
    sequence_opens <= 1'b0;
    sequence_closes <= 1'b0;
    for (int c = 0; c < LANES; c++) begin
      stat_count[c] <= 32'd0;
      stat_sum[c] <= 48'd0;
      stat_sumsq[c] <= 64'd0;
      stat_worst[c] <= 32'd0;
      stat_slips[c] <= 32'd0;
      stat_first_visits[c] <= 32'd0;
      phase[c] <= 32'd0;
      frequency[c] <= 32'd0;
      integrator[c] <= 32'd0;
      offset[c] <= 40'd0;
      turn[c] <= 1'b0;
      settle_run[c] <= 6'd0;
      settled[c] <= 1'b0;
      update_index[c] <= 16'd0;
      run_start[c] <= 16'd0;
      missing[c] <= 1'b0;
      for (int k = 0; k < 5; k++) begin
        detector[c][k] <= 32'd0;
        detector_valid[c][k] <= 1'b0;
        detector_in_phase[c][k] <= 32'd0;
        detector_phase[c][k] <= 32'd0;
      end
      candidate[c] <= 32'd0;
      candidate_given[c] <= 1'b0;
    end
    hop_valid_q <= 1'b0;
    hop_state_q <= 9'd0;
    tvalid_q <= 1'b0;
    fifo_count <= 0;
    res_valid <= 1'b0;
    pass_valid1 <= 1'b0;
    raw_out_valid <= 1'b0;
    // the synchronizer starts high so that arming needs a sampled low level
    level_sync1 <= 1'b1;
    level_sync2 <= 1'b1;
    armed <= 1'b0;
    responder_state <= RESPONDER_IDLE;
    memory_wait <= 0;
    ack_level <= 1'b0;
  endtask

  // core clock domain
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
      reset_core();
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
      if (!core_sync2 && !test_mode)
        reset_core();
      else
        core_step();
    end
  end

  // ready follows the synchronized reset itself, so it rises in the first cycle the core is out of reset
  assign s_axis_tready = test_mode ? rst_core_n : core_sync2;

  // data stages of the pass-through have no reset and are enabled by their incoming valid alone
  always @(posedge clk_core) begin
    if (raw_in_valid)
      pass_data1 <= raw_in_data;
    if (pass_valid1)
      raw_out_data <= pass_data1;
  end

  // one core cycle n: reads see the state of cycle n, writes give the state of n + 1
  task automatic core_step();
    logic        hop_accept;
    logic        stop_close;
    logic        dwell_close;
    logic        pi_update;
    logic        reload;
    logic [31:0] p;
    logic [31:0] i;
    logic [31:0] u;
    logic [39:0] new_offset;
    logic [5:0]  new_run;
    logic [31:0] e_used;
    logic        valid_used;
    logic [31:0] word;
    logic [63:0] rotated;
    logic [127:0] record;
    logic        offer;
    logic [127:0] queue [8];
    int          queue_count;
    logic [31:0] error;
    logic [15:0] error_high;
    int          bin;
    logic [7:0]  bin_address;
    logic [31:0] sum;
    int          kind;

    core_cycle <= core_cycle + 64'd1;

    // hop acceptance and stop close: a stop with no accepted hop closes in the first pending cycle
    hop_accept = hop_valid_q && running && !stop_pending && !stop_closing && spacing >= 64;
    stop_close = running && stop_pending && spacing >= 64;
    dwell_close = (hop_accept || stop_close) && dwell_open;
    pi_update = pi_on && !dwell_close;
    reload = sequence_active && sequence_opens && sequence_step == 16;

    if (hop_valid_q && !hop_accept)
      hops_ignored <= hops_ignored + 32'd1;
    if (hop_accept)
      hops_accepted <= hops_accepted + 32'd1;

    // the count is that of the sample acting in this cycle, and it keeps the number of samples after the stop
    if (running) begin
      sample_count <= sample_count + 64'd1;
      if (!tvalid_q)
        missing_samples <= missing_samples + 32'd1;
    end

    if (hop_accept)
      spacing <= 1;
    else if (spacing < 64)
      spacing <= spacing + 1;

    // capture of the closing dwell
    if (dwell_close) begin
      closed_state <= open_state;
      closed_time <= open_time;
      closed_length <= 32'(core_cycle - open_cycle);
      closed_stopped <= stop_close;
      for (int c = 0; c < LANES; c++) begin
        closed_offset[c] <= offset[c];
        closed_turn[c] <= turn[c];
        closed_settled[c] <= settled[c];
        closed_settle_time[c] <= run_start[c];
        closed_missing[c] <= missing[c];
        closed_phase[c] <= open_phase[c];
        closed_first[c] <= open_first[c];
        closed_advance[c] <= candidate_given[c] ? candidate[c] : offset[c][31:0];
      end
      pi_on <= 1'b0;
    end

    // sequence start: STATUS shows the dwell open from the cycle after the opening hop up to its close
    if (hop_accept) begin
      dwell_open <= 1'b1;
      open_state <= hop_state_q;
      open_time <= sample_count[31:0];
      open_cycle <= core_cycle;
      sequence_active <= 1'b1;
      sequence_step <= 1;
      sequence_opens <= 1'b1;
      sequence_closes <= dwell_open;
      sequence_state <= hop_state_q;
      sequence_time <= sample_count[31:0];
    end else if (stop_close) begin
      dwell_open <= 1'b0;
      stop_pending <= 1'b0;
      stop_closing <= 1'b1;
      sequence_active <= 1'b1;
      sequence_step <= 1;
      sequence_opens <= 1'b0;
      sequence_closes <= dwell_open;
    end else if (sequence_active) begin
      if (sequence_step == 63)
        sequence_active <= 1'b0;
      else
        sequence_step <= sequence_step + 1;
    end

    // sequence steps
    offer = 1'b0;
    record = '0;
    if (sequence_active) begin
      if (sequence_step == 1 && sequence_closes) begin
        for (int c = 0; c < CHANNELS; c++)
          if (closed_settled[c]) begin
            sum = (closed_phase[c] & ~32'd1) + closed_advance[c];
            store_mem[c][closed_state] <= {sum[31:1], 1'b1};
          end
      end
      if (sequence_step == 1 && sequence_opens)
        sequence_frequency <= frequency_mem[sequence_state];
      if (sequence_step == 2 && sequence_opens) begin
        for (int c = 0; c < CHANNELS; c++) begin
          open_phase[c] <= store_mem[c][sequence_state];
          open_first[c] <= !store_mem[c][sequence_state][0];
        end
      end
      if (sequence_closes) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (sequence_step == 4 + c) begin
            record = closed_record(c);
            offer = 1'b1;
            error = closed_offset[c][31:0];
            error_high = error[31:16];
            if (closed_settled[c] && !closed_first[c]) begin
              stat_count[c] <= stat_count[c] + 32'd1;
              stat_sum[c] <= stat_sum[c] + {{16{error[31]}}, error};
              stat_sumsq[c] <= stat_sumsq[c] + 64'(longint'($signed(error_high)) * longint'($signed(error_high)));
              if (magnitude(error) > stat_worst[c])
                stat_worst[c] <= magnitude(error);
              if (record[45])
                stat_slips[c] <= stat_slips[c] + 32'd1;
            end
            if (closed_first[c])
              stat_first_visits[c] <= stat_first_visits[c] + 32'd1;
          end
          // the histogram word is read in step 4 + 3c and written back in step 6 + 3c
          if (sequence_step == 6 + 3 * c) begin
            if (!closed_settled[c])
              bin = 63;
            else if (closed_settle_time[c] > 16'd62)
              bin = 62;
            else
              bin = int'(closed_settle_time[c]);
            bin_address = {2'(c), 6'(bin)};
            histogram_mem[bin_address] <= histogram_mem[bin_address] + 32'd1;
          end
        end
      end
      if (sequence_step == 20 && sequence_opens)
        pi_on <= 1'b1;
      if (sequence_step == 63 && stop_closing) begin
        running <= 1'b0;
        stop_closing <= 1'b0;
      end
    end

    // stage 4 shifts with the gains of its own cycle
    kp_shift_used <= kp_shift;
    ki_shift_used <= ki_shift;

    // tracking loops
    for (int c = 0; c < CHANNELS; c++) begin
      e_used = detector[c][3];
      valid_used = detector_valid[c][3];
      // the terms are shifted one cycle ahead of the update, with the gains of that cycle; the threshold is the update cycle's
      if (pi_update) begin
        p = 32'($signed(e_used) >>> kp_shift_used);
        i = 32'($signed(e_used) >>> ki_shift_used);
        u = integrator[c] + i + p;
        integrator[c] <= integrator[c] + i;
        new_offset = offset[c] + {{8{u[31]}}, u};
        offset[c] <= new_offset;
        if ($signed(new_offset) >= 40'sh01_0000_0000 || $signed(new_offset) < -40'sh01_0000_0000)
          turn[c] <= 1'b1;
        phase[c] <= phase[c] + frequency[c] + u;

        // store candidate O + r from the sample of the update before
        candidate[c] <= offset[c][31:0] + abiu_pca_ref_pkg::store_residual(detector_valid[c][4], detector_in_phase[c][4],
                                                                          detector[c][4], detector_phase[c][4], phase[c],
                                                                          frequency[c]);
        candidate_given[c] <= abiu_pca_ref_pkg::residual_given(detector_valid[c][4], detector_in_phase[c][4]);

        // settling
        if (valid_used && magnitude(e_used) <= settle_threshold) begin
          if (settle_run[c] == 6'd0)
            run_start[c] <= update_index[c];
          new_run = (settle_run[c] == 6'd63) ? 6'd63 : settle_run[c] + 6'd1;
          settle_run[c] <= new_run;
          // the status follows the count, also after a change of SETTLE_COUNT
          settled[c] <= new_run >= settle_count;
        end else begin
          settle_run[c] <= 6'd0;
          settled[c] <= 1'b0;
        end
        if (!valid_used)
          missing[c] <= 1'b1;
        if (update_index[c] != 16'hFFFE)
          update_index[c] <= update_index[c] + 16'd1;
      end else if (reload) begin
        phase[c] <= (open_phase[c] & ~32'd1) + sequence_frequency * (sequence_time + 32'd16);
        frequency[c] <= sequence_frequency;
        integrator[c] <= 32'd0;
        offset[c] <= 40'd0;
        turn[c] <= 1'b0;
        settle_run[c] <= 6'd0;
        settled[c] <= 1'b0;
        update_index[c] <= 16'd0;
        run_start[c] <= 16'd0;
        missing[c] <= 1'b0;
      end else begin
        phase[c] <= phase[c] + frequency[c];
      end

      // detector value of the sample at the pins now and the phase of this cycle
      word = table_mem[c / 2][phase[c][29:22]];
      rotated = derotate(s_axis_tdata[32 * c +: 16], s_axis_tdata[32 * c + 16 +: 16], phase[c], word);
      if (s_axis_tvalid) begin
        detector[c][0] <= detect(rotated);
        detector_in_phase[c][0] <= rotated[31:0];
      end else begin
        detector[c][0] <= 32'd0;
        detector_in_phase[c][0] <= 32'd0;
      end
      detector_valid[c][0] <= s_axis_tvalid;
      detector_phase[c][0] <= phase[c];
      for (int k = 1; k < 5; k++) begin
        detector[c][k] <= detector[c][k - 1];
        detector_valid[c][k] <= detector_valid[c][k - 1];
        detector_in_phase[c][k] <= detector_in_phase[c][k - 1];
        detector_phase[c][k] <= detector_phase[c][k - 1];
      end
    end

    // result FIFO
    queue = fifo_record;
    queue_count = fifo_count;
    if (res_valid && res_ready) begin
      for (int k = 0; k < 7; k++)
        queue[k] = queue[k + 1];
      queue_count = queue_count - 1;
    end
    if (offer) begin
      if (fifo_count == 8) begin
        records_dropped <= records_dropped + 32'd1;
      end else begin
        queue[queue_count] = record;
        queue_count = queue_count + 1;
      end
    end
    fifo_record <= queue;
    fifo_count <= queue_count;
    res_valid <= queue_count > 0;
    if (queue_count > 0)
      res_data <= queue[0];

    // clear
    if (clearing) begin
      for (int c = 0; c < CHANNELS; c++)
        store_mem[c][clear_address] <= 32'd0;
      if (clear_address < 9'd256)
        histogram_mem[clear_address[7:0]] <= 32'd0;
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511)
        clearing <= 1'b0;
    end

    // input port registers
    hop_valid_q <= hop_valid;
    hop_state_q <= hop_state;
    tvalid_q <= s_axis_tvalid;

    // pass-through valid stages
    pass_valid1 <= raw_in_valid;
    raw_out_valid <= pass_valid1;

    // responder: register writes come last so that a run start overrides the counters
    level_sync1 <= req_level;
    level_sync2 <= level_sync1;
    if (!level_sync2)
      armed <= 1'b1;
    kind = access_kind(hold_addr);
    case (responder_state)
      RESPONDER_IDLE: begin
        if (level_sync2 && armed) begin
          // a register access raises the acknowledge at the edge that performs it
          if (kind == ACCESS_REGISTER) begin
            rdata_hold <= hold_write ? 32'd0 : register_value(hold_addr);
            if (hold_write)
              write_register(hold_addr, hold_wdata);
            ack_level <= 1'b1;
            responder_state <= RESPONDER_ACK;
          // a read of the write-only window of both tables counts as a refused table read during a run
          end else if (running && (hold_write || kind == ACCESS_TABLE)) begin
            accesses_refused <= accesses_refused + 32'd1;
            rdata_hold <= 32'd0;
            ack_level <= 1'b1;
            responder_state <= RESPONDER_ACK;
          // granted in the first cycle that leaves the port free, acknowledged when the data is captured two cycles later
          end else if (port_free(kind)) begin
            memory_access(kind);
            memory_wait <= 2;
            responder_state <= RESPONDER_DATA;
          end else begin
            responder_state <= RESPONDER_GRANT;
          end
        end
      end
      // An access whose request level fell (a register-port reset) raises the acknowledge level at once and keeps it
      // up to the end, so that the port starts no new transfer, and loads no holding register, before the core is idle.
      RESPONDER_GRANT: begin
        if (port_free(kind)) begin
          memory_access(kind);
          memory_wait <= 2;
          responder_state <= RESPONDER_DATA;
        end
        if (!level_sync2)
          ack_level <= 1'b1;
      end
      RESPONDER_DATA: begin
        if (memory_wait == 1) begin
          rdata_hold <= hold_write ? 32'd0 : memory_data;
          ack_level <= 1'b1;
          responder_state <= RESPONDER_ACK;
        end else begin
          memory_wait <= memory_wait - 1;
        end
        if (!level_sync2)
          ack_level <= 1'b1;
      end
      default: begin
        if (!level_sync2) begin
          ack_level <= 1'b0;
          responder_state <= RESPONDER_IDLE;
        end
      end
    endcase
  endtask

  // a register-port memory access in the cycle of its grant
  task automatic memory_access(int kind);
    logic [8:0] index;
    int         c;
    index = hold_addr[8:0];
    memory_data <= 32'd0;
    case (kind)
      ACCESS_FREQUENCY: begin
        if (hold_write)
          frequency_mem[index] <= hold_wdata;
        else
          memory_data <= frequency_mem[index];
      end
      ACCESS_STORE: begin
        c = int'(hold_addr[10:9]);
        if (hold_write)
          store_mem[c][index] <= hold_wdata;
        else
          memory_data <= store_mem[c][index];
      end
      ACCESS_HISTOGRAM: begin
        if (hold_write)
          histogram_mem[index[7:0]] <= hold_wdata;
        else
          memory_data <= histogram_mem[index[7:0]];
      end
      default: begin
        case (hold_addr[9:8])
          2'd0: begin
            if (hold_write)
              table_mem[0][index[7:0]] <= hold_wdata;
            else
              memory_data <= table_mem[0][index[7:0]];
          end
          2'd1: begin
            if (hold_write)
              table_mem[1][index[7:0]] <= hold_wdata;
            else
              memory_data <= table_mem[1][index[7:0]];
          end
          default: begin
            if (hold_write) begin
              table_mem[0][index[7:0]] <= hold_wdata;
              table_mem[1][index[7:0]] <= hold_wdata;
            end
          end
        endcase
      end
    endcase
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    case (address)
      16'h0001: begin
        // CLEAR and RUN written together while stopped start the clear alone
        // a CLEAR written while clearing does not restart it
        if (data[1] && !running && !clearing) begin
          clearing <= 1'b1;
          clear_address <= 9'd0;
        end else if (data[0] && !running && !clearing) begin
          running <= 1'b1;
          stop_pending <= 1'b0;
          stop_closing <= 1'b0;
          dwell_open <= 1'b0;
          pi_on <= 1'b0;
          spacing <= 64;
          sample_count <= 64'd0;
          hops_accepted <= 32'd0;
          hops_ignored <= 32'd0;
          missing_samples <= 32'd0;
          records_dropped <= 32'd0;
          accesses_refused <= 32'd0;
          sequence_active <= 1'b0;
          for (int c = 0; c < LANES; c++) begin
            stat_count[c] <= 32'd0;
            stat_sum[c] <= 48'd0;
            stat_sumsq[c] <= 64'd0;
            stat_worst[c] <= 32'd0;
            stat_slips[c] <= 32'd0;
            stat_first_visits[c] <= 32'd0;
          end
        end else if (!data[0] && running && !stop_pending && !stop_closing) begin
          stop_pending <= 1'b1;
        end
      end
      16'h0003: begin
        kp_shift <= data[4:0];
        ki_shift <= data[12:8];
      end
      16'h0004: settle_threshold <= data;
      16'h0005: settle_count <= data[5:0];
      16'h0006: slip_threshold <= data;
      default: ;
    endcase
  endtask

  // core-in-reset flag, set at once by the core reset
  always @(posedge clk_reg or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_flag1 <= 1'b1;
      core_flag2 <= 1'b1;
    end else begin
      core_flag1 <= 1'b0;
      core_flag2 <= core_flag1;
    end
  end

  // data port registers carry no reset, the request's port register is reset with the protocol
  always @(posedge clk_reg) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // register-port clock domain
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_sync1 <= 1'b0;
      reg_sync2 <= 1'b0;
      reset_port();
    end else begin
      reg_sync1 <= 1'b1;
      reg_sync2 <= reg_sync1;
      if (!reg_sync2 && !test_mode)
        reset_port();
      else
        port_step();
    end
  end

  task automatic reset_port();
    req_q <= 1'b0;
    port_state <= PORT_IDLE;
    req_level <= 1'b0;
    // the acknowledge synchronizer is high in reset, so that a dropped access still under way holds off the next
    ack_sync1 <= 1'b1;
    ack_sync2 <= 1'b1;
    core_flag3 <= 1'b1;
    core_flag4 <= 1'b1;
    aborted <= 1'b0;
    reg_ack <= 1'b0;
    reg_rdata <= 32'd0;
  endtask

  task automatic port_step();
    req_q <= reg_req;
    ack_sync1 <= ack_level;
    ack_sync2 <= ack_sync1;
    core_flag3 <= core_flag2;
    core_flag4 <= core_flag3;
    case (port_state)
      PORT_IDLE: begin
        if (req_q) begin
          if (addr_q == 16'hFF00) begin
            reg_rdata <= write_q ? 32'd0 : {31'd0, aborted};
            if (write_q && wdata_q[0])
              aborted <= 1'b0;
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end else if (!core_flag4 && !ack_sync2) begin
            hold_write <= write_q;
            hold_addr <= addr_q;
            hold_wdata <= wdata_q;
            req_level <= 1'b1;
            port_state <= PORT_BUSY;
          end
        end
      end
      PORT_BUSY: begin
        // the core-in-reset flag takes precedence over an acknowledge seen in the same cycle
        if (core_flag4) begin
          reg_rdata <= 32'd0;
          aborted <= 1'b1;
          reg_ack <= 1'b1;
          req_level <= 1'b0;
          port_state <= PORT_ACK;
        end else if (ack_sync2) begin
          reg_rdata <= rdata_hold;
          reg_ack <= 1'b1;
          req_level <= 1'b0;
          port_state <= PORT_ACK;
        end
      end
      // the read data returns to 0 with the acknowledge
      default: begin
        if (!req_q && !ack_sync2) begin
          reg_ack <= 1'b0;
          reg_rdata <= 32'd0;
          port_state <= PORT_IDLE;
        end
      end
    endcase
  endtask

endmodule
