module abiu_pca #(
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
  // the chains are stitched into scan_in and scan_out after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic rst_core;
  logic core_release;
  logic rst_reg;

  logic [127:0] sample_data;
  logic sample_valid;
  logic hop_event;
  logic [8:0] hop_event_state;

  logic request;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic acknowledge;
  logic [31:0] core_rdata;

  logic control_write;
  logic [1:0] control_value;
  logic run_start;
  logic running;
  logic stop_pending;
  logic clearing;
  logic dwell_open;
  logic [31:0] sample_count;
  logic hop_accepted;
  logic hop_ignored;
  logic sample_missing;
  logic record_dropped;

  logic [4:0] kp_shift;
  logic [4:0] ki_shift;
  logic [31:0] settle_threshold;
  logic [5:0] settle_count;
  logic [31:0] slip_threshold;

  logic loop_reload_next;
  logic loop_resume_next;
  logic loop_hop_close_next;
  logic loop_stop_close_next;
  logic loop_window_next;
  logic [1:0] tile_reload;
  logic [1:0] tile_resume;
  logic [1:0] tile_hop_close;
  logic [1:0] tile_stop_close;
  logic [1:0] tile_window;
  logic [1:0] tile_close;
  logic [1:0] tile_pi_enable;
  logic [7:0] table_addr [4];
  logic [31:0] table_data [4];
  logic [32*CHANNELS-1:0] cap_error;
  logic [CHANNELS-1:0] cap_turn;
  logic [CHANNELS-1:0] cap_settled;
  logic [CHANNELS-1:0] cap_missing;
  logic [16*CHANNELS-1:0] cap_settle_time;
  logic [31*CHANNELS-1:0] advance;

  logic [CHANNELS-1:0] store_write_back;
  logic [8:0] store_old_state;
  logic store_read;
  logic [8:0] store_new_state;
  logic store_add;
  logic [CHANNELS-1:0] store_visited;
  logic [CHANNELS-1:0] store_ext_en;
  logic store_ext_we;
  logic [8:0] store_ext_addr;
  logic [31:0] store_ext_wdata;
  logic [32*CHANNELS-1:0] store_rdata;
  logic [31:0] prediction [CHANNELS];

  logic freq_en;
  logic freq_we;
  logic [8:0] freq_addr;
  logic [31:0] freq_wdata;
  logic [31:0] freq_rdata;
  logic product_start;
  logic [31:0] product_multiplier;
  logic [31:0] product;
  logic [31:0] freq_word;

  logic record_valid;
  logic [127:0] record;
  logic record_next;
  logic [15:0] record_next_high;

  logic hist_read;
  logic hist_write;
  logic [7:0] hist_addr;
  logic hist_ext_en;
  logic hist_ext_we;
  logic [7:0] hist_ext_addr;
  logic [31:0] hist_ext_wdata;
  logic hist_en;
  logic hist_we;
  logic [7:0] hist_port_addr;
  logic [31:0] hist_wdata;
  logic [31:0] hist_rdata;
  logic [31:0] hist_read_data;
  logic [4:0] stat_select;
  logic [31:0] stat_data;

  logic mem_request;
  logic [1:0] mem_target;
  logic [1:0] mem_store;
  logic mem_write;
  logic [8:0] mem_addr;
  logic [31:0] mem_wdata;
  logic mem_grant;

  logic [1:0] table_en;
  logic table_we;
  logic [7:0] table_reg_addr;
  logic [31:0] table_wdata;
  logic [31:0] table0_rdata;
  logic [31:0] table1_rdata;
  logic [31:0] freq_read_data;
  logic [31:0] table0_read_data;
  logic [31:0] table1_read_data;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core),
    .rst_n_synced (core_release)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (rst_reg),
    .rst_n_synced ()
  );

  // port registers
  always_ff @(posedge clk_core) begin
    sample_data <= s_axis_tdata;
    hop_event_state <= hop_state;
  end

  always_ff @(posedge clk_core or negedge rst_core) begin
    if (!rst_core) begin
      sample_valid <= 1'b0;
      hop_event <= 1'b0;
    end else begin
      sample_valid <= s_axis_tvalid;
      hop_event <= hop_valid;
    end
  end

  // ready is the core reset synchronizer's last stage, as it releases the port registers, but taken before the scan
  // bypass, so that the output does not sit behind the reset's buffer tree
  assign s_axis_tready = core_release;

  assign scan_out = 8'd0;

  // register port
  reg_port u_reg_port (
    .clk         (clk_reg),
    .rst_n       (rst_reg),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .core_rdata  (core_rdata)
  );

  reg_file #(.CHANNELS(CHANNELS)) u_reg_file (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .scan_en          (scan_en),
    .request          (request),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .acknowledge      (acknowledge),
    .rdata            (core_rdata),
    .running          (running),
    .stop_pending     (stop_pending),
    .clearing         (clearing),
    .dwell_open       (dwell_open),
    .control_write    (control_write),
    .control_value    (control_value),
    .run_start        (run_start),
    .sample_count     (sample_count),
    .hop_accepted     (hop_accepted),
    .hop_ignored      (hop_ignored),
    .sample_missing   (sample_missing),
    .record_dropped   (record_dropped),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .settle_threshold (settle_threshold),
    .settle_count     (settle_count),
    .slip_threshold   (slip_threshold),
    .stat_select      (stat_select),
    .stat_data        (stat_data),
    .mem_request      (mem_request),
    .mem_target       (mem_target),
    .mem_store        (mem_store),
    .mem_write        (mem_write),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_grant        (mem_grant),
    .freq_rdata       (freq_read_data),
    .store_rdata      (store_rdata),
    .hist_rdata       (hist_read_data),
    .table_en         (table_en),
    .table_we         (table_we),
    .table_addr       (table_reg_addr),
    .table_wdata      (table_wdata),
    .table0_rdata     (table0_read_data),
    .table1_rdata     (table1_read_data)
  );

  // run control, hop sequence and records
  wrap_solver #(.CHANNELS(CHANNELS)) u_solver (
    .clk                (clk_core),
    .rst_n              (rst_core),
    .hop_valid          (hop_event),
    .hop_state          (hop_event_state),
    .sample_valid       (sample_valid),
    .control_write      (control_write),
    .control_value      (control_value),
    .run_start          (run_start),
    .running            (running),
    .stop_pending       (stop_pending),
    .clearing           (clearing),
    .dwell_open         (dwell_open),
    .sample_count       (sample_count),
    .hop_accepted       (hop_accepted),
    .hop_ignored        (hop_ignored),
    .sample_missing     (sample_missing),
    .slip_threshold     (slip_threshold),
    .loop_reload_next     (loop_reload_next),
    .loop_resume_next     (loop_resume_next),
    .loop_hop_close_next  (loop_hop_close_next),
    .loop_stop_close_next (loop_stop_close_next),
    .loop_window_next     (loop_window_next),
    .cap_error          (cap_error),
    .cap_turn           (cap_turn),
    .cap_settled        (cap_settled),
    .cap_missing        (cap_missing),
    .cap_settle_time    (cap_settle_time),
    .store_write_back   (store_write_back),
    .store_old_state    (store_old_state),
    .store_read         (store_read),
    .store_new_state    (store_new_state),
    .store_add          (store_add),
    .store_visited      (store_visited),
    .store_ext_en       (store_ext_en),
    .store_ext_we       (store_ext_we),
    .store_ext_addr     (store_ext_addr),
    .store_ext_wdata    (store_ext_wdata),
    .freq_en            (freq_en),
    .freq_we            (freq_we),
    .freq_addr          (freq_addr),
    .freq_wdata         (freq_wdata),
    .product_start      (product_start),
    .product_multiplier (product_multiplier),
    .record_valid       (record_valid),
    .record             (record),
    .record_next        (record_next),
    .record_next_high   (record_next_high),
    .hist_read          (hist_read),
    .hist_write         (hist_write),
    .hist_addr          (hist_addr),
    .hist_ext_en        (hist_ext_en),
    .hist_ext_we        (hist_ext_we),
    .hist_ext_addr      (hist_ext_addr),
    .hist_ext_wdata     (hist_ext_wdata),
    .mem_request        (mem_request),
    .mem_target         (mem_target),
    .mem_store          (mem_store),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_grant          (mem_grant)
  );

  // frequency words and the predicted phase
  sram_512x32 u_freq_table (
    .clk    (clk_core),
    .en0    (freq_en),
    .we0    (freq_we),
    .addr0  (freq_addr),
    .wdata0 (freq_wdata),
    .rdata0 (freq_rdata),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  // register-port read data of the frequency table, registered beside it
  always_ff @(posedge clk_core) begin
    freq_read_data <= freq_rdata;
  end

  phase_predictor u_predictor (
    .clk        (clk_core),
    .rst_n      (rst_core),
    .scan_en    (scan_en),
    .start      (product_start),
    .freq_data  (freq_rdata),
    .multiplier (product_multiplier),
    .product    (product),
    .freq_word  (freq_word)
  );

  // statistics and histogram
  statistics #(.CHANNELS(CHANNELS)) u_stats (
    .clk            (clk_core),
    .rst_n          (rst_core),
    .scan_en        (scan_en),
    .clear          (run_start),
    .square_load    (record_next),
    .square_operand (record_next_high),
    .record_valid   (record_valid),
    .error          (record[31:0]),
    .channel        (record[42:41]),
    .settled        (record[43]),
    .first          (record[44]),
    .slip           (record[45]),
    .hist_read      (hist_read),
    .hist_write     (hist_write),
    .hist_addr      (hist_addr),
    .hist_ext_en    (hist_ext_en),
    .hist_ext_we    (hist_ext_we),
    .hist_ext_addr  (hist_ext_addr),
    .hist_ext_wdata (hist_ext_wdata),
    .hist_en        (hist_en),
    .hist_we        (hist_we),
    .hist_port_addr (hist_port_addr),
    .hist_wdata     (hist_wdata),
    .hist_rdata     (hist_rdata),
    .hist_read_data (hist_read_data),
    .stat_select    (stat_select),
    .stat_data      (stat_data)
  );

  sram_256x32 u_histogram (
    .clk    (clk_core),
    .en0    (hist_en),
    .we0    (hist_we),
    .addr0  (hist_port_addr),
    .wdata0 (hist_wdata),
    .rdata0 (hist_rdata),
    .en1    (1'b0),
    .addr1  (8'd0),
    .rdata1 ()
  );

  // results
  result_fifo u_fifo (
    .clk       (clk_core),
    .rst_n     (rst_core),
    .scan_en   (scan_en),
    .push      (record_valid),
    .push_data (record),
    .dropped   (record_dropped),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  // capture bus
  pass_through u_pass (
    .clk       (clk_core),
    .rst_n     (rst_core),
    .scan_en   (scan_en),
    .in_data   (raw_in_data),
    .in_valid  (raw_in_valid),
    .out_data  (raw_out_data),
    .out_valid (raw_out_valid)
  );

  // sine and cosine tables, one per channel pair
  sincos_table u_table0 (
    .clk       (clk_core),
    .even_addr (table_addr[0]),
    .even_data (table_data[0]),
    .odd_addr  (table_addr[1]),
    .odd_data  (table_data[1]),
    .reg_en    (table_en[0]),
    .reg_we    (table_we),
    .reg_addr  (table_reg_addr),
    .reg_wdata (table_wdata),
    .reg_rdata (table0_rdata)
  );

  // register-port read data of each table, registered beside it
  always_ff @(posedge clk_core) begin
    table0_read_data <= table0_rdata;
  end

  sincos_table u_table1 (
    .clk       (clk_core),
    .even_addr (table_addr[2]),
    .even_data (table_data[2]),
    .odd_addr  (table_addr[3]),
    .odd_data  (table_data[3]),
    .reg_en    (table_en[1]),
    .reg_we    (table_we),
    .reg_addr  (table_reg_addr),
    .reg_wdata (table_wdata),
    .reg_rdata (table1_rdata)
  );

  always_ff @(posedge clk_core) begin
    table1_read_data <= table1_rdata;
  end

  // loop controls, one register set per table tile, so that the solver's strobes cross the die a cycle early
  // the close and the end of the PI updates take the hop from its port register in the cycle in which it acts
  always_ff @(posedge clk_core or negedge rst_core) begin
    if (!rst_core) begin
      tile_reload <= 2'b00;
      tile_resume <= 2'b00;
      tile_hop_close <= 2'b00;
      tile_stop_close <= 2'b00;
      tile_window <= 2'b00;
    end else begin
      tile_reload <= {2{loop_reload_next}};
      tile_resume <= {2{loop_resume_next}};
      tile_hop_close <= {2{loop_hop_close_next}};
      tile_stop_close <= {2{loop_stop_close_next}};
      tile_window <= {2{loop_window_next}};
    end
  end

  assign tile_close = ({2{hop_event}} & tile_hop_close) | tile_stop_close;
  assign tile_pi_enable = tile_window & ~({2{hop_event}} & tile_hop_close);

  // channels

  track_loop u_loop0 (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .scan_en          (scan_en),
    .sample_i         (sample_data[32*0+15:32*0]),
    .sample_q         (sample_data[32*0+31:32*0+16]),
    .sample_valid     (sample_valid),
    .table_addr       (table_addr[0]),
    .table_data       (table_data[0]),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .settle_threshold (settle_threshold),
    .settle_count     (settle_count),
    .reload           (tile_reload[0]),
    .prediction       (prediction[0]),
    .freq_word        (freq_word),
    .pi_enable        (tile_pi_enable[0]),
    .resume           (tile_resume[0]),
    .close            (tile_close[0]),
    .cap_error        (cap_error[32*0 +: 32]),
    .cap_turn         (cap_turn[0]),
    .cap_settled      (cap_settled[0]),
    .cap_missing      (cap_missing[0]),
    .cap_settle_time  (cap_settle_time[16*0 +: 16]),
    .advance          (advance[31*0 +: 31])
  );

  phase_store u_phase_store0 (
    .clk        (clk_core),
    .rst_n      (rst_core),
    .scan_en    (scan_en),
    .write_back (store_write_back[0]),
    .old_state  (store_old_state),
    .close      (tile_close[0]),
    .advance    (advance[31*0 +: 31]),
    .read       (store_read),
    .new_state  (store_new_state),
    .add        (store_add),
    .product    (product),
    .prediction (prediction[0]),
    .visited    (store_visited[0]),
    .ext_en     (store_ext_en[0]),
    .ext_we     (store_ext_we),
    .ext_addr   (store_ext_addr),
    .ext_wdata  (store_ext_wdata),
    .ext_rdata  (store_rdata[32*0 +: 32])
  );

  track_loop u_loop1 (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .scan_en          (scan_en),
    .sample_i         (sample_data[32*1+15:32*1]),
    .sample_q         (sample_data[32*1+31:32*1+16]),
    .sample_valid     (sample_valid),
    .table_addr       (table_addr[1]),
    .table_data       (table_data[1]),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .settle_threshold (settle_threshold),
    .settle_count     (settle_count),
    .reload           (tile_reload[0]),
    .prediction       (prediction[1]),
    .freq_word        (freq_word),
    .pi_enable        (tile_pi_enable[0]),
    .resume           (tile_resume[0]),
    .close            (tile_close[0]),
    .cap_error        (cap_error[32*1 +: 32]),
    .cap_turn         (cap_turn[1]),
    .cap_settled      (cap_settled[1]),
    .cap_missing      (cap_missing[1]),
    .cap_settle_time  (cap_settle_time[16*1 +: 16]),
    .advance          (advance[31*1 +: 31])
  );

  phase_store u_phase_store1 (
    .clk        (clk_core),
    .rst_n      (rst_core),
    .scan_en    (scan_en),
    .write_back (store_write_back[1]),
    .old_state  (store_old_state),
    .close      (tile_close[0]),
    .advance    (advance[31*1 +: 31]),
    .read       (store_read),
    .new_state  (store_new_state),
    .add        (store_add),
    .product    (product),
    .prediction (prediction[1]),
    .visited    (store_visited[1]),
    .ext_en     (store_ext_en[1]),
    .ext_we     (store_ext_we),
    .ext_addr   (store_ext_addr),
    .ext_wdata  (store_ext_wdata),
    .ext_rdata  (store_rdata[32*1 +: 32])
  );

  track_loop u_loop2 (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .scan_en          (scan_en),
    .sample_i         (sample_data[32*2+15:32*2]),
    .sample_q         (sample_data[32*2+31:32*2+16]),
    .sample_valid     (sample_valid),
    .table_addr       (table_addr[2]),
    .table_data       (table_data[2]),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .settle_threshold (settle_threshold),
    .settle_count     (settle_count),
    .reload           (tile_reload[1]),
    .prediction       (prediction[2]),
    .freq_word        (freq_word),
    .pi_enable        (tile_pi_enable[1]),
    .resume           (tile_resume[1]),
    .close            (tile_close[1]),
    .cap_error        (cap_error[32*2 +: 32]),
    .cap_turn         (cap_turn[2]),
    .cap_settled      (cap_settled[2]),
    .cap_missing      (cap_missing[2]),
    .cap_settle_time  (cap_settle_time[16*2 +: 16]),
    .advance          (advance[31*2 +: 31])
  );

  phase_store u_phase_store2 (
    .clk        (clk_core),
    .rst_n      (rst_core),
    .scan_en    (scan_en),
    .write_back (store_write_back[2]),
    .old_state  (store_old_state),
    .close      (tile_close[1]),
    .advance    (advance[31*2 +: 31]),
    .read       (store_read),
    .new_state  (store_new_state),
    .add        (store_add),
    .product    (product),
    .prediction (prediction[2]),
    .visited    (store_visited[2]),
    .ext_en     (store_ext_en[2]),
    .ext_we     (store_ext_we),
    .ext_addr   (store_ext_addr),
    .ext_wdata  (store_ext_wdata),
    .ext_rdata  (store_rdata[32*2 +: 32])
  );

  // a three-channel build leaves port 1 of u_table1 idle
  if (CHANNELS > 3) begin : channel3
    track_loop u_loop3 (
      .clk              (clk_core),
      .rst_n            (rst_core),
      .scan_en          (scan_en),
      .sample_i         (sample_data[32*3+15:32*3]),
      .sample_q         (sample_data[32*3+31:32*3+16]),
      .sample_valid     (sample_valid),
      .table_addr       (table_addr[3]),
      .table_data       (table_data[3]),
      .kp_shift         (kp_shift),
      .ki_shift         (ki_shift),
      .settle_threshold (settle_threshold),
      .settle_count     (settle_count),
      .reload           (tile_reload[1]),
      .prediction       (prediction[3]),
      .freq_word        (freq_word),
      .pi_enable        (tile_pi_enable[1]),
      .resume           (tile_resume[1]),
      .close            (tile_close[1]),
      .cap_error        (cap_error[32*3 +: 32]),
      .cap_turn         (cap_turn[3]),
      .cap_settled      (cap_settled[3]),
      .cap_missing      (cap_missing[3]),
      .cap_settle_time  (cap_settle_time[16*3 +: 16]),
      .advance          (advance[31*3 +: 31])
    );

    phase_store u_phase_store3 (
      .clk        (clk_core),
      .rst_n      (rst_core),
      .scan_en    (scan_en),
      .write_back (store_write_back[3]),
      .old_state  (store_old_state),
      .close      (tile_close[1]),
      .advance    (advance[31*3 +: 31]),
      .read       (store_read),
      .new_state  (store_new_state),
      .add        (store_add),
      .product    (product),
      .prediction (prediction[3]),
      .visited    (store_visited[3]),
      .ext_en     (store_ext_en[3]),
      .ext_we     (store_ext_we),
      .ext_addr   (store_ext_addr),
      .ext_wdata  (store_ext_wdata),
      .ext_rdata  (store_rdata[32*3 +: 32])
    );
  end else begin : no_channel3
    assign table_addr[3] = 8'd0;
  end

endmodule
