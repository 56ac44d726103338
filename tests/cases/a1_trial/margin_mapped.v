// Respin A1 trial: the margin change mapped onto the compare group's spare cells
module a1_margin_mapped (
    input  wire [15:0] word,
    output wire [15:0] reduced
);
    wire low_zero, high_zero, nonzero, bit12_n, borrow2, borrow2_n, borrow3;
    wire [3:0] decrement;

    // Detect a zero top nibble
    spare_nor2  u_nor_low  (.a(word[12]), .b(word[13]), .y(low_zero));
    spare_nor2  u_nor_high (.a(word[14]), .b(word[15]), .y(high_zero));
    spare_nand2 u_nonzero  (.a(low_zero), .b(high_zero), .y(nonzero));

    // Subtract one from the top nibble
    spare_inv   u_bit12    (.a(word[12]), .y(bit12_n));
    spare_xor2  u_bit13    (.a(word[13]), .b(bit12_n), .x(decrement[1]));
    assign borrow2 = low_zero;
    spare_xor2  u_bit14    (.a(word[14]), .b(borrow2), .x(decrement[2]));
    spare_inv   u_borrow2  (.a(borrow2), .y(borrow2_n));
    spare_nor2  u_borrow3  (.a(borrow2_n), .b(word[14]), .y(borrow3));
    spare_xor2  u_bit15    (.a(word[15]), .b(borrow3), .x(decrement[3]));
    assign decrement[0] = bit12_n;

    // Saturate at zero
    genvar bit_index;
    for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : g_low
        spare_mux2 u_mux (.a0(1'b0), .a1(word[bit_index]), .s(nonzero), .x(reduced[bit_index]));
    end
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_high
        spare_mux2 u_mux (.a0(1'b0), .a1(decrement[bit_index]), .s(nonzero), .x(reduced[12 + bit_index]));
    end
endmodule
