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
    logic               select_valid;
    logic               bit_2;
    logic               bit_1;
    logic               bit_0;
    logic               bit_none;
    logic [20:0]        one_set [4];
    logic [20:0]        zero_set [4];
    logic [3:0]         one_pick;
    logic [3:0]         zero_pick;
    logic [20:0]        one_min;
    logic [20:0]        zero_min;
    logic               min_valid;
    logic signed [21:0] difference;
    logic signed [16:0] scaled;
    logic signed [7:0]  value;
    logic [23:0]        packed_values;
    logic [1:0]         count;

    function automatic logic [20:0] pass(input logic enable, input logic [20:0] value);
        pass = {21{enable}} & value;
    endfunction

    function automatic logic [3:0] first_smallest(input logic [20:0] a, input logic [20:0] b,
                                                  input logic [20:0] c, input logic [20:0] d);
        logic b_a;
        logic c_a;
        logic d_a;
        logic c_b;
        logic d_b;
        logic d_c;
        b_a = b < a;
        c_a = c < a;
        d_a = d < a;
        c_b = c < b;
        d_b = d < b;
        d_c = d < c;
        first_smallest[0] = !b_a && !c_a && !d_a;
        first_smallest[1] = b_a && !c_b && !d_b;
        first_smallest[2] = c_a && c_b && !d_c;
        first_smallest[3] = d_a && d_b && d_c;
    endfunction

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

    // Decode the label bit into registered selects, since the modulation is constant over a round
    // and would otherwise head the compare path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_2 <= 1'b0;
            bit_1 <= 1'b0;
            bit_0 <= 1'b0;
            bit_none <= 1'b1;
        end else if (load) begin
            bit_2 <= mod;
            bit_1 <= 1'b0;
            bit_0 <= 1'b0;
            bit_none <= !mod;
        end else if (step != 2'd0) begin
            bit_2 <= 1'b0;
            bit_1 <= bit_2;
            bit_0 <= bit_1;
            bit_none <= !bit_2 && !bit_1;
        end
    end

    // Gather the symbols whose label bit is one, and those where it is zero, by GSM/EDGE's 8PSK symbol
    // mapping: the first bit is one for symbols 0, 5, 6 and 7, the second for 0, 1, 2 and 7, the third
    // for 0, 1, 4 and 5. GMSK compares symbol 4 with symbol 0. At most one of the bit flags is set,
    // so each set position is an AND-OR of its sources
    assign one_set[0] = pass(!bit_none, held[0]) | pass(bit_none, held[4]);
    assign one_set[1] = pass(bit_2, held[5]) | pass(bit_1 || bit_0, held[1]) | pass(bit_none, held[4]);
    assign one_set[2] = pass(bit_2, held[6]) | pass(bit_1, held[2]) | pass(bit_0 || bit_none, held[4]);
    assign one_set[3] = pass(bit_2 || bit_1, held[7]) | pass(bit_0, held[5]) | pass(bit_none, held[4]);
    assign zero_set[0] = pass(!bit_none, held[3]) | pass(bit_none, held[0]);
    assign zero_set[1] = pass(bit_2 || bit_1, held[4]) | pass(bit_0, held[2]) | pass(bit_none, held[0]);
    assign zero_set[2] = pass(bit_2, held[1]) | pass(bit_1, held[5]) | pass(bit_0, held[6]) | pass(bit_none, held[0]);
    assign zero_set[3] = pass(bit_2, held[2]) | pass(bit_1, held[6]) | pass(bit_0, held[7]) | pass(bit_none, held[0]);

    // Take the smallest metric of each set from all six compares at once
    // The first smallest candidate is picked, and any tie gives the same value.
    assign one_pick = first_smallest(one_set[0], one_set[1], one_set[2], one_set[3]);
    assign zero_pick = first_smallest(zero_set[0], zero_set[1], zero_set[2], zero_set[3]);

    always_ff @(posedge clk) begin
        one_min <= ({21{one_pick[0]}} & one_set[0]) | ({21{one_pick[1]}} & one_set[1])
                 | ({21{one_pick[2]}} & one_set[2]) | ({21{one_pick[3]}} & one_set[3]);
        zero_min <= ({21{zero_pick[0]}} & zero_set[0]) | ({21{zero_pick[1]}} & zero_set[1])
                  | ({21{zero_pick[2]}} & zero_set[2]) | ({21{zero_pick[3]}} & zero_set[3]);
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
