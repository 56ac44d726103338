// Decision-feedback cancellation

module cfe_equalizer_cancel (
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic [79:0]        tap_i,
    input  logic [79:0]        tap_q,
    input  logic [84:0]        turned_i,
    input  logic [84:0]        turned_q,
    input  logic signed [15:0] first_tap_i,
    input  logic signed [15:0] first_tap_q,
    input  logic signed [16:0] first_turned_i,
    input  logic signed [16:0] first_turned_q,
    input  logic [2:0]         symbol_0,
    input  logic [2:0]         symbol_1,
    input  logic [2:0]         symbol_2,
    input  logic [2:0]         symbol_3,
    input  logic [2:0]         symbol_4,
    output logic signed [18:0] residual_i,
    output logic signed [18:0] residual_q,
    output logic signed [19:0] error_i,
    output logic signed [19:0] error_q,
    output logic signed [13:0] next_i,
    output logic signed [13:0] next_q
);

    logic [2:0]         symbols [4];
    logic signed [15:0] plain_tap_i [4];
    logic signed [15:0] plain_tap_q [4];
    logic signed [16:0] turned_tap_i [4];
    logic signed [16:0] turned_tap_q [4];
    logic signed [16:0] base_i [4];
    logic signed [16:0] base_q [4];
    logic signed [16:0] chosen_i [4];
    logic signed [16:0] chosen_q [4];
    logic signed [16:0] part_i [4];
    logic signed [16:0] part_q [4];
    logic [3:0]         negate_i;
    logic [3:0]         negate_q;
    logic signed [16:0] head_base_i;
    logic signed [16:0] head_base_q;
    logic signed [16:0] head_chosen_i;
    logic signed [16:0] head_chosen_q;
    logic               head_negate_i;
    logic               head_negate_q;
    logic signed [16:0] head_i;
    logic signed [16:0] head_q;

    // Full adders across a word: sum and carry, the carry already shifted up
    function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
        logic [18:0] carry;
        carry = (a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]);
        compress = {a ^ b ^ c, carry, 1'b0};
    endfunction

    assign symbols[0] = symbol_1;
    assign symbols[1] = symbol_2;
    assign symbols[2] = symbol_3;
    assign symbols[3] = symbol_4;

    // Take the registered tap for term 1, taps 2 to 4 for the others
    always_comb begin
        plain_tap_i[0] = first_tap_i;
        plain_tap_q[0] = first_tap_q;
        turned_tap_i[0] = first_turned_i;
        turned_tap_q[0] = first_turned_q;
        for (int j = 1; j < 4; j++) begin
            plain_tap_i[j] = tap_i[16 * (j + 1) +: 16];
            plain_tap_q[j] = tap_q[16 * (j + 1) +: 16];
            turned_tap_i[j] = turned_i[17 * (j + 1) +: 17];
            turned_tap_q[j] = turned_q[17 * (j + 1) +: 17];
        end
    end

    // Pick each term's component and sign from its symbol
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            if (symbols[j][0]) begin
                base_i[j] = turned_tap_i[j];
                base_q[j] = turned_tap_q[j];
            end else begin
                base_i[j] = 17'(plain_tap_i[j]);
                base_q[j] = 17'(plain_tap_q[j]);
            end
            chosen_i[j] = symbols[j][1] ? base_q[j] : base_i[j];
            chosen_q[j] = symbols[j][1] ? base_i[j] : base_q[j];
            negate_i[j] = ~(symbols[j][2] ^ symbols[j][1]);
            negate_q[j] = ~symbols[j][2];
            part_i[j] = chosen_i[j] ^ {17{negate_i[j]}};
            part_q[j] = chosen_q[j] ^ {17{negate_q[j]}};
        end
    end

    // Full error with tap 0 times x(symbol 0); symbol 0 is the tail for the next symbol's state 0
    assign head_base_i = symbol_0[0] ? turned_i[16:0] : 17'(signed'(tap_i[15:0]));
    assign head_base_q = symbol_0[0] ? turned_q[16:0] : 17'(signed'(tap_q[15:0]));
    assign head_chosen_i = symbol_0[1] ? head_base_q : head_base_i;
    assign head_chosen_q = symbol_0[1] ? head_base_i : head_base_q;
    assign head_negate_i = ~(symbol_0[2] ^ symbol_0[1]);
    assign head_negate_q = ~symbol_0[2];
    assign head_i = head_chosen_i ^ {17{head_negate_i}};
    assign head_q = head_chosen_q ^ {17{head_negate_q}};
    // Sum the terms in carry-save form once; the residual and the full error share it, and the
    // negation carries ride in the free low bit of each carry word
    always_comb begin
        logic [19:0] sum_i [6];
        logic [19:0] sum_q [6];
        logic [19:0] carry_i [6];
        logic [19:0] carry_q [6];

        {sum_i[0], carry_i[0]} = compress(20'(sample_i), 20'(part_i[0]), 20'(part_i[1]));
        {sum_q[0], carry_q[0]} = compress(20'(sample_q), 20'(part_q[0]), 20'(part_q[1]));
        {sum_i[1], carry_i[1]} = compress(sum_i[0], carry_i[0] | 20'(negate_i[0]), 20'(part_i[2]));
        {sum_q[1], carry_q[1]} = compress(sum_q[0], carry_q[0] | 20'(negate_q[0]), 20'(part_q[2]));
        {sum_i[2], carry_i[2]} = compress(sum_i[1], carry_i[1] | 20'(negate_i[1]), 20'(part_i[3]));
        {sum_q[2], carry_q[2]} = compress(sum_q[1], carry_q[1] | 20'(negate_q[1]), 20'(part_q[3]));
        {sum_i[3], carry_i[3]} = compress(sum_i[2], carry_i[2] | 20'(negate_i[2]), 20'(head_i));
        {sum_q[3], carry_q[3]} = compress(sum_q[2], carry_q[2] | 20'(negate_q[2]), 20'(head_q));
        // Fold the last negation carries in as well, so that each result is a two-input add
        {sum_i[4], carry_i[4]} = compress(sum_i[2], carry_i[2] | 20'(negate_i[2]), 20'(negate_i[3]));
        {sum_q[4], carry_q[4]} = compress(sum_q[2], carry_q[2] | 20'(negate_q[2]), 20'(negate_q[3]));
        {sum_i[5], carry_i[5]} = compress(sum_i[3], carry_i[3] | 20'(negate_i[3]), 20'(head_negate_i));
        {sum_q[5], carry_q[5]} = compress(sum_q[3], carry_q[3] | 20'(negate_q[3]), 20'(head_negate_q));
        residual_i = 19'(sum_i[4] + carry_i[4]);
        residual_q = 19'(sum_q[4] + carry_q[4]);
        error_i = sum_i[5] + carry_i[5];
        error_q = sum_q[5] + carry_q[5];
    end

    assign next_i = 14'(error_i >>> 6);
    assign next_q = 14'(error_q >>> 6);

endmodule
