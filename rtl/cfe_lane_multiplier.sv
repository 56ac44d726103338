// Lane multiplier

module cfe_lane_multiplier (
    input  logic signed [11:0] operand,
    input  logic signed [11:0] scale,
    output logic [23:0]        product
);

    logic [12:0] digits;
    logic [23:0] partial [6];
    logic [12:0] magnitude;
    logic [12:0] row;
    logic        negative [6];
    logic        top_single;
    logic [5:0]  any_below;
    logic [4:0]  borrow;
    logic [47:0] level_1a;
    logic [47:0] level_1b;
    logic [47:0] level_2;
    logic [47:0] level_3;

    function automatic logic [47:0] add_three(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
        logic [23:0] total;
        logic [23:0] carry;
        total = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        add_three = {carry[22:0], 1'b0, total};
    endfunction

    assign digits = {scale, 1'b0};

    // Find which low operand bits have a one below them, for the top row's negation
    assign any_below[0] = 1'b0;
    assign borrow[0] = 1'b0;
    assign top_single = digits[10] ^ digits[11];

    for (genvar k = 1; k < 6; k++) begin : g_below
        assign any_below[k] = any_below[k - 1] | operand[k - 1];
    end

    for (genvar k = 1; k < 5; k++) begin : g_borrow
        assign borrow[k] = top_single ? any_below[k] : any_below[k - 1];
    end

    // Recode the scale in radix-4 Booth digits, six partial products of the operand.
    // A negative digit inverts its row, and its plus one goes into the next row's free low bit.
    // Each row carries its inverted sign bit in place of a sign extension, and the constant
    // that makes up the difference (0xAAB000) is spread over free bits of the rows.
    // The top row has no next row, so its low five bits are negated in place (a bit flips
    // where a one lies below it) and the carry out of them goes into bit 15 of row 0.
    // This keeps every column at six bits or fewer, for three carry-save levels.
    always_comb begin
        for (int j = 0; j < 6; j++) begin
            case (digits[2 * j +: 3])
                3'b001, 3'b010, 3'b101, 3'b110: magnitude = 13'(operand);
                3'b011, 3'b100: magnitude = {operand, 1'b0};
                default: magnitude = 13'd0;
            endcase
            negative[j] = digits[2 * j + 2] & ~(digits[2 * j +: 3] == 3'b111);
            row = magnitude ^ {13{negative[j]}};
            if (j == 5) begin
                row[4:0] = magnitude[4:0] ^ ({5{negative[j]}} & borrow);
            end
            if (j == 0) begin
                partial[j] = 24'({~row[12], row[12], row[12], row[11:0]});
            end else begin
                partial[j] = 24'({1'b1, ~row[12], row[11:0]}) << (2 * j);
                partial[j][2 * j - 2] = negative[j - 1];
            end
        end
        partial[0][15] = negative[5] & ~(top_single ? any_below[5] : any_below[4]);
    end

    // Reduce the six rows to two, then resolve them modulo 2^24
    assign level_1a = add_three(partial[0], partial[1], partial[2]);
    assign level_1b = add_three(partial[3], partial[4], partial[5]);
    assign level_2 = add_three(level_1a[23:0], level_1a[47:24], level_1b[23:0]);
    assign level_3 = add_three(level_2[23:0], level_2[47:24], level_1b[47:24]);

    cfe_lane_adder #(
        .WIDTH (24)
    ) u_adder (
        .a        (level_3[23:0]),
        .b        (level_3[47:24]),
        .carry_in (1'b0),
        .sum      (product)
    );

endmodule
