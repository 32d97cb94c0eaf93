module reg_file
  import abiu_pca_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic                  hold_write,
  input  logic [15:0]           hold_addr,
  input  logic [31:0]           hold_wdata,
  output logic                  acknowledge,
  output logic [31:0]           rdata,

  input  logic                  running,
  input  logic                  stop_pending,
  input  logic                  clearing,
  input  logic                  dwell_open,
  output logic                  control_write,
  output logic [1:0]            control_value,
  input  logic                  run_start,
  input  logic [31:0]           sample_count,
  input  logic                  hop_accepted,
  input  logic                  hop_ignored,
  input  logic                  sample_missing,
  input  logic                  record_dropped,

  output logic [4:0]            kp_shift,
  output logic [4:0]            ki_shift,
  output logic [31:0]           settle_threshold,
  output logic [5:0]            settle_count,
  output logic [31:0]           slip_threshold,

  output logic [4:0]            stat_select,
  input  logic [31:0]           stat_data,

  output logic                  mem_request,
  output logic [1:0]            mem_target,
  output logic [1:0]            mem_store,
  output logic                  mem_write,
  output logic [8:0]            mem_addr,
  output logic [31:0]           mem_wdata,
  input  logic                  mem_grant,
  input  logic [31:0]           freq_rdata,
  input  logic [32*CHANNELS-1:0] store_rdata,
  input  logic [31:0]           hist_rdata,

  output logic [1:0]            table_en,
  output logic                  table_we,
  output logic [7:0]            table_addr,
  output logic [31:0]           table_wdata,
  input  logic [31:0]           table0_rdata,
  input  logic [31:0]           table1_rdata
);

  // RELEASE waits for the request level low, after reset and after each acknowledge
  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    GRANT,
    DATA
  } state_t;

  state_t state;
  logic data_taken;
  logic request_seen;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic ack_level;
  logic [31:0] rdata_hold;

  logic is_register;
  logic is_stat;
  logic is_freq;
  logic is_store;
  logic is_hist;
  logic is_table;
  logic is_table_both;
  logic is_memory;
  logic [2:0] stat_channel;
  logic [2:0] hold_channel;

  logic perform;
  logic refuse;
  logic memory_path;
  logic table_access;
  logic register_write;
  logic settings_write;
  logic settings_clk;
  logic capture;
  logic rdata_clk;
  logic [31:0] register_value;
  logic [31:0] memory_value;
  logic [31:0] store_value;

  logic [31:0] hops_accepted;
  logic [31:0] hops_ignored;
  logic [31:0] missing_samples;
  logic [31:0] records_dropped;
  logic [31:0] accesses_refused;

  // request level, held high in reset so that the responder arms only on a real low
  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // core copies of the holding registers, with the address windows decoded on the way in
  // they follow the holding registers while the synchronized request is low and no access is under way, so the
  // last copy is taken at the edge at which it rises, at least a core period after the holding registers were
  // loaded, and an access whose request fell (a clk_reg reset) keeps its own copies to the end; the access is
  // decoded from the copies alone, and a run start reaches the statistics clear in a few gates
  assign hold_channel = hold_addr[5:3] - 3'd2;

  always_ff @(posedge clk) begin
    if (!request_seen && (state == IDLE || state == RELEASE)) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
      is_register <= hold_addr[15:4] == 12'd0;
      is_stat <= hold_addr[15:6] == 10'd0 && hold_addr[5:4] != 2'b00 && int'(hold_channel) < CHANNELS;
      is_freq <= hold_addr[15:9] == 7'b0001_000;
      is_store <= hold_addr[15:11] == 5'b0010_0 && int'(hold_addr[10:9]) < CHANNELS;
      is_hist <= hold_addr[15:8] == 8'h30;
      is_table <= hold_addr[15:9] == 7'b0100_000;
      is_table_both <= hold_addr[15:8] == 8'h42;
    end
  end

  // address decode
  assign stat_channel = access_addr[5:3] - 3'd2;
  assign is_memory = is_freq || is_store || is_hist;

  // access decisions
  // memory writes and table accesses are refused during a run, a pending stop included
  assign perform = state == IDLE && request_seen;
  assign refuse = perform && running && ((is_memory && access_write) || is_table || is_table_both);
  assign memory_path = (is_memory || is_table || is_table_both) && !refuse;
  assign table_access = perform && !running && (is_table || (is_table_both && access_write));
  assign register_write = perform && access_write && is_register;
  assign settings_write = register_write && access_addr[3:0] >= ADDR_GAINS[3:0] && access_addr[3:0] <= ADDR_SLIP_THRESHOLD[3:0];
  assign capture = (perform && !memory_path) || (state == DATA && data_taken);

  // responder
  // a memory access takes port 0 in the cycle of its grant; its data is registered beside the memory a cycle
  // later and taken here with the acknowledge two cycles later
  // an access that sees the request level low before it ends raises the acknowledge level at once and keeps it
  // up until the responder is idle again, so that the clk_reg side starts nothing new while the access runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      ack_level <= 1'b0;
      data_taken <= 1'b0;
    end else begin
      case (state)
        RELEASE: begin
          if (!request_seen) begin
            state <= IDLE;
            ack_level <= 1'b0;
          end
        end

        IDLE: begin
          if (perform && memory_path && (mem_grant || !is_memory)) begin
            state <= DATA;
          end else if (perform && memory_path) begin
            state <= GRANT;
          end else if (perform) begin
            state <= RELEASE;
            ack_level <= 1'b1;
          end
        end

        GRANT: begin
          if (mem_grant) begin
            state <= DATA;
          end
          if (!request_seen) begin
            ack_level <= 1'b1;
          end
        end

        DATA: begin
          if (data_taken) begin
            state <= RELEASE;
          end
          if (data_taken || !request_seen) begin
            ack_level <= 1'b1;
          end
          data_taken <= !data_taken;
        end
      endcase
    end
  end

  assign acknowledge = ack_level;

  // run control
  assign control_write = register_write && access_addr[3:0] == ADDR_CONTROL[3:0];
  assign control_value = access_wdata[1:0];

  // settings, loaded only through their clock gate
  // the gate is open in reset, so that the flops clear even where the reset never had an edge
  clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (settings_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift <= RESET_KP_SHIFT;
      ki_shift <= RESET_KI_SHIFT;
      settle_threshold <= RESET_SETTLE_THRESHOLD;
      settle_count <= RESET_SETTLE_COUNT;
      slip_threshold <= RESET_SLIP_THRESHOLD;
    end else begin
      if (access_addr[3:0] == ADDR_GAINS[3:0]) begin
        kp_shift <= access_wdata[4:0];
        ki_shift <= access_wdata[12:8];
      end
      if (access_addr[3:0] == ADDR_SETTLE_THRESHOLD[3:0]) begin
        settle_threshold <= access_wdata;
      end
      if (access_addr[3:0] == ADDR_SETTLE_COUNT[3:0]) begin
        settle_count <= access_wdata[5:0];
      end
      if (access_addr[3:0] == ADDR_SLIP_THRESHOLD[3:0]) begin
        slip_threshold <= access_wdata;
      end
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hops_accepted <= 32'd0;
      hops_ignored <= 32'd0;
      missing_samples <= 32'd0;
      records_dropped <= 32'd0;
      accesses_refused <= 32'd0;
    end else if (run_start) begin
      hops_accepted <= 32'd0;
      hops_ignored <= 32'd0;
      missing_samples <= 32'd0;
      records_dropped <= 32'd0;
      accesses_refused <= 32'd0;
    end else begin
      if (hop_accepted) begin
        hops_accepted <= increment(hops_accepted);
      end
      if (hop_ignored) begin
        hops_ignored <= increment(hops_ignored);
      end
      if (sample_missing) begin
        missing_samples <= increment(missing_samples);
      end
      if (record_dropped) begin
        records_dropped <= increment(records_dropped);
      end
      if (refuse) begin
        accesses_refused <= increment(accesses_refused);
      end
    end
  end

  // register read
  assign stat_select = {stat_channel[1:0], access_addr[2:0]};

  always_comb begin
    register_value = 32'd0;
    if (is_stat) begin
      register_value = stat_data;
    end else if (is_register) begin
      case (access_addr[3:0])
        ADDR_ID[3:0]: register_value = ID_BASE + 32'(CHANNELS);
        ADDR_CONTROL[3:0]: register_value = {30'd0, clearing, running};
        ADDR_STATUS[3:0]: register_value = {28'd0, dwell_open, clearing, stop_pending, running};
        ADDR_GAINS[3:0]: register_value = {19'd0, ki_shift, 3'd0, kp_shift};
        ADDR_SETTLE_THRESHOLD[3:0]: register_value = settle_threshold;
        ADDR_SETTLE_COUNT[3:0]: register_value = {26'd0, settle_count};
        ADDR_SLIP_THRESHOLD[3:0]: register_value = slip_threshold;
        ADDR_SAMPLE_COUNT[3:0]: register_value = sample_count;
        ADDR_HOPS_ACCEPTED[3:0]: register_value = hops_accepted;
        ADDR_HOPS_IGNORED[3:0]: register_value = hops_ignored;
        ADDR_MISSING_SAMPLES[3:0]: register_value = missing_samples;
        ADDR_RECORDS_DROPPED[3:0]: register_value = records_dropped;
        ADDR_ACCESSES_REFUSED[3:0]: register_value = accesses_refused;
        default: register_value = 32'd0;
      endcase
    end
  end

  // memory read data, from the registers beside the memories
  always_comb begin
    store_value = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (access_addr[10:9] == 2'(c)) begin
        store_value = store_rdata[32*c +: 32];
      end
    end
  end

  always_comb begin
    memory_value = 32'd0;
    if (is_freq) begin
      memory_value = freq_rdata;
    end else if (is_store) begin
      memory_value = store_value;
    end else if (is_hist) begin
      memory_value = hist_rdata;
    end else if (is_table) begin
      memory_value = access_addr[8] ? table1_rdata : table0_rdata;
    end
  end

  // read data holding register, loaded only through its clock gate and stable while the acknowledge is up
  clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (access_write) begin
      rdata_hold <= 32'd0;
    end else if (state == DATA) begin
      rdata_hold <= memory_value;
    end else begin
      rdata_hold <= register_value;
    end
  end

  assign rdata = rdata_hold;

  // port-0 request to the solver
  assign mem_request = (perform && is_memory && memory_path) || state == GRANT;
  assign mem_target = is_freq ? TARGET_FREQ : (is_store ? TARGET_STORE : TARGET_HIST);
  assign mem_store = access_addr[10:9];
  assign mem_write = access_write;
  assign mem_addr = access_addr[8:0];
  assign mem_wdata = access_wdata;

  // sine and cosine tables, only while stopped
  assign table_en[0] = table_access && (is_table_both || !access_addr[8]);
  assign table_en[1] = table_access && (is_table_both || access_addr[8]);
  assign table_we = access_write;
  assign table_addr = access_addr[7:0];
  assign table_wdata = access_wdata;

endmodule
