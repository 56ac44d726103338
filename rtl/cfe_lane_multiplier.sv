// Lane multiplier

module cfe_lane_multiplier (
    input  logic signed [11:0] operand,
    input  logic signed [11:0] scale,
    output logic [23:0]        product
);

    // Sign-extension constant: minus 2^(12 + 2j) for each of the six rows
    localparam logic [23:0] EXTENSION = 24'(-(24'h1000 + 24'h4000 + 24'h10000 + 24'h40000 + 24'h100000 + 24'h400000));

    logic [12:0] digits;
    logic [23:0] partial [6];
    logic [23:0] correction;
    logic [12:0] magnitude;
    logic [12:0] row;
    logic        negative;
    logic [47:0] level_1a;
    logic [47:0] level_1b;
    logic [47:0] level_2;
    logic [47:0] level_3;
    logic [47:0] level_4;

    function automatic logic [47:0] add_three(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
        logic [23:0] total;
        logic [23:0] carry;
        total = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        add_three = {carry[22:0], 1'b0, total};
    endfunction

    assign digits = {scale, 1'b0};

    // Recode the scale in radix-4 Booth digits, six partial products of the operand.
    // A negative digit inverts its partial product and adds one at its lowest bit.
    // Each 13-bit row carries its inverted sign bit in place of a sign extension,
    // and one constant row makes up the difference, so the rows stay 13 bits wide.
    always_comb begin
        correction = EXTENSION;
        for (int j = 0; j < 6; j++) begin
            case (digits[2 * j +: 3])
                3'b001, 3'b010, 3'b101, 3'b110: magnitude = 13'(operand);
                3'b011, 3'b100: magnitude = {operand, 1'b0};
                default: magnitude = 13'd0;
            endcase
            negative = digits[2 * j + 2] & ~(digits[2 * j +: 3] == 3'b111);
            row = magnitude ^ {13{negative}};
            partial[j] = 24'({~row[12], row[11:0]}) << (2 * j);
            correction[2 * j] = negative;
        end
    end

    // Reduce the seven rows to two, then resolve them modulo 2^24
    assign level_1a = add_three(partial[0], partial[1], partial[2]);
    assign level_1b = add_three(partial[3], partial[4], partial[5]);
    assign level_2 = add_three(level_1a[23:0], level_1a[47:24], level_1b[23:0]);
    assign level_3 = add_three(level_2[23:0], level_2[47:24], level_1b[47:24]);
    assign level_4 = add_three(level_3[23:0], level_3[47:24], correction);

    cfe_lane_adder #(
        .WIDTH (24)
    ) u_adder (
        .a        (level_4[23:0]),
        .b        (level_4[47:24]),
        .carry_in (1'b0),
        .sum      (product)
    );

endmodule
