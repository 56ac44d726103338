// Reset synchronizer

module cfe_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic [1:0] stage;

    // Assert at once and release after two edges
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Bypass in test mode so that scan controls every flop's reset
    assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
