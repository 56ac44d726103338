// Soft values and output packing

module cfe_equalizer_soft (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,
    input  logic         mod,
    input  logic         slot,
    input  logic         load,
    input  logic [167:0] metric,
    output logic         out_write,
    output logic [7:0]   out_address,
    output logic [31:0]  out_data,
    output logic [6:0]   words
);

    logic [20:0]        held [8];
    logic [1:0]         step;
    logic [1:0]         label_bit;
    logic               select_valid;
    logic               bit_2;
    logic               bit_1;
    logic               bit_0;
    logic [20:0]        one_set [4];
    logic [20:0]        zero_set [4];
    logic [20:0]        one_pair [2];
    logic [20:0]        zero_pair [2];
    logic [20:0]        one_min;
    logic [20:0]        zero_min;
    logic               min_valid;
    logic signed [21:0] difference;
    logic signed [16:0] scaled;
    logic signed [7:0]  value;
    logic [23:0]        packed_values;
    logic [1:0]         count;

    // Take the eight candidate metrics, held outside while the label bits are stepped
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            held[s] = metric[21 * s +: 21];
        end
    end

    // Step through the label bits, most significant first; GMSK takes one step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 2'd0;
        end else if (load) begin
            step <= mod ? 2'd3 : 2'd1;
        end else if (step != 2'd0) begin
            step <= step - 2'd1;
        end
    end

    assign select_valid = (step != 2'd0);
    assign label_bit = step - 2'd1;

    // Gather the symbols whose Gray label bit is one, and those where it is zero; each set position
    // has at most three sources over the label bits, and GMSK compares symbol 4 with symbol 0
    assign bit_2 = mod && label_bit == 2'd2;
    assign bit_1 = mod && label_bit == 2'd1;
    assign bit_0 = mod && label_bit == 2'd0;
    assign one_set[0] = bit_1 ? held[2] : bit_0 ? held[1] : held[4];
    assign one_set[1] = bit_2 ? held[5] : bit_1 ? held[3] : bit_0 ? held[2] : held[4];
    assign one_set[2] = bit_2 ? held[6] : bit_0 ? held[5] : held[4];
    assign one_set[3] = bit_2 ? held[7] : bit_1 ? held[5] : bit_0 ? held[6] : held[4];
    assign zero_set[0] = held[0];
    assign zero_set[1] = (bit_2 || bit_1) ? held[1] : bit_0 ? held[3] : held[0];
    assign zero_set[2] = bit_2 ? held[2] : bit_1 ? held[6] : bit_0 ? held[4] : held[0];
    assign zero_set[3] = bit_2 ? held[3] : (bit_1 || bit_0) ? held[7] : held[0];

    // Take the smallest metric of each set
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            one_pair[k] = (one_set[2 * k + 1] < one_set[2 * k]) ? one_set[2 * k + 1] : one_set[2 * k];
            zero_pair[k] = (zero_set[2 * k + 1] < zero_set[2 * k]) ? zero_set[2 * k + 1] : zero_set[2 * k];
        end
    end

    always_ff @(posedge clk) begin
        one_min <= (one_pair[1] < one_pair[0]) ? one_pair[1] : one_pair[0];
        zero_min <= (zero_pair[1] < zero_pair[0]) ? zero_pair[1] : zero_pair[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            min_valid <= 1'b0;
        end else begin
            min_valid <= select_valid;
        end
    end

    // Scale and saturate the metric difference
    assign difference = 22'(one_min) - 22'(zero_min);
    assign scaled = 17'(difference >>> 5);
    assign value = (scaled > 17'sd127) ? 8'sd127 : (scaled < -17'sd128) ? -8'sd128 : 8'(scaled);

    // Pack four values a word, the first in the top byte
    always_ff @(posedge clk) begin
        if (min_valid) begin
            packed_values <= {packed_values[15:0], value};
        end
    end

    always_ff @(posedge clk) begin
        if (min_valid && count == 2'd3) begin
            out_data <= {packed_values, value};
            out_address <= {slot, words};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            words <= 7'd0;
            out_write <= 1'b0;
        end else begin
            out_write <= min_valid && count == 2'd3;
            if (clear) begin
                count <= 2'd0;
                words <= 7'd0;
            end else if (min_valid) begin
                count <= count + 2'd1;
                if (count == 2'd3) begin
                    words <= words + 7'd1;
                end
            end
        end
    end

endmodule
