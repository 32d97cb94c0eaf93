module phase_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [31:0] freq_data,
  input  logic [31:0] multiplier,
  output logic [31:0] product,
  output logic [31:0] freq_word
);

  logic active;
  logic [2:0] digit_count;
  logic product_clk;
  logic [31:0] factor;
  logic [31:0] accumulator;
  logic [3:0] digit;
  logic [31:0] partial [4];

  // digit counter, eight radix-16 digits from the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      digit_count <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      digit_count <= 3'd0;
    end else if (active) begin
      digit_count <= digit_count + 3'd1;
      if (digit_count == 3'd7) begin
        active <= 1'b0;
      end
    end
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (start || active),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // four shifted copies of F selected by the digit, added to the shifted accumulator
  assign digit = factor[31:28];

  for (genvar i = 0; i < 4; i++) begin : g_partial
    assign partial[i] = digit[i] ? freq_word << i : 32'd0;
  end

  // the product registers load only through their clock gate
  always_ff @(posedge product_clk) begin
    if (start) begin
      freq_word <= freq_data;
      factor <= multiplier;
      accumulator <= 32'd0;
    end else begin
      factor <= {factor[27:0], 4'd0};
      accumulator <= {accumulator[27:0], 4'd0} + partial[0] + partial[1] + partial[2] + partial[3];
    end
  end

  assign product = accumulator;

endmodule
