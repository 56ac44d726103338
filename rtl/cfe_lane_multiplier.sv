// Lane multiplier in carry-save form

module cfe_lane_multiplier (
    input  logic signed [11:0] operand,
    input  logic signed [11:0] scale,
    input  logic [27:0]        save_in,
    input  logic [27:0]        carry_in,
    output logic [27:0]        save_out,
    output logic [27:0]        carry_out
);

    // Sign-extension constant: minus 2^(12 + 2j) for each of the six rows
    localparam logic [27:0] EXTENSION = 28'(-(28'h1000 + 28'h4000 + 28'h10000 + 28'h40000 + 28'h100000 + 28'h400000));

    logic [12:0] digits;
    logic [27:0] partial [6];
    logic [27:0] correction;
    logic [12:0] magnitude;
    logic [12:0] row;
    logic        negative;
    logic [55:0] level_1a;
    logic [55:0] level_1b;
    logic [55:0] level_1c;
    logic [55:0] level_2a;
    logic [55:0] level_2b;
    logic [55:0] level_3;
    logic [55:0] level_4;

    function automatic logic [55:0] add_three(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
        logic [27:0] total;
        logic [27:0] carry;
        total = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        add_three = {carry[26:0], 1'b0, total};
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
            partial[j] = 28'({~row[12], row[11:0]}) << (2 * j);
            correction[2 * j] = negative;
        end
    end

    // Reduce the nine rows to two with four levels of full adders, so that no carry
    // chain is on this path. The accumulated sum stays in carry-save form.
    assign level_1a = add_three(partial[0], partial[1], partial[2]);
    assign level_1b = add_three(partial[3], partial[4], partial[5]);
    assign level_1c = add_three(correction, save_in, carry_in);
    assign level_2a = add_three(level_1a[27:0], level_1a[55:28], level_1b[27:0]);
    assign level_2b = add_three(level_1b[55:28], level_1c[27:0], level_1c[55:28]);
    assign level_3 = add_three(level_2a[27:0], level_2a[55:28], level_2b[27:0]);
    assign level_4 = add_three(level_3[27:0], level_3[55:28], level_2b[55:28]);
    assign save_out = level_4[27:0];
    assign carry_out = level_4[55:28];

endmodule
