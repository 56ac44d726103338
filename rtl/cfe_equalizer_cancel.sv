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
    input  logic [39:0]        select_i,
    input  logic [39:0]        select_q,
    input  logic [4:0]         negate_i,
    input  logic [4:0]         negate_q,
    output logic signed [18:0] residual_i,
    output logic signed [18:0] residual_q,
    output logic signed [19:0] error_i,
    output logic signed [19:0] error_q,
    output logic signed [13:0] next_i,
    output logic signed [13:0] next_q
);

    logic signed [16:0] plain_tap_i [5];
    logic signed [16:0] plain_tap_q [5];
    logic signed [16:0] turned_tap_i [5];
    logic signed [16:0] turned_tap_q [5];
    logic signed [16:0] part_i [5];
    logic signed [16:0] part_q [5];

    // Full adders across a word: sum and carry, the carry already shifted up
    function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
        logic [18:0] carry;
        carry = (a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]);
        compress = {a ^ b ^ c, carry, 1'b0};
    endfunction

    // One-hot pick of a component, swapped or not, inverted or not
    function automatic logic signed [16:0] pick(input logic [7:0] select, input logic [16:0] plain_own,
                                                input logic [16:0] turned_own, input logic [16:0] plain_other,
                                                input logic [16:0] turned_other);
        pick = ({17{select[0]}} & plain_own) | ({17{select[1]}} & turned_own)
             | ({17{select[2]}} & plain_other) | ({17{select[3]}} & turned_other)
             | ({17{select[4]}} & ~plain_own) | ({17{select[5]}} & ~turned_own)
             | ({17{select[6]}} & ~plain_other) | ({17{select[7]}} & ~turned_other);
    endfunction

    // Take the registered tap for term 1, taps 2 to 4 for the others and tap 0 for the head
    assign plain_tap_i[0] = 17'(first_tap_i);
    assign plain_tap_q[0] = 17'(first_tap_q);
    assign turned_tap_i[0] = first_turned_i;
    assign turned_tap_q[0] = first_turned_q;
    assign plain_tap_i[4] = 17'(signed'(tap_i[15:0]));
    assign plain_tap_q[4] = 17'(signed'(tap_q[15:0]));
    assign turned_tap_i[4] = turned_i[16:0];
    assign turned_tap_q[4] = turned_q[16:0];

    for (genvar j = 1; j < 4; j++) begin : g_tap
        assign plain_tap_i[j] = 17'(signed'(tap_i[16 * (j + 1) +: 16]));
        assign plain_tap_q[j] = 17'(signed'(tap_q[16 * (j + 1) +: 16]));
        assign turned_tap_i[j] = turned_i[17 * (j + 1) +: 17];
        assign turned_tap_q[j] = turned_q[17 * (j + 1) +: 17];
    end

    for (genvar j = 0; j < 5; j++) begin : g_part
        assign part_i[j] = pick(select_i[8 * j +: 8], plain_tap_i[j], turned_tap_i[j], plain_tap_q[j], turned_tap_q[j]);
        assign part_q[j] = pick(select_q[8 * j +: 8], plain_tap_q[j], turned_tap_q[j], plain_tap_i[j], turned_tap_i[j]);
    end

    // Sum the terms in three-level carry-save trees, one for the residual and one with the head for
    // the full error, sharing their first group. The negation carries ride in the free low bit of
    // each carry word, and the last one in the error's final add as a carry-in.
    always_comb begin
        logic [19:0] sum_i [7];
        logic [19:0] sum_q [7];
        logic [19:0] carry_i [7];
        logic [19:0] carry_q [7];
        logic [20:0] total_i;
        logic [20:0] total_q;

        {sum_i[0], carry_i[0]} = compress(20'(part_i[0]), 20'(part_i[1]), 20'(part_i[2]));
        {sum_q[0], carry_q[0]} = compress(20'(part_q[0]), 20'(part_q[1]), 20'(part_q[2]));

        // Close the residual
        {sum_i[1], carry_i[1]} = compress(20'(part_i[3]), 20'(sample_i), 20'(negate_i[0]));
        {sum_q[1], carry_q[1]} = compress(20'(part_q[3]), 20'(sample_q), 20'(negate_q[0]));
        {sum_i[2], carry_i[2]} = compress(sum_i[0], carry_i[0] | 20'(negate_i[1]), sum_i[1]);
        {sum_q[2], carry_q[2]} = compress(sum_q[0], carry_q[0] | 20'(negate_q[1]), sum_q[1]);
        {sum_i[3], carry_i[3]} = compress(sum_i[2], carry_i[2] | 20'(negate_i[2]), carry_i[1]);
        {sum_q[3], carry_q[3]} = compress(sum_q[2], carry_q[2] | 20'(negate_q[2]), carry_q[1]);
        residual_i = 19'(sum_i[3] + (carry_i[3] | 20'(negate_i[3])));
        residual_q = 19'(sum_q[3] + (carry_q[3] | 20'(negate_q[3])));

        // Close the full error
        {sum_i[4], carry_i[4]} = compress(20'(part_i[3]), 20'(sample_i), 20'(part_i[4]));
        {sum_q[4], carry_q[4]} = compress(20'(part_q[3]), 20'(sample_q), 20'(part_q[4]));
        {sum_i[5], carry_i[5]} = compress(sum_i[0], carry_i[0] | 20'(negate_i[0]), sum_i[4]);
        {sum_q[5], carry_q[5]} = compress(sum_q[0], carry_q[0] | 20'(negate_q[0]), sum_q[4]);
        {sum_i[6], carry_i[6]} = compress(sum_i[5], carry_i[5] | 20'(negate_i[1]), carry_i[4] | 20'(negate_i[2]));
        {sum_q[6], carry_q[6]} = compress(sum_q[5], carry_q[5] | 20'(negate_q[1]), carry_q[4] | 20'(negate_q[2]));
        total_i = {sum_i[6], 1'b1} + {carry_i[6] | 20'(negate_i[3]), negate_i[4]};
        total_q = {sum_q[6], 1'b1} + {carry_q[6] | 20'(negate_q[3]), negate_q[4]};
        error_i = total_i[20:1];
        error_q = total_q[20:1];
    end

    assign next_i = 14'(error_i >>> 6);
    assign next_q = 14'(error_q >>> 6);

endmodule
