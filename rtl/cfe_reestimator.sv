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
    input  logic         store_free,
    output logic         store_write,
    output logic         store_read,
    output logic [2:0]   store_tap,
    output logic [31:0]  store_data,
    input  logic [31:0]  store_word,
    output logic         done,
    output logic [15:0]  update,
    output logic [159:0] taps
);

    localparam logic [3:0] COLLECT = 4'd0;
    localparam logic [3:0] PRODUCT = 4'd1;
    localparam logic [3:0] DRAIN   = 4'd2;
    localparam logic [3:0] SIGN    = 4'd3;
    localparam logic [3:0] SCALE   = 4'd4;
    localparam logic [3:0] SETUP   = 4'd5;
    localparam logic [3:0] DIVIDE  = 4'd6;
    localparam logic [3:0] FINAL   = 4'd7;
    localparam logic [3:0] READY   = 4'd8;
    localparam logic [3:0] FETCH   = 4'd9;

    localparam logic [15:0] UPDATE_SCALE = 16'd41722;

    // Saturate where the bits above bit 15 differ from the sign
    function automatic logic signed [15:0] clip16(input logic signed [21:0] value);
        if (value[21:15] != {7{value[21]}}) begin
            clip16 = value[21] ? -16'sd32768 : 16'sd32767;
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
    // Sample pipeline: a sample at most every fifth cycle, its five taps accumulated in the five cycles after the rotation

    logic [6:0]         valid;
    logic [6:0]         boundary;
    logic [7:0]         count;
    logic signed [19:0] sample_i;
    logic signed [19:0] sample_q;
    logic signed [19:0] late_i;
    logic signed [19:0] late_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 7'd0;
            boundary <= 7'd0;
        end else begin
            valid <= {valid[5:0], sample_valid};
            boundary <= {boundary[5:0], sample_valid && (count == 8'd63 || count == 8'd127)};
        end
    end

    // Hold the error for the rotation, and again for the plain taps, which run two cycles later
    always_ff @(posedge clk) begin
        if (sample_valid) begin
            sample_i <= error_i;
            sample_q <= error_q;
        end
        if (valid[1]) begin
            late_i <= sample_i;
            late_q <= sample_q;
        end
    end

    // The equalizer's rotation unit turns the held error back by x(1), two cycles later
    assign rotate_i = sample_i;
    assign rotate_q = sample_q;

    // ------------------------------------------------------------------
    // One accumulator on a ring of five taps

    logic [3:0]         state;
    logic               converting;
    logic               convert_first;
    logic [2:0]         convert_tap;
    logic [1:0]         fetch_wait;
    logic               rotate;
    logic               converting_next;
    logic               convert_first_next;
    logic               last_product_next;
    logic               sum_first;
    logic               sum_refit;
    logic               sum_average;
    logic [14:0]        tap_symbols;
    // An error component stays below 2^18 (23,150 plus five taps of at most 46,341 once turned), its
    // unturned value below 2^19 (360,383), so 64 of them and the rounding constant fit 26 bits
    logic signed [25:0] sum_i [5];
    logic signed [25:0] sum_q [5];
    logic [2:0]         symbol;
    logic signed [19:0] base_i;
    logic signed [19:0] base_q;
    logic signed [19:0] pick_i;
    logic signed [19:0] pick_q;
    logic               negate_i;
    logic               negate_q;
    logic signed [19:0] flipped_i;
    logic signed [19:0] flipped_q;
    logic signed [25:0] accumulated_i;
    logic signed [25:0] accumulated_q;
    logic [2:0]         tap_next;
    logic signed [15:0] round_i [5];
    logic signed [15:0] round_q [5];
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    logic signed [21:0] corrected_i;
    logic signed [21:0] corrected_q;
    logic signed [16:0] average_i;
    logic signed [16:0] average_q;
    logic signed [25:0] next_sum_i;
    logic signed [25:0] next_sum_q;
    logic signed [15:0] first_i;
    logic signed [15:0] first_q;

    // Tap j is at the head of the ring in the j-th cycle of each pass, so only the head is read
    assign symbol = tap_symbols[14:12];

    // Turn the error back by the tap's symbol, the odd ones from the unturned error
    assign base_i = symbol[0] ? signed'(unturned_i) : late_i;
    assign base_q = symbol[0] ? signed'(unturned_q) : late_q;
    assign pick_i = symbol[1] ? base_q : base_i;
    assign pick_q = symbol[1] ? base_i : base_q;
    assign negate_i = symbol[2];
    assign negate_q = symbol[2] ^ symbol[1];
    assign flipped_i = pick_i ^ {20{negate_i}};
    assign flipped_q = pick_q ^ {20{negate_q}};
    assign accumulated_i = sum_i[0] + 26'(flipped_i) + 26'(negate_i);
    assign accumulated_q = sum_q[0] + 26'(flipped_q) + 26'(negate_q);

    // Correct the round's tap by the rounded correlation, or average the two halves. The round's
    // tap is registered as convert_tap moves to it, since the round's taps hold through the pass.
    assign tap_next = (valid[6] && boundary[6]) ? 3'd0 : converting ? convert_tap + 3'd1 : convert_tap;

    for (genvar j = 0; j < 5; j++) begin : g_round_tap
        assign round_i[j] = round_tap_i[16 * j +: 16];
        assign round_q[j] = round_tap_q[16 * j +: 16];
    end

    always_ff @(posedge clk) begin
        tap_i <= '0;
        tap_q <= '0;
        for (int j = 0; j < 5; j++) begin
            if (tap_next == 3'(j)) begin
                tap_i <= round_i[j];
                tap_q <= round_q[j];
            end
        end
    end

    assign corrected_i = 22'(sum_i[0] >>> 6) + 22'(tap_i);
    assign corrected_q = 22'(sum_q[0] >>> 6) + 22'(tap_q);
    assign first_i = signed'(store_word[31:16]);
    assign first_q = signed'(store_word[15:0]);
    assign average_i = 17'(first_i) + 17'(signed'(sum_i[0][15:0])) + 17'sd1;
    assign average_q = 17'(first_q) + 17'(signed'(sum_q[0][15:0])) + 17'sd1;

    // The first half goes to the traceback SRAM, and the refitted taps replace the second half
    always_comb begin
        if (sum_first) begin
            next_sum_i = 26'sd32;
            next_sum_q = 26'sd32;
        end else if (sum_refit) begin
            next_sum_i = 26'(clip16(corrected_i));
            next_sum_q = 26'(clip16(corrected_q));
        end else if (sum_average) begin
            next_sum_i = 26'(average_i >>> 1);
            next_sum_q = 26'(average_q >>> 1);
        end else begin
            next_sum_i = accumulated_i;
            next_sum_q = accumulated_q;
        end
    end

    assign store_write = converting && convert_first;
    assign store_data = {clip16(corrected_i), clip16(corrected_q)};

    // Step the symbols one tap a cycle. They are taken from the equalizer's window, which moves on
    // only after valid[1] because a symbol lasts five cycles.
    always_ff @(posedge clk) begin
        if (valid[1]) begin
            tap_symbols <= symbols;
        end else begin
            tap_symbols <= {tap_symbols[11:0], 3'd0};
        end
    end

    // The sums hold the second half (74 to 137) once converted, and then the refitted taps
    always_ff @(posedge clk) begin
        if (start) begin
            for (int j = 0; j < 5; j++) begin
                sum_i[j] <= 26'sd32;
                sum_q[j] <= 26'sd32;
            end
        end else if (rotate) begin
            for (int j = 0; j < 4; j++) begin
                sum_i[j] <= sum_i[j + 1];
                sum_q[j] <= sum_q[j + 1];
            end
            sum_i[4] <= next_sum_i;
            sum_q[4] <= next_sum_q;
        end
    end

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            taps[32 * j + 16 +: 16] = sum_i[j][15:0];
            taps[32 * j +: 16] = sum_q[j][15:0];
        end
    end

    // ------------------------------------------------------------------
    // Phase product, offset scaling and division

    logic [4:0]         product;
    logic               product_valid;
    logic [3:0]         multiply_step;
    logic [1:0]         product_kind;
    logic signed [11:0] multiplicand;
    logic signed [11:0] multiplier;
    logic signed [23:0] product_value;
    logic signed [23:0] product_addend;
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
        logic [1:0] kind;
        kind = product[1:0];
        if (state == PRODUCT && multiply_step == 4'd0) begin
            multiplicand <= (kind == 2'd0 || kind == 2'd3) ? clip12(16'(sum_i[0])) : clip12(16'(sum_q[0]));
            multiplier <= (kind == 2'd0 || kind == 2'd2) ? clip12(first_i) : clip12(first_q);
            product_kind <= kind;
            product_value <= 24'sd0;
        end else if (multiply_step != 4'd0) begin
            multiplier <= multiplier <<< 1;
            product_value <= (product_value <<< 1) + product_addend;
        end
    end

    // Decode the ring's step a cycle early, so that its enable and selects leave flops. The ring
    // turns while accumulating, while converting, and at the last product of each tap.
    always_comb begin
        converting_next = converting && convert_tap != 3'd4;
        convert_first_next = convert_first;
        if (valid[6] && boundary[6]) begin
            converting_next = 1'b1;
            convert_first_next = !count[7];
        end
        last_product_next = !start && state == PRODUCT && multiply_step == 4'd1 && product != 5'd19 && product[1:0] == 2'd2;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate <= 1'b0;
            sum_first <= 1'b0;
            sum_refit <= 1'b0;
            sum_average <= 1'b0;
        end else begin
            rotate <= valid[5:1] != 5'd0 || converting_next || last_product_next;
            sum_first <= converting_next && convert_first_next;
            sum_refit <= converting_next && !convert_first_next;
            sum_average <= !converting_next && last_product_next;
        end
    end

    // Refit each tap, then read the next tap's first half. The SRAM is left alone while the
    // equalizer finishes, so its read word holds through the products.
    assign store_read = (state == FETCH && fetch_wait == 2'd0 && store_free) || (state == PRODUCT && multiply_step == 4'd0 && product[1:0] == 2'd3 && product != 5'd19);
    assign store_tap = converting ? convert_tap : (state == FETCH) ? 3'd0 : 3'(product[4:2] + 3'd1);

    // Multiply one bit a cycle, most significant first; the sign bit weighs -2^11
    assign product_addend = !multiplier[11] ? 24'sd0 : (multiply_step == 4'd12) ? -24'(multiplicand) : 24'(multiplicand);

    // Scale the imaginary part by 41722, most significant bit first; phase_q holds its magnitude by then
    assign horner_bit = UPDATE_SCALE[bit_index];
    assign horner_base = (bit_index == 4'd15) ? 43'sd0 : horner <<< 1;
    assign phase_negated = 26'(-phase_q);
    assign magnitude = phase_q[26] ? phase_negated : 26'(phase_q);
    assign fits = {remainder, horner[14]} >= 27'(phase_i);
    assign difference = 26'({remainder, horner[14]} - 27'(phase_i));

    always_ff @(posedge clk) begin
        if (state == SCALE) begin
            horner <= horner_bit ? horner_base + 43'(signed'({1'b0, phase_q[25:0]})) : horner_base;
        end else if (state == DIVIDE) begin
            horner <= horner <<< 1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= READY;
            count <= 8'd0;
            converting <= 1'b0;
            convert_first <= 1'b0;
            convert_tap <= 3'd0;
            fetch_wait <= 2'd0;
            product <= 5'd0;
            product_valid <= 1'b0;
            multiply_step <= 4'd0;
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

            // Convert each half's sums after the last tap of its 64th sample
            if (valid[6] && boundary[6]) begin
                converting <= 1'b1;
                convert_first <= !count[7];
                convert_tap <= 3'd0;
            end else if (converting) begin
                convert_tap <= convert_tap + 3'd1;
                if (convert_tap == 3'd4) begin
                    converting <= 1'b0;
                end
            end

            // Add each product into the phase sum
            product_valid <= (multiply_step == 4'd1);
            if (product_valid) begin
                if (product_kind[1]) begin
                    phase_q <= product_kind[0] ? phase_q - 27'(product_value) : phase_q + 27'(product_value);
                end else begin
                    phase_i <= phase_i + 27'(product_value);
                end
            end

            if (start) begin
                state <= COLLECT;
                done <= 1'b0;
            end else case (state)
                COLLECT: begin
                    product <= 5'd0;
                    phase_i <= 27'sd0;
                    phase_q <= 27'sd0;
                    if (converting && convert_tap == 3'd4 && !convert_first) begin
                        state <= FETCH;
                    end
                end

                // Read tap 0's first half once the equalizer has finished with the SRAM
                FETCH: begin
                    if (fetch_wait != 2'd0) begin
                        fetch_wait <= fetch_wait - 2'd1;
                        if (fetch_wait == 2'd1) begin
                            state <= PRODUCT;
                        end
                    end else if (store_free) begin
                        fetch_wait <= 2'd3;
                    end
                end

                PRODUCT: begin
                    if (multiply_step == 4'd0) begin
                        multiply_step <= 4'd12;
                    end else begin
                        multiply_step <= multiply_step - 4'd1;
                    end
                    if (multiply_step == 4'd1) begin
                        product <= product + 5'd1;
                        if (product == 5'd19) begin
                            state <= DRAIN;
                        end
                    end
                end

                // Wait for the last product to reach the phase sum
                DRAIN: begin
                    if (!product_valid) begin
                        state <= SIGN;
                    end
                end

                // Keep the sign and scale the magnitude in place
                SIGN: begin
                    negative <= phase_q[26];
                    phase_q <= 27'(magnitude);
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
