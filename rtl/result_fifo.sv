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

    logic [127:0] entry_data [STORED];
    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic [2:0]   stored;
    logic         full;
    logic         accept;
    logic         head_free;
    logic         bypass;
    logic         write;
    logic         read;

    assign full = stored == 3'(STORED);
    assign accept = push && !full;
    assign dropped = push && full;
    assign head_free = !res_valid || res_ready;
    assign read = head_free && stored != 3'd0;
    assign bypass = head_free && stored == 3'd0 && accept;
    assign write = accept && !bypass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            res_valid <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= (write_pointer == 3'(STORED - 1)) ? 3'd0 : write_pointer + 3'd1;
            end
            if (read) begin
                read_pointer <= (read_pointer == 3'(STORED - 1)) ? 3'd0 : read_pointer + 3'd1;
            end
            stored <= stored + 3'(write) - 3'(read);
            if (head_free) begin
                res_valid <= read || bypass;
            end
        end
    end

    // stored records
    for (genvar entry = 0; entry < STORED; entry++) begin : g_entry
        logic         entry_clock;
        logic [127:0] data;

        clock_gate u_gate (
            .clk(clk),
            .enable(write && write_pointer == 3'(entry)),
            .scan_en(scan_en),
            .gclk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data <= push_data;
        end

        assign entry_data[entry] = data;
    end

    // head entry; the pointer never passes STORED - 1, and the last entry stands for every other value so that no
    // read passes the end of the array
    logic [127:0] entry_head;

    always_comb begin
        entry_head = entry_data[STORED-1];
        for (int entry = 0; entry < STORED - 1; entry++) begin
            if (read_pointer == 3'(entry)) begin
                entry_head = entry_data[entry];
            end
        end
    end

    // output register
    logic head_clock;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(read || bypass),
        .scan_en(scan_en),
        .gclk(head_clock)
    );

    always_ff @(posedge head_clock) begin
        res_data <= read ? entry_head : push_data;
    end

endmodule
