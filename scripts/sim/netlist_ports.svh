  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         hop_valid = 1'b0;
  logic [8:0]   hop_state = '0;
  wire  [127:0] res_data;
  wire          res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] raw_in_data = '0;
  logic         raw_in_valid = 1'b0;
  wire  [255:0] raw_out_data;
  wire          raw_out_valid;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  abiu_pca dut (
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n,
    .s_axis_tdata, .s_axis_tvalid, .s_axis_tready,
    .hop_valid, .hop_state,
    .res_data, .res_valid, .res_ready,
    .raw_in_data, .raw_in_valid, .raw_out_data, .raw_out_valid,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .test_mode, .scan_en, .scan_in, .scan_out
  );
