module pass_through (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [255:0] in_data,
    input  logic         in_valid,
    output logic [255:0] out_data,
    output logic         out_valid
);

    // the valid flops stay on the free-running clock, because a valid gated by itself would hold its last 1
    logic         first_valid;
    logic [255:0] first_data;
    logic         first_clock;
    logic         second_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            first_valid <= in_valid;
            out_valid <= first_valid;
        end
    end

    clock_gate u_first_gate (
        .clk(clk),
        .enable(in_valid),
        .scan_en(scan_en),
        .gclk(first_clock)
    );

    always_ff @(posedge first_clock) begin
        first_data <= in_data;
    end

    clock_gate u_second_gate (
        .clk(clk),
        .enable(first_valid),
        .scan_en(scan_en),
        .gclk(second_clock)
    );

    always_ff @(posedge second_clock) begin
        out_data <= first_data;
    end

endmodule
