module statistics
  import abiu_pca_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         clear,
  input  logic         square_load,
  input  logic [15:0]  square_operand,
  input  logic         record_valid,
  input  logic [31:0]  error,
  input  logic [1:0]   channel,
  input  logic         settled,
  input  logic         first,
  input  logic         slip,

  input  logic         hist_read,
  input  logic         hist_write,
  input  logic [7:0]   hist_addr,
  input  logic         hist_ext_en,
  input  logic         hist_ext_we,
  input  logic [7:0]   hist_ext_addr,
  input  logic [31:0]  hist_ext_wdata,
  output logic         hist_en,
  output logic         hist_we,
  output logic [7:0]   hist_port_addr,
  output logic [31:0]  hist_wdata,
  input  logic [31:0]  hist_rdata,
  output logic [31:0]  hist_read_data,

  input  logic [4:0]   stat_select,
  output logic [31:0]  stat_data
);

  logic counted;
  logic [31:0] magnitude;
  logic signed [15:0] operand;
  logic [31:0] square;

  logic [31:0] fields [CHANNELS][8];

  logic [31:0] hist_word;

  assign counted = settled && !first;
  assign magnitude = error[31] ? 32'd0 - error : error;

  // shared squarer of the upper half, registered in the cycle before the record arrives
  assign operand = square_operand;

  always_ff @(posedge clk) begin
    if (square_load) begin
      square <= 32'(operand * operand);
    end
  end

  // accumulators, one clock gate per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic update;
    logic channel_clk;
    logic [31:0] count;
    logic [47:0] sum;
    logic [63:0] sum_squares;
    logic [31:0] worst;
    logic [31:0] slips;
    logic [31:0] first_visits;

    assign update = record_valid && channel == 2'(c);

    // the accumulators load only through this gate, which is open in reset as well
    // so that they clear without a reset edge
    clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || update || !rst_n),
      .scan_en (scan_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
        sum <= 48'd0;
        sum_squares <= 64'd0;
        worst <= 32'd0;
        slips <= 32'd0;
        first_visits <= 32'd0;
      end else if (clear) begin
        count <= 32'd0;
        sum <= 48'd0;
        sum_squares <= 64'd0;
        worst <= 32'd0;
        slips <= 32'd0;
        first_visits <= 32'd0;
      end else begin
        if (counted) begin
          count <= increment(count);
          sum <= sum + {{16{error[31]}}, error};
          sum_squares <= sum_squares + {32'd0, square};
          if (magnitude > worst) begin
            worst <= magnitude;
          end
          if (slip) begin
            slips <= increment(slips);
          end
        end
        if (first) begin
          first_visits <= increment(first_visits);
        end
      end
    end

    assign fields[c][0] = count;
    assign fields[c][1] = sum[31:0];
    assign fields[c][2] = {{16{sum[47]}}, sum[47:32]};
    assign fields[c][3] = sum_squares[31:0];
    assign fields[c][4] = sum_squares[63:32];
    assign fields[c][5] = worst;
    assign fields[c][6] = slips;
    assign fields[c][7] = first_visits;
  end

  // histogram port: read-modify-write first, then clear and register port
  // every read of the port is registered here at the end of the cycle after its access, and both the
  // increment and the register file take the word in the cycle after that, before a later read replaces it
  always_ff @(posedge clk) begin
    hist_word <= hist_rdata;
  end

  assign hist_read_data = hist_word;

  assign hist_en = hist_read || hist_write || hist_ext_en;
  assign hist_we = hist_write || (hist_ext_en && hist_ext_we);
  assign hist_port_addr = (hist_read || hist_write) ? hist_addr : hist_ext_addr;
  assign hist_wdata = hist_write ? increment(hist_word) : hist_ext_wdata;

  // readout
  always_comb begin
    stat_data = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (stat_select[4:3] == 2'(c)) begin
        stat_data = fields[c][stat_select[2:0]];
      end
    end
  end

endmodule
