// Spare cell kinds of the A1 trial mapping, by function
module spare_mux2 (input wire a0, input wire a1, input wire s, output wire x);
    assign x = s ? a1 : a0;
endmodule

module spare_xor2 (input wire a, input wire b, output wire x);
    assign x = a ^ b;
endmodule

module spare_nor2 (input wire a, input wire b, output wire y);
    assign y = ~(a | b);
endmodule

module spare_nand2 (input wire a, input wire b, output wire y);
    assign y = ~(a & b);
endmodule

module spare_inv (input wire a, output wire y);
    assign y = ~a;
endmodule

module spare_a21oi (input wire a1, input wire a2, input wire b1, output wire y);
    assign y = ~((a1 & a2) | b1);
endmodule

module spare_flop (input wire clk, input wire d, output reg q);
    always @(posedge clk) q <= d;
endmodule
