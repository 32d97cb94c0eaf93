module sincos_table #(
    parameter logic ODD_PORT = 1'b1
) (
    input  logic        clk,
    input  logic [7:0]  even_addr,
    output logic [31:0] even_data,
    input  logic [7:0]  odd_addr,
    output logic [31:0] odd_data,
    input  logic        reg_en,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata
);

    // port 0 reads for the even loop in every cycle without a register access;
    // port 1 is deselected when the table serves a single loop
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0(clk),
        .csb0(1'b0),
        .web0(~(reg_en & reg_we)),
        .wmask0(4'hF),
        .addr0(reg_en ? reg_addr : even_addr),
        .din0(reg_wdata),
        .dout0(even_data),
        .clk1(clk),
        .csb1(~ODD_PORT),
        .addr1(odd_addr),
        .dout1(odd_data)
    );

    assign reg_rdata = even_data;

endmodule
