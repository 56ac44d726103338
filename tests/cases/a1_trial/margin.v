// Respin A1 trial: lane 4 compare word less 0x1000, saturating at 0
module a1_margin (
    input  wire [15:0] word,
    output wire [15:0] reduced
);
    assign reduced = (word[15:12] == 4'd0) ? 16'd0 : {word[15:12] - 4'd1, word[11:0]};
endmodule
