// Parallel prefix adder

module cfe_lane_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] generate_bits [LEVELS + 1];
    logic [WIDTH-1:0] propagate_bits [LEVELS + 1];
    logic [WIDTH-1:0] carries;

    // Kogge-Stone carry tree, so that the carry depth grows with log2 of the width.
    // The synthesis flow keeps this structure, where a plain + maps to a ripple chain.
    always_comb begin
        generate_bits[0] = a & b;
        propagate_bits[0] = a ^ b;
        generate_bits[0][0] = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
        for (int level = 1; level <= LEVELS; level++) begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                if (bit_index >= (1 << (level - 1))) begin
                    generate_bits[level][bit_index] = generate_bits[level - 1][bit_index]
                        | (propagate_bits[level - 1][bit_index] & generate_bits[level - 1][bit_index - (1 << (level - 1))]);
                    propagate_bits[level][bit_index] = propagate_bits[level - 1][bit_index]
                        & propagate_bits[level - 1][bit_index - (1 << (level - 1))];
                end else begin
                    generate_bits[level][bit_index] = generate_bits[level - 1][bit_index];
                    propagate_bits[level][bit_index] = propagate_bits[level - 1][bit_index];
                end
            end
        end
        carries = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
        sum = propagate_bits[0] ^ carries;
    end

endmodule
