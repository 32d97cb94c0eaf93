module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out,
    output logic rst_n_synced
);

    logic first;
    logic second;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    // scan bypasses the synchronizer so that the reset is controlled from its pin
    assign rst_n_out = test_mode ? rst_n_in : second;
    assign rst_n_synced = second;

endmodule
