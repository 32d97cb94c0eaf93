module result_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         push,
    input  logic [127:0] push_data,
    output logic         dropped,
    output logic         res_valid,
    output logic [127:0] res_data,
    input  logic         res_ready
);

    // seven stored records and the output register make the eight records that the FIFO holds
    localparam int STORED = 7;

    // every accepted offer is written to its entry, also one that passes straight to the output register. taken
    // marks that the output register loaded the head entry, and the pointers follow one cycle later, so that
    // res_ready reaches only the output register's gate enable, res_valid and taken
    logic [127:0] entry_data [STORED];
    logic [2:0]   write_pointer;
    logic [2:0]   read_base;
    logic [2:0]   stored_base;
    logic         taken;

    logic [2:0]   read_pointer;
    logic [2:0]   stored;
    logic         full;
    logic         accept;
    logic         waiting;

    assign read_pointer = (taken && read_base == 3'(STORED - 1)) ? 3'd0 : read_base + 3'(taken);
    assign stored = stored_base - 3'(taken);
    assign full = stored == 3'(STORED);
    assign accept = push && !full;
    assign dropped = push && full;
    assign waiting = stored != 3'd0 || accept;

    // pointers, from registered state alone
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_base <= '0;
            stored_base <= '0;
        end else begin
            if (accept) begin
                write_pointer <= (write_pointer == 3'(STORED - 1)) ? 3'd0 : write_pointer + 3'd1;
            end
            read_base <= read_pointer;
            stored_base <= stored + 3'(accept);
        end
    end

    // stored records
    for (genvar entry = 0; entry < STORED; entry++) begin : g_entry
        logic         entry_clock;
        logic [127:0] data;

        clock_gate u_gate (
            .clk(clk),
            .enable(accept && write_pointer == 3'(entry)),
            .scan_en(scan_en),
            .gclk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data <= push_data;
        end

        assign entry_data[entry] = data;
    end

    // next record; the pointer never passes STORED - 1, and the last entry stands for every other value so that
    // no read passes the end of the array. The entry read is never written in the same edge, because a write
    // goes past the stored records
    logic [127:0] entry_head;
    logic [127:0] next_data;

    always_comb begin
        entry_head = entry_data[STORED-1];
        for (int entry = 0; entry < STORED - 1; entry++) begin
            if (read_pointer == 3'(entry)) begin
                entry_head = entry_data[entry];
            end
        end
    end

    assign next_data = (stored != 3'd0) ? entry_head : push_data;

    // output register
    // res_ready only chooses between two enables formed from registers. Registers on a gated clock carry no
    // reset, because their clock need not run during reset
    logic head_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            taken <= 1'b0;
        end else begin
            res_valid <= res_ready ? waiting : res_valid || accept;
            taken <= res_ready ? waiting : !res_valid && accept;
        end
    end

    clock_gate u_head_gate (
        .clk(clk),
        .enable(res_ready ? waiting : !res_valid && accept),
        .scan_en(scan_en),
        .gclk(head_clock)
    );

    always_ff @(posedge head_clock) begin
        res_data <= next_data;
    end

endmodule
