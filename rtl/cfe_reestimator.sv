// Re-estimator

module cfe_reestimator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         sample_valid,
    input  logic [19:0]  error_i,
    input  logic [19:0]  error_q,
    input  logic [14:0]  symbols,
    input  logic [79:0]  round_tap_i,
    input  logic [79:0]  round_tap_q,
    output logic [19:0]  rotate_i,
    output logic [19:0]  rotate_q,
    input  logic [19:0]  unturned_i,
    input  logic [19:0]  unturned_q,
    output logic         done,
    output logic [15:0]  update,
    output logic [159:0] taps
);

    localparam logic [3:0] COLLECT = 4'd0;
    localparam logic [3:0] PRODUCT = 4'd1;
    localparam logic [3:0] REFIT   = 4'd2;
    localparam logic [3:0] SIGN    = 4'd3;
    localparam logic [3:0] SCALE   = 4'd4;
    localparam logic [3:0] SETUP   = 4'd5;
    localparam logic [3:0] DIVIDE  = 4'd6;
    localparam logic [3:0] FINAL   = 4'd7;
    localparam logic [3:0] READY   = 4'd8;

    localparam logic [15:0] UPDATE_SCALE = 16'd41722;

    function automatic logic signed [15:0] clip16(input logic signed [21:0] value);
        if (value > 22'sd32767) begin
            clip16 = 16'sd32767;
        end else if (value < -22'sd32768) begin
            clip16 = -16'sd32768;
        end else begin
            clip16 = 16'(value);
        end
    endfunction

    function automatic logic signed [11:0] clip12(input logic signed [15:0] value);
        logic signed [11:0] shifted;
        shifted = 12'(value >>> 4);
        clip12 = (value >>> 4 > 16'sd2047) ? 12'sd2047 : (value >>> 4 < -16'sd2048) ? -12'sd2048 : shifted;
    endfunction

    // ------------------------------------------------------------------
    // Sample pipeline: a sample at most every third cycle, its taps summed over the three cycles after the rotation

    logic [4:0]         valid;
    logic [4:0]         boundary;
    logic [7:0]         count;
    logic signed [19:0] sample_i [3];
    logic signed [19:0] sample_q [3];
    logic [14:0]        symbols_held;
    logic [2:0]         step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 5'd0;
            boundary <= 5'd0;
        end else begin
            valid <= {valid[3:0], sample_valid};
            boundary <= {boundary[3:0], sample_valid && (count == 8'd63 || count == 8'd127)};
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            sample_i[0] <= error_i;
            sample_q[0] <= error_q;
            symbols_held <= symbols;
        end
        for (int k = 1; k < 3; k++) begin
            sample_i[k] <= sample_i[k - 1];
            sample_q[k] <= sample_q[k - 1];
        end
    end

    // The equalizer's rotation unit turns the held error back by x(1), two cycles later
    assign rotate_i = sample_i[0];
    assign rotate_q = sample_q[0];

    assign step = valid[4:2];

    // ------------------------------------------------------------------
    // Two accumulators, for taps 0, 2, 4 and taps 1, 3

    logic [3:0]         state;
    logic [1:0]         convert;
    logic               convert_first;
    logic               converting;
    logic               refitting;
    logic [1:0]         refit_slot;
    logic [2:0]         slot;
    logic [14:0]        slot_symbols;
    logic               refit_begin;
    logic signed [26:0] sum_i [5];
    logic signed [26:0] sum_q [5];
    logic signed [15:0] first_i [5];
    logic signed [15:0] first_q [5];
    logic signed [26:0] unit_sum_i [2];
    logic signed [26:0] unit_sum_q [2];
    logic signed [15:0] unit_value_i [2];
    logic signed [15:0] unit_value_q [2];

    assign converting = (convert != 2'd0);

    // A one-hot count selects the taps of each of the three cycles: 0 and 1, then 2 and 3, then 4
    for (genvar unit = 0; unit < 2; unit++) begin : g_unit
        logic [2:0]         symbol;
        logic signed [19:0] base_i;
        logic signed [19:0] base_q;
        logic signed [19:0] pick_i;
        logic signed [19:0] pick_q;
        logic               negate_i;
        logic               negate_q;
        logic signed [19:0] flipped_i;
        logic signed [19:0] flipped_q;
        logic signed [26:0] held_i;
        logic signed [26:0] held_q;
        logic signed [15:0] tap_i;
        logic signed [15:0] tap_q;
        logic signed [15:0] first_held_i;
        logic signed [15:0] first_held_q;
        logic signed [21:0] operand_i;
        logic signed [21:0] operand_q;
        logic signed [21:0] other_i;
        logic signed [21:0] other_q;
        logic signed [21:0] total_i;
        logic signed [21:0] total_q;

        // Turn the error back by the tap's symbol, the odd ones from the unturned error
        assign symbol = slot_symbols[14 - 3 * unit -: 3];
        assign base_i = symbol[0] ? signed'(unturned_i) : sample_i[2];
        assign base_q = symbol[0] ? signed'(unturned_q) : sample_q[2];
        assign pick_i = symbol[1] ? base_q : base_i;
        assign pick_q = symbol[1] ? base_i : base_q;
        assign negate_i = symbol[2];
        assign negate_q = symbol[2] ^ symbol[1];
        assign flipped_i = pick_i ^ {20{negate_i}};
        assign flipped_q = pick_q ^ {20{negate_q}};
        assign held_i = slot[1] ? sum_i[unit + 2] : (slot[2] && unit == 0) ? sum_i[4] : sum_i[unit];
        assign held_q = slot[1] ? sum_q[unit + 2] : (slot[2] && unit == 0) ? sum_q[4] : sum_q[unit];
        assign unit_sum_i[unit] = held_i + 27'(flipped_i) + 27'(negate_i);
        assign unit_sum_q[unit] = held_q + 27'(flipped_q) + 27'(negate_q);

        // Correct the round's tap by the rounded correlation, or average the two halves
        assign tap_i = slot[1] ? round_tap_i[16 * (unit + 2) +: 16] : (slot[2] && unit == 0) ? round_tap_i[64 +: 16] : round_tap_i[16 * unit +: 16];
        assign tap_q = slot[1] ? round_tap_q[16 * (unit + 2) +: 16] : (slot[2] && unit == 0) ? round_tap_q[64 +: 16] : round_tap_q[16 * unit +: 16];
        assign first_held_i = slot[1] ? first_i[unit + 2] : (slot[2] && unit == 0) ? first_i[4] : first_i[unit];
        assign first_held_q = slot[1] ? first_q[unit + 2] : (slot[2] && unit == 0) ? first_q[4] : first_q[unit];
        assign operand_i = refitting ? 22'(signed'(held_i[15:0])) : 22'(held_i >>> 6);
        assign operand_q = refitting ? 22'(signed'(held_q[15:0])) : 22'(held_q >>> 6);
        assign other_i = refitting ? 22'(first_held_i) : 22'(tap_i);
        assign other_q = refitting ? 22'(first_held_q) : 22'(tap_q);
        assign total_i = operand_i + other_i + 22'(refitting);
        assign total_q = operand_q + other_q + 22'(refitting);
        assign unit_value_i[unit] = refitting ? 16'(total_i >>> 1) : clip16(total_i);
        assign unit_value_q[unit] = refitting ? 16'(total_q >>> 1) : clip16(total_q);
    end

    // Shift the symbols two taps a cycle, so that each accumulator finds its tap's symbol in one place
    always_ff @(posedge clk) begin
        if (valid[1]) begin
            slot_symbols <= symbols_held;
        end else begin
            slot_symbols <= {slot_symbols[8:0], 6'd0};
        end
    end

    // The first half (10 to 73) is kept in first_*, the second in the sums once converted
    always_ff @(posedge clk) begin
        for (int j = 0; j < 5; j++) begin
            logic selected;
            logic signed [26:0] accumulated_i;
            logic signed [26:0] accumulated_q;
            logic signed [15:0] value_i;
            logic signed [15:0] value_q;
            selected = slot[j >> 1];
            accumulated_i = unit_sum_i[j & 1];
            accumulated_q = unit_sum_q[j & 1];
            value_i = unit_value_i[j & 1];
            value_q = unit_value_q[j & 1];
            if (start) begin
                sum_i[j] <= 27'sd32;
                sum_q[j] <= 27'sd32;
            end else if (selected && converting && convert_first) begin
                first_i[j] <= value_i;
                first_q[j] <= value_q;
                sum_i[j] <= 27'sd32;
                sum_q[j] <= 27'sd32;
            end else if (selected && converting) begin
                sum_i[j] <= 27'(value_i);
                sum_q[j] <= 27'(value_q);
            end else if (selected && refitting) begin
                first_i[j] <= value_i;
                first_q[j] <= value_q;
            end else if (selected && step != 3'd0) begin
                sum_i[j] <= accumulated_i;
                sum_q[j] <= accumulated_q;
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            taps[32 * j + 16 +: 16] = first_i[j];
            taps[32 * j +: 16] = first_q[j];
        end
    end

    // ------------------------------------------------------------------
    // Phase product, offset scaling and division

    logic [4:0]         product;
    logic               product_valid;
    logic               multiply_valid;
    logic [1:0]         product_kind;
    logic [1:0]         multiply_kind;
    logic signed [11:0] multiplicand;
    logic signed [11:0] multiplier;
    logic signed [23:0] product_value;
    logic signed [42:0] operand;
    logic signed [42:0] horner;
    logic signed [42:0] horner_base;
    logic               horner_bit;
    logic [3:0]         bit_index;
    logic signed [26:0] phase_i;
    logic signed [26:0] phase_q;
    logic [25:0]        phase_negated;
    logic [25:0]        magnitude;
    logic [25:0]        remainder;
    logic               fits;
    logic [25:0]        difference;
    logic [15:0]        quotient;
    logic               negative;

    // Select the operands of one real product: kinds 0 and 1 add to the real part, 2 adds to and 3 subtracts from the imaginary part
    always_ff @(posedge clk) begin
        logic [2:0]         tap;
        logic [1:0]         kind;
        logic signed [11:0] second_u_i;
        logic signed [11:0] second_u_q;
        logic signed [11:0] first_u_i;
        logic signed [11:0] first_u_q;
        tap = 3'(product >> 2);
        kind = product[1:0];
        second_u_i = clip12(16'(sum_i[tap]));
        second_u_q = clip12(16'(sum_q[tap]));
        first_u_i = clip12(first_i[tap]);
        first_u_q = clip12(first_q[tap]);
        multiplicand <= (kind == 2'd0 || kind == 2'd3) ? second_u_i : second_u_q;
        multiplier <= (kind == 2'd0 || kind == 2'd2) ? first_u_i : first_u_q;
        product_kind <= kind;
        multiply_kind <= product_kind;
        product_value <= multiplicand * multiplier;
    end

    // Scale the imaginary part by 41722, most significant bit first
    assign horner_bit = UPDATE_SCALE[bit_index];
    assign horner_base = (bit_index == 4'd15) ? 43'sd0 : horner <<< 1;
    assign refit_begin = (state == REFIT) && !refitting && !product_valid && !multiply_valid;
    assign phase_negated = 26'(-phase_q);
    assign magnitude = phase_q[26] ? phase_negated : 26'(phase_q);
    assign fits = {remainder, horner[14]} >= 27'(phase_i);
    assign difference = 26'({remainder, horner[14]} - 27'(phase_i));

    always_ff @(posedge clk) begin
        if (state == SIGN) begin
            operand <= 43'(signed'({1'b0, magnitude}));
        end
        if (state == SCALE) begin
            horner <= horner_bit ? horner_base + operand : horner_base;
        end else if (state == DIVIDE) begin
            horner <= horner <<< 1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= READY;
            count <= 8'd0;
            convert <= 2'd0;
            convert_first <= 1'b0;
            refitting <= 1'b0;
            refit_slot <= 2'd0;
            slot <= 3'd0;
            product <= 5'd0;
            product_valid <= 1'b0;
            multiply_valid <= 1'b0;
            bit_index <= 4'd0;
            phase_i <= 27'sd0;
            phase_q <= 27'sd0;
            remainder <= 26'd0;
            quotient <= 16'd0;
            negative <= 1'b0;
            done <= 1'b0;
            update <= 16'd0;
        end else begin
            if (start) begin
                count <= 8'd0;
            end else if (sample_valid) begin
                count <= count + 8'd1;
            end
            slot <= {slot[1:0], valid[1] || (step[2] && boundary[4]) || refit_begin};

            // Convert each half's sums after the last step of its 64th sample
            if (step[2] && boundary[4]) begin
                convert <= 2'd3;
                convert_first <= !count[7];
            end else if (converting) begin
                convert <= convert - 2'd1;
            end

            // Add each product into the phase sum
            product_valid <= (state == PRODUCT);
            multiply_valid <= product_valid;
            if (multiply_valid) begin
                if (multiply_kind[1]) begin
                    phase_q <= multiply_kind[0] ? phase_q - 27'(product_value) : phase_q + 27'(product_value);
                end else begin
                    phase_i <= phase_i + 27'(product_value);
                end
            end

            if (start) begin
                state <= COLLECT;
                done <= 1'b0;
                refitting <= 1'b0;
            end else case (state)
                COLLECT: begin
                    product <= 5'd0;
                    phase_i <= 27'sd0;
                    phase_q <= 27'sd0;
                    if (convert == 2'd1 && !convert_first) begin
                        state <= PRODUCT;
                    end
                end

                PRODUCT: begin
                    product <= product + 5'd1;
                    if (product == 5'd19) begin
                        state <= REFIT;
                    end
                end

                // Average the halves once the last product has left the multiplier
                REFIT: begin
                    if (refitting) begin
                        refit_slot <= refit_slot + 2'd1;
                        if (refit_slot == 2'd2) begin
                            refitting <= 1'b0;
                            state <= SIGN;
                        end
                    end else if (refit_begin) begin
                        refitting <= 1'b1;
                        refit_slot <= 2'd0;
                    end
                end

                SIGN: begin
                    negative <= phase_q[26];
                    bit_index <= 4'd15;
                    state <= SCALE;
                end

                // Without a positive real part the update saturates, or is 0 for a silent burst
                SCALE: begin
                    if (phase_i <= 27'sd0) begin
                        quotient <= (phase_q == 27'sd0) ? 16'd0 : 16'h8000;
                        state <= FINAL;
                    end else if (bit_index == 4'd0) begin
                        state <= SETUP;
                    end else begin
                        bit_index <= bit_index - 4'd1;
                    end
                end

                // Quotients of 2^15 and more saturate
                SETUP: begin
                    quotient <= 16'd0;
                    if (28'(horner[42:15]) >= 28'(phase_i)) begin
                        quotient <= 16'h8000;
                        state <= FINAL;
                    end else begin
                        remainder <= 26'(horner[42:15]);
                        bit_index <= 4'd14;
                        state <= DIVIDE;
                    end
                end

                DIVIDE: begin
                    if (fits) begin
                        remainder <= difference;
                        quotient[bit_index] <= 1'b1;
                    end else begin
                        remainder <= {remainder[24:0], horner[14]};
                    end
                    bit_index <= bit_index - 4'd1;
                    if (bit_index == 4'd0) begin
                        state <= FINAL;
                    end
                end

                FINAL: begin
                    if (negative) begin
                        update <= 16'(-quotient);
                    end else begin
                        update <= quotient[15] ? 16'h7fff : quotient;
                    end
                    done <= 1'b1;
                    state <= READY;
                end

                default: begin
                end
            endcase
        end
    end

endmodule
