// Eighth-turn rotation by conj(x(1))

module cfe_equalizer_unturn #(
    parameter int WIDTH = 17
) (
    input  logic                    clk,
    input  logic                    forward,
    input  logic signed [WIDTH-1:0] in_i,
    input  logic signed [WIDTH-1:0] in_q,
    output logic signed [WIDTH-1:0] out_i,
    output logic signed [WIDTH-1:0] out_q
);

    logic signed [WIDTH:0]   sum;
    logic signed [WIDTH:0]   difference;
    logic signed [WIDTH+8:0] scaled_sum;
    logic signed [WIDTH+8:0] scaled_difference;

    // Form I + Q and Q - I, or I - Q and I + Q to turn forward by x(1)
    always_ff @(posedge clk) begin
        if (forward) begin
            sum        <= (WIDTH + 1)'(in_i) - (WIDTH + 1)'(in_q);
            difference <= (WIDTH + 1)'(in_i) + (WIDTH + 1)'(in_q);
        end else begin
            sum        <= (WIDTH + 1)'(in_i) + (WIDTH + 1)'(in_q);
            difference <= (WIDTH + 1)'(in_q) - (WIDTH + 1)'(in_i);
        end
    end

    // Scale by 181 = 128 + 32 + 16 + 4 + 1 and round
    assign scaled_sum = ((WIDTH + 9)'(sum) <<< 7) + ((WIDTH + 9)'(sum) <<< 5) + ((WIDTH + 9)'(sum) <<< 4)
                      + ((WIDTH + 9)'(sum) <<< 2) + (WIDTH + 9)'(sum) + (WIDTH + 9)'(128);
    assign scaled_difference = ((WIDTH + 9)'(difference) <<< 7) + ((WIDTH + 9)'(difference) <<< 5) + ((WIDTH + 9)'(difference) <<< 4)
                             + ((WIDTH + 9)'(difference) <<< 2) + (WIDTH + 9)'(difference) + (WIDTH + 9)'(128);

    // The rotation keeps the magnitude, so the result fits the input width
    always_ff @(posedge clk) begin
        out_i <= WIDTH'(scaled_sum >>> 8);
        out_q <= WIDTH'(scaled_difference >>> 8);
    end

endmodule
