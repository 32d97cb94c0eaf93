module track_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic        sample_valid,
    output logic [7:0]  table_addr,
    input  logic [31:0] table_data,
    input  logic [4:0]  kp_shift,
    input  logic [4:0]  ki_shift,
    input  logic [31:0] settle_threshold,
    input  logic [5:0]  settle_count,
    input  logic        reload,
    input  logic [31:0] prediction,
    input  logic [31:0] freq_word,
    input  logic        pi_enable,
    input  logic        resume,
    input  logic        close,
    output logic [31:0] cap_error,
    output logic        cap_turn,
    output logic        cap_settled,
    output logic        cap_missing,
    output logic [15:0] cap_settle_time,
    output logic [31:1] advance
);

    // 3:2 compressor on whole words, carry vector already shifted
    function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        logic [31:0] sum;
        logic [31:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // the same on 34-bit words, for sums that keep their carries out of bit 31
    function automatic logic [67:0] compress_wide(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
        logic [33:0] sum;
        logic [33:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // radix-4 booth digits of a sample, formed a cycle ahead: one and two select the multiple, the sign is bit 2j+1
    function automatic logic [15:0] booth_recode(input logic [15:0] x);
        logic [16:0] recode;
        logic [2:0]  digit;
        logic [7:0]  one;
        logic [7:0]  two;
        recode = {x, 1'b0};
        for (int j = 0; j < 8; j++) begin
            digit = recode[2*j +: 3];
            one[j] = digit[1] ^ digit[0];
            two[j] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
        end
        return {two, one};
    endfunction

    // radix-4 booth product of a 16-bit sample and a 17-bit table value, as two vectors whose sum is the
    // product (or its negation) modulo 2^32; the row signs are folded into one constant row. Negating every digit
    // negates the product, also for a zero digit, whose row and correction bit then cancel.
    function automatic logic [63:0] booth_product(input logic [15:0] x, input logic [15:0] digits, input logic [16:0] m,
                                                  input logic subtract);
        logic [17:0] single;
        logic [17:0] double;
        logic [31:0] rows [9];
        logic [8:0]  negative;
        logic [17:0] multiple;
        logic [17:0] row;
        logic [63:0] level_a0;
        logic [63:0] level_a1;
        logic [63:0] level_a2;
        logic [63:0] level_b0;
        logic [63:0] level_b1;
        logic [63:0] level_c0;
        logic [63:0] level_d0;
        single = {m[16], m};
        double = {m, 1'b0};
        negative = '0;
        for (int j = 0; j < 8; j++) begin
            negative[j] = x[2*j+1] ^ subtract;
            multiple = ({18{digits[j]}} & single) | ({18{digits[8+j]}} & double);
            row = multiple ^ {18{negative[j]}};
            rows[j] = 32'({~row[17], row[16:0]}) << (2 * j);
            if (j > 0) begin
                rows[j][2*j-2] = negative[j-1];
            end
        end
        rows[8] = 32'h5556_0000;
        rows[8][14] = negative[7];

        level_a0 = compress(rows[0], rows[1], rows[2]);
        level_a1 = compress(rows[3], rows[4], rows[5]);
        level_a2 = compress(rows[6], rows[7], rows[8]);
        level_b0 = compress(level_a0[31:0], level_a0[63:32], level_a1[31:0]);
        level_b1 = compress(level_a1[63:32], level_a2[31:0], level_a2[63:32]);
        level_c0 = compress(level_b0[31:0], level_b0[63:32], level_b1[31:0]);
        level_d0 = compress(level_c0[31:0], level_c0[63:32], level_b1[63:32]);
        return level_d0;
    endfunction

    // phase, held as a sum and a carry vector
    logic [31:0] phase_sum;
    logic [31:1] phase_carry;

    // stage 1: address
    logic [31:0] phase;
    logic        swap;
    logic        negate_cosine;
    logic        negate_sine;

    assign phase = phase_sum + {phase_carry, 1'b0};
    assign table_addr = phase[29:22];

    always_ff @(posedge clk) begin
        swap <= phase[30];
        negate_cosine <= phase[31] ^ phase[30];
        negate_sine <= phase[31];
    end

    // stage 2: table word unfolded to the quadrant
    logic [15:0] cosine_source;
    logic [15:0] sine_source;
    logic [16:0] cosine_next;
    logic [16:0] sine_next;
    logic [16:0] cosine;
    logic [16:0] sine;

    assign cosine_source = swap ? table_data[15:0] : table_data[31:16];
    assign sine_source = swap ? table_data[31:16] : table_data[15:0];
    assign cosine_next = negate_cosine ? -17'(signed'(cosine_source)) : 17'(signed'(cosine_source));
    assign sine_next = negate_sine ? -17'(signed'(sine_source)) : 17'(signed'(sine_source));

    always_ff @(posedge clk) begin
        cosine <= cosine_next;
        sine <= sine_next;
    end

    // tile-edge sample register; a missing sample is zero
    // the booth digits of the samples are formed here, where the sample has a whole cycle, to shorten stage 3
    logic [15:0] sample_i_kept;
    logic [15:0] sample_q_kept;
    logic [15:0] edge_i;
    logic [15:0] edge_q;
    logic [15:0] edge_digits_i;
    logic [15:0] edge_digits_q;
    logic        edge_valid;

    assign sample_i_kept = sample_valid ? sample_i : 16'd0;
    assign sample_q_kept = sample_valid ? sample_q : 16'd0;

    always_ff @(posedge clk) begin
        edge_i <= sample_i_kept;
        edge_q <= sample_q_kept;
        edge_digits_i <= booth_recode(sample_i_kept);
        edge_digits_q <= booth_recode(sample_q_kept);
        edge_valid <= sample_valid;
    end

    // stage 3: products, summed to yi and yq in carry-save form
    // yq takes the negated product xi*sin from negated booth digits, so no correction is left for stage 4
    logic [63:0] product_ic;
    logic [63:0] product_qs;
    logic [63:0] product_qc;
    logic [63:0] product_is_negated;
    logic [63:0] inphase_half;
    logic [63:0] inphase_pair;
    logic [63:0] quadrature_half;
    logic [63:0] quadrature_pair;
    logic [31:0] inphase_sum;
    logic [31:1] inphase_carry;
    logic [31:0] quadrature_sum;
    logic [31:1] quadrature_carry;
    logic        product_valid;

    assign product_ic = booth_product(edge_i, edge_digits_i, cosine, 1'b0);
    assign product_qs = booth_product(edge_q, edge_digits_q, sine, 1'b0);
    assign product_qc = booth_product(edge_q, edge_digits_q, cosine, 1'b0);
    assign product_is_negated = booth_product(edge_i, edge_digits_i, sine, 1'b1);

    assign inphase_half = compress(product_ic[31:0], product_ic[63:32], product_qs[31:0]);
    assign inphase_pair = compress(inphase_half[31:0], inphase_half[63:32], product_qs[63:32]);
    assign quadrature_half = compress(product_qc[31:0], product_qc[63:32], product_is_negated[31:0]);
    assign quadrature_pair = compress(quadrature_half[31:0], quadrature_half[63:32], product_is_negated[63:32]);

    always_ff @(posedge clk) begin
        inphase_sum <= inphase_pair[31:0];
        inphase_carry <= inphase_pair[63:33];
        quadrature_sum <= quadrature_pair[31:0];
        quadrature_carry <= quadrature_pair[63:33];
        product_valid <= edge_valid;
    end

    // stage 4: detector
    // yq - yi and yq + yi are formed from the vectors beside the signs of yi and yq, so the selection comes
    // after one carry-propagate add; the 33rd bit of each candidate follows from the signs alone
    logic [63:0] plus_half;
    logic [63:0] plus_pair;
    logic [63:0] minus_half;
    logic [63:0] minus_pair;
    logic [31:0] inphase;
    logic [31:0] quadrature;
    logic [31:0] plus;
    logic [31:0] minus;
    logic [31:0] error_next;
    logic [31:0] proportional_next;
    logic [31:0] integral_next;

    assign plus_half = compress(quadrature_sum, {quadrature_carry, 1'b0}, inphase_sum);
    assign plus_pair = compress(plus_half[31:0], plus_half[63:32], {inphase_carry, 1'b0});
    assign minus_half = compress(quadrature_sum, {quadrature_carry, 1'b0}, ~inphase_sum);
    assign minus_pair = compress(minus_half[31:0], minus_half[63:32] | 32'd1, ~{inphase_carry, 1'b0});

    assign inphase = inphase_sum + {inphase_carry, 1'b0};
    assign quadrature = quadrature_sum + {quadrature_carry, 1'b0};
    assign plus = plus_pair[31:0] + plus_pair[63:32];
    assign minus = minus_pair[31:0] + (minus_pair[63:32] | 32'd1);

    always_comb begin
        if (!inphase[31]) begin
            error_next = {quadrature[31], quadrature[31:1]};
        end else if (!quadrature[31]) begin
            error_next = {1'b0, minus[31:1]};
        end else begin
            error_next = {1'b1, plus[31:1]};
        end
    end

    assign proportional_next = signed'(error_next) >>> kp_shift;
    assign integral_next = signed'(error_next) >>> ki_shift;

    logic [31:0] error;
    logic [31:0] proportional;
    logic [31:0] integral;
    logic        error_valid;

    always_ff @(posedge clk) begin
        error <= error_next;
        proportional <= proportional_next;
        integral <= integral_next;
        error_valid <= product_valid;
    end

    // stage 5: filter and phase
    logic [31:0] frequency;
    logic [31:0] integrator;
    logic [39:0] offset;
    logic        turn;
    logic [31:0] integrator_term;
    logic [31:0] integral_term;
    logic [31:0] proportional_term;
    logic [63:0] phase_level1;
    logic [63:0] phase_level2;
    logic [63:0] phase_level3;
    logic [63:0] phase_level4;

    assign integrator_term = pi_enable ? integrator : 32'd0;
    assign integral_term = pi_enable ? integral : 32'd0;
    assign proportional_term = pi_enable ? proportional : 32'd0;

    // the proportional term enters last, leaving its own path free for a gain select
    assign phase_level1 = compress(phase_sum, {phase_carry, 1'b0}, frequency);
    assign phase_level2 = compress(phase_level1[31:0], phase_level1[63:32], integrator_term);
    assign phase_level3 = compress(phase_level2[31:0], phase_level2[63:32], integral_term);
    assign phase_level4 = compress(phase_level3[31:0], phase_level3[63:32], proportional_term);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_sum <= '0;
            phase_carry <= '0;
        end else if (reload) begin
            phase_sum <= prediction;
            phase_carry <= '0;
        end else begin
            phase_sum <= phase_level4[31:0];
            phase_carry <= phase_level4[63:33];
        end
    end

    logic frequency_clock;

    clock_gate u_frequency_gate (
        .clk(clk),
        .enable(reload),
        .scan_en(scan_en),
        .gclk(frequency_clock)
    );

    always_ff @(posedge frequency_clock or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= '0;
        end else begin
            frequency <= freq_word;
        end
    end

    // offset accumulator
    // O + sext(I + i + p) without a second carry-propagate add: the low word is the four-operand sum
    // O[31:0] + I + i + p, and the high byte moves by -1, 0 or +1, by the carry out of the low word less the sign
    // of the update. That carry is the difference of bit 32 of the four- and three-operand sums.
    logic [67:0] update_pair;
    logic [67:0] offset_half;
    logic [67:0] offset_pair;
    logic [33:0] update_total;
    logic [33:0] offset_total;
    logic        offset_carry;
    logic        update_negative;
    logic [7:0]  offset_high_next;
    logic [39:0] offset_next;

    assign update_pair = compress_wide({2'd0, integrator}, {2'd0, integral}, {2'd0, proportional});
    assign offset_half = compress_wide({2'd0, offset[31:0]}, {2'd0, integrator}, {2'd0, integral});
    assign offset_pair = compress_wide(offset_half[33:0], offset_half[67:34], {2'd0, proportional});
    assign update_total = update_pair[33:0] + update_pair[67:34];
    assign offset_total = offset_pair[33:0] + offset_pair[67:34];
    assign offset_carry = offset_total[32] ^ update_total[32];
    assign update_negative = update_total[31];

    always_comb begin
        case ({offset_carry, update_negative})
            2'b10: offset_high_next = offset[39:32] + 8'd1;
            2'b01: offset_high_next = offset[39:32] - 8'd1;
            default: offset_high_next = offset[39:32];
        endcase
    end

    assign offset_next = {offset_high_next, offset_total[31:0]};

    // the turn flag lags the accumulator by one update, so it is set from the registered accumulator; the
    // captured flag adds the accumulator's own state
    logic outside;
    logic turn_now;

    assign outside = offset[39:32] != 8'h00 && offset[39:32] != 8'hFF;
    assign turn_now = turn | outside;

    logic filter_clock;

    clock_gate u_filter_gate (
        .clk(clk),
        .enable(pi_enable | reload),
        .scan_en(scan_en),
        .gclk(filter_clock)
    );

    always_ff @(posedge filter_clock or negedge rst_n) begin
        if (!rst_n) begin
            integrator <= '0;
            offset <= '0;
            turn <= 1'b0;
        end else if (reload) begin
            integrator <= '0;
            offset <= '0;
            turn <= 1'b0;
        end else begin
            integrator <= integrator + integral;
            offset <= offset_next;
            turn <= turn_now;
        end
    end

    // settle timer
    logic [15:0] update_index;
    logic [5:0]  run_length;
    logic [15:0] run_start;
    logic        settled;
    logic        missing;
    logic [15:0] index_now;
    logic [5:0]  run_now;
    logic [31:0] magnitude;
    logic        in_threshold;
    logic [5:0]  run_next;

    assign index_now = resume ? 16'd0 : update_index;
    assign run_now = resume ? 6'd0 : run_length;
    assign magnitude = error[31] ? -error : error;
    assign in_threshold = error_valid && magnitude <= settle_threshold;
    assign run_next = (run_now == 6'd63) ? 6'd63 : run_now + 6'd1;

    logic settle_clock;

    clock_gate u_settle_gate (
        .clk(clk),
        .enable(pi_enable | resume),
        .scan_en(scan_en),
        .gclk(settle_clock)
    );

    always_ff @(posedge settle_clock or negedge rst_n) begin
        if (!rst_n) begin
            update_index <= '0;
            run_length <= '0;
            run_start <= '0;
            settled <= 1'b0;
            missing <= 1'b0;
        end else if (!pi_enable) begin
            update_index <= '0;
            run_length <= '0;
            settled <= 1'b0;
            missing <= 1'b0;
        end else begin
            update_index <= (index_now == 16'hFFFE) ? 16'hFFFE : index_now + 16'd1;
            if (in_threshold) begin
                run_length <= run_next;
                settled <= run_next >= settle_count;
                if (run_now == 6'd0) begin
                    run_start <= index_now;
                end
            end else begin
                run_length <= '0;
                settled <= 1'b0;
            end
            missing <= (missing & ~resume) | ~error_valid;
        end
    end

    // capture at the close of a dwell
    logic capture_clock;

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(close),
        .scan_en(scan_en),
        .gclk(capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            cap_error <= '0;
            cap_turn <= 1'b0;
            cap_settled <= 1'b0;
            cap_missing <= 1'b0;
            cap_settle_time <= '0;
        end else begin
            cap_error <= offset[31:0];
            cap_turn <= turn_now;
            cap_settled <= settled;
            cap_missing <= missing;
            cap_settle_time <= settled ? run_start : 16'hFFFF;
        end
    end

    // store residual
    // in each PI update the loop forms O + r from the sample of five cycles before: the phase of that sample at the
    // midpoint of its table bin plus the detected angle, projected five cycles on, less ph(k); the close keeps the
    // last update's sum. Its registers move only with the filter, and stage 4 gives it one register of yi, since
    // the top bits of yi are the latest of the detector.
    logic [9:0] angle_history [5];

    always_ff @(posedge filter_clock) begin
        angle_history[0] <= phase[31:22];
        for (int i = 1; i < 5; i++) begin
            angle_history[i] <= angle_history[i-1];
        end
    end

    // O + 5F - ph, kept by its own recurrence: O and ph move by the same update, so it only loses F each cycle
    logic [31:0] unwound;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unwound <= '0;
        end else if (reload) begin
            unwound <= {freq_word[29:0], 2'd0} + freq_word - prediction;
        end else begin
            unwound <= unwound - frequency;
        end
    end

    // amplitude of the sample, from the leading one of yi and a five-bit mantissa
    // the ratio is registered already shifted by 30 - s, so the product needs no shifter
    logic [10:0] in_phase_top;

    always_ff @(posedge filter_clock) begin
        in_phase_top <= {product_valid, inphase[31:22]};
    end

    logic        amplitude_applicable_next;
    logic [4:0]  amplitude_mantissa;
    logic [7:0]  amplitude_ratio;
    logic [10:0] amplitude_scale_next;

    assign amplitude_applicable_next = in_phase_top[10] && !in_phase_top[9] && in_phase_top[8:5] != 4'd0;

    always_comb begin
        if (in_phase_top[8]) begin
            amplitude_mantissa = in_phase_top[7:3];
        end else if (in_phase_top[7]) begin
            amplitude_mantissa = in_phase_top[6:2];
        end else if (in_phase_top[6]) begin
            amplitude_mantissa = in_phase_top[5:1];
        end else begin
            amplitude_mantissa = in_phase_top[4:0];
        end
    end

    // 512 / (pi * (1 + (m + 0.5) / 32)), rounded
    always_comb begin
        case (amplitude_mantissa)
            5'd0: amplitude_ratio = 8'd160;
            5'd1: amplitude_ratio = 8'd156;
            5'd2: amplitude_ratio = 8'd151;
            5'd3: amplitude_ratio = 8'd147;
            5'd4: amplitude_ratio = 8'd143;
            5'd5: amplitude_ratio = 8'd139;
            5'd6: amplitude_ratio = 8'd135;
            5'd7: amplitude_ratio = 8'd132;
            5'd8: amplitude_ratio = 8'd129;
            5'd9: amplitude_ratio = 8'd126;
            5'd10: amplitude_ratio = 8'd123;
            5'd11: amplitude_ratio = 8'd120;
            5'd12: amplitude_ratio = 8'd117;
            5'd13: amplitude_ratio = 8'd115;
            5'd14: amplitude_ratio = 8'd112;
            5'd15: amplitude_ratio = 8'd110;
            5'd16: amplitude_ratio = 8'd108;
            5'd17: amplitude_ratio = 8'd105;
            5'd18: amplitude_ratio = 8'd103;
            5'd19: amplitude_ratio = 8'd101;
            5'd20: amplitude_ratio = 8'd99;
            5'd21: amplitude_ratio = 8'd97;
            5'd22: amplitude_ratio = 8'd96;
            5'd23: amplitude_ratio = 8'd94;
            5'd24: amplitude_ratio = 8'd92;
            5'd25: amplitude_ratio = 8'd91;
            5'd26: amplitude_ratio = 8'd89;
            5'd27: amplitude_ratio = 8'd88;
            5'd28: amplitude_ratio = 8'd86;
            5'd29: amplitude_ratio = 8'd85;
            5'd30: amplitude_ratio = 8'd83;
            5'd31: amplitude_ratio = 8'd82;
        endcase
    end

    always_comb begin
        if (in_phase_top[8]) begin
            amplitude_scale_next = {3'd0, amplitude_ratio};
        end else if (in_phase_top[7]) begin
            amplitude_scale_next = {2'd0, amplitude_ratio, 1'd0};
        end else if (in_phase_top[6]) begin
            amplitude_scale_next = {1'd0, amplitude_ratio, 2'd0};
        end else begin
            amplitude_scale_next = {amplitude_ratio, 3'd0};
        end
    end

    // E beside the amplitude terms of the same sample
    logic        amplitude_applicable;
    logic [10:0] amplitude_scale;
    logic [11:0] error_clamped;

    always_ff @(posedge filter_clock) begin
        amplitude_applicable <= amplitude_applicable_next;
        amplitude_scale <= amplitude_scale_next;
        error_clamped <= (error[31:23] == {9{error[31]}}) ? error[23:12] : {error[31], {11{~error[31]}}};
    end

    // c = E * R * 2^(35 - s), added to the unwound offset and the bin's midpoint
    logic signed [22:0] residual_product;
    logic        [31:0] residual_next;
    logic        [31:0] residual;
    logic               residual_applicable;

    assign residual_product = signed'(error_clamped) * signed'({1'b0, amplitude_scale});
    assign residual_next = unwound + {angle_history[4], 1'b1, 21'd0} + {{4{residual_product[22]}}, residual_product, 5'd0};

    always_ff @(posedge filter_clock) begin
        residual <= residual_next;
        residual_applicable <= amplitude_applicable;
    end

    // at the close: the last update's O + r, or O itself where its sample gave no residual
    assign advance = residual_applicable ? residual[31:1] : offset[31:1];

endmodule
