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

    logic signed [16:0] flipped_i;
    logic signed [16:0] flipped_q;
    logic signed [19:0] error_i;
    logic signed [19:0] error_q;
    localparam int HELD = LATE_CLIP ? 14 : 10;

    logic signed [HELD-1:0] clipped_i;
    logic signed [HELD-1:0] clipped_q;
    logic signed [HELD-1:0] held_i;
    logic signed [HELD-1:0] held_q;
    logic signed [9:0]  square_i;
    logic signed [9:0]  square_q;
    logic [9:0]         magnitude_i;
    logic [9:0]         magnitude_q;
    logic [19:0]        rows [18];
    logic [19:0]        square_sum;

    function automatic logic signed [9:0] clip10(input logic signed [13:0] shifted);
        if (shifted > 14'sd511) begin
            clip10 = 10'sd511;
        end else if (shifted < -14'sd512) begin
            clip10 = -10'sd512;
        end else begin
            clip10 = 10'(shifted);
        end
    endfunction

    // Add the rotated term, negated by an inverted operand and a carry
    assign flipped_i = term_i ^ {17{negate_i}};
    assign flipped_q = term_q ^ {17{negate_q}};
    assign error_i = 20'(base_i) + 20'(flipped_i) + 20'(negate_i);
    assign error_q = 20'(base_q) + 20'(flipped_q) + 20'(negate_q);
    // The lane fed by the cancellation unit clips after its register, to shorten that path
    if (LATE_CLIP) begin : g_late
        assign clipped_i = 14'(error_i >>> 6);
        assign clipped_q = 14'(error_q >>> 6);
        assign square_i = clip10(14'(held_i));
        assign square_q = clip10(14'(held_q));
    end else begin : g_early
        assign clipped_i = clip10(14'(error_i >>> 6));
        assign clipped_q = clip10(14'(error_q >>> 6));
        assign square_i = held_i;
        assign square_q = held_q;
    end

    always_ff @(posedge clk) begin
        held_i <= bypass ? HELD'(bypass_i) : clipped_i;
        held_q <= bypass ? HELD'(bypass_q) : clipped_q;
    end

    // Square both magnitudes in one partial-product sum; 512 only occurs alone
    assign magnitude_i = square_i[9] ? 10'(-square_i) : 10'(square_i);
    assign magnitude_q = square_q[9] ? 10'(-square_q) : 10'(square_q);

    for (genvar i = 0; i < 9; i++) begin : g_row
        assign rows[i] = magnitude_i[i] ? (20'({9'(magnitude_i[8:0] >> (i + 1)), 2'b01}) << (2 * i)) : 20'd0;
        assign rows[9 + i] = magnitude_q[i] ? (20'({9'(magnitude_q[8:0] >> (i + 1)), 2'b01}) << (2 * i)) : 20'd0;
    end

    assign square_sum = {1'b0, magnitude_i[9], 18'd0} + {1'b0, magnitude_q[9], 18'd0}
                      + rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] + rows[8]
                      + rows[9] + rows[10] + rows[11] + rows[12] + rows[13] + rows[14] + rows[15] + rows[16] + rows[17];

    always_ff @(posedge clk) begin
        metric <= clear ? 20'd0 : square_sum;
    end

endmodule
