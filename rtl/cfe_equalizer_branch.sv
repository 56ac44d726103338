// Branch-metric lane

module cfe_equalizer_branch #(
    parameter bit LATE_CLIP = 1'b0
) (
    input  logic               clk,
    input  logic signed [18:0] base_i,
    input  logic signed [18:0] base_q,
    input  logic signed [16:0] term_i,
    input  logic signed [16:0] term_q,
    input  logic               negate_i,
    input  logic               negate_q,
    input  logic               bypass,
    input  logic signed [13:0] bypass_i,
    input  logic signed [13:0] bypass_q,
    input  logic               clear,
    output logic [19:0]        metric
);

    logic [20:0]        total_i;
    logic [20:0]        total_q;
    logic signed [19:0] error_i;
    logic signed [19:0] error_q;
    logic signed [13:0] source_i;
    logic signed [13:0] source_q;
    localparam int HELD = LATE_CLIP ? 14 : 10;

    logic [HELD-1:0]    held_i;
    logic [HELD-1:0]    held_q;
    logic [9:0]         folded_i;
    logic [9:0]         folded_q;
    logic [8:0]         magnitude_i;
    logic [8:0]         magnitude_q;
    logic [19:0]        rows [20];
    logic [19:0]        square_sum;

    // Clip to 10 bits and fold: {sign, low nine bits inverted if negative}. A negative x then
    // squares as (~x + 1)^2, so no increment is needed ahead of the squares.
    function automatic logic [9:0] fold(input logic [13:0] shifted);
        logic over;
        over = (shifted[13:9] != {5{shifted[13]}});
        fold = {shifted[13], (shifted[8:0] ^ {9{shifted[13]}}) | {9{over}}};
    endfunction

    // Add the rotated term, which comes inverted where it is negated, and the negation's carry
    assign total_i = {20'(base_i), 1'b1} + {20'(term_i), negate_i};
    assign total_q = {20'(base_q), 1'b1} + {20'(term_q), negate_q};
    assign error_i = total_i[20:1];
    assign error_q = total_q[20:1];
    assign source_i = bypass ? bypass_i : 14'(error_i >>> 6);
    assign source_q = bypass ? bypass_q : 14'(error_q >>> 6);

    // The lane fed by the cancellation unit clips after its register, to shorten that path
    if (LATE_CLIP) begin : g_late
        always_ff @(posedge clk) begin
            held_i <= source_i;
            held_q <= source_q;
        end

        assign folded_i = fold(held_i);
        assign folded_q = fold(held_q);
    end else begin : g_early
        always_ff @(posedge clk) begin
            held_i <= fold(source_i);
            held_q <= fold(source_q);
        end

        assign folded_i = held_i;
        assign folded_q = held_q;
    end

    // Square both magnitudes in one partial-product sum, with 2m + 1 added for a negative value
    assign magnitude_i = folded_i[8:0];
    assign magnitude_q = folded_q[8:0];

    for (genvar i = 0; i < 9; i++) begin : g_row
        assign rows[i] = magnitude_i[i] ? (20'({8'(magnitude_i >> (i + 1)), 2'b01}) << (2 * i)) : 20'd0;
        assign rows[9 + i] = magnitude_q[i] ? (20'({8'(magnitude_q >> (i + 1)), 2'b01}) << (2 * i)) : 20'd0;
    end

    assign rows[18] = folded_i[9] ? 20'({magnitude_i, 1'b1}) : 20'd0;
    assign rows[19] = folded_q[9] ? 20'({magnitude_q, 1'b1}) : 20'd0;

    assign square_sum = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] + rows[8]
                      + rows[9] + rows[10] + rows[11] + rows[12] + rows[13] + rows[14] + rows[15] + rows[16] + rows[17]
                      + rows[18] + rows[19];

    always_ff @(posedge clk) begin
        metric <= clear ? 20'd0 : square_sum;
    end

endmodule
