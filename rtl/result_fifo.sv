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

    logic [127:0]      entry_data [STORED];
    logic [STORED-1:0] write_select;
    logic [STORED-1:0] read_select;
    logic [2:0]        stored;
    logic              full;
    logic              accept;
    logic              waiting;
    logic              load;

    assign full = stored == 3'(STORED);
    assign accept = push && !full;
    assign dropped = push && full;
    assign waiting = stored != 3'd0 || accept;

    // res_ready arrives late, so it only chooses between values formed from registers and enables the output
    // register's clock gate
    logic [2:0] stored_taken;
    logic [2:0] stored_kept;
    logic       load_kept;

    assign load_kept = !res_valid && waiting;
    assign load = res_ready ? waiting : load_kept;
    assign stored_taken = stored + 3'(accept) - 3'(waiting);
    assign stored_kept = stored + 3'(accept) - 3'(load_kept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= STORED'(1);
            stored <= '0;
            res_valid <= 1'b0;
        end else begin
            if (accept) begin
                write_select <= {write_select[STORED-2:0], write_select[STORED-1]};
            end
            stored <= res_ready ? stored_taken : stored_kept;
            res_valid <= res_ready ? waiting : res_valid || waiting;
        end
    end

    // stored records
    // an offer to an empty FIFO is written to its entry as well and passed by at once, so the write side never
    // waits for res_ready
    for (genvar entry = 0; entry < STORED; entry++) begin : g_entry
        logic         entry_clock;
        logic [127:0] data;

        clock_gate u_gate (
            .clk(clk),
            .enable(accept && write_select[entry]),
            .scan_en(scan_en),
            .gclk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data <= push_data;
        end

        assign entry_data[entry] = data;
    end

    // next record, selected by the one-hot read pointer
    logic [127:0] head_next;

    always_comb begin
        head_next = push_data;
        if (stored != 3'd0) begin
            head_next = '0;
            for (int entry = 0; entry < STORED; entry++) begin
                head_next = head_next | ({128{read_select[entry]}} & entry_data[entry]);
            end
        end
    end

    // output register and read pointer, which moves with every load
    logic head_clock;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gclk(head_clock)
    );

    always_ff @(posedge head_clock) begin
        res_data <= head_next;
    end

    always_ff @(posedge head_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= STORED'(1);
        end else begin
            read_select <= {read_select[STORED-2:0], read_select[STORED-1]};
        end
    end

endmodule
