// Respin A1 trial: sticky flag in STATUS bit 15, set by a snapshot of three rounds above the threshold, cleared by writing 1
module a1_sticky (
    input  wire       clk,
    input  wire       snapshot_load,
    input  wire [1:0] snapshot_rounds,
    input  wire       snapshot_above,
    input  wire       status_write,
    input  wire       write_bit,
    input  wire       read_status,
    input  wire       read_bit_in,
    output wire       read_bit_out
);
    reg flag;

    always @(posedge clk) begin
        flag <= (flag & ~(status_write & write_bit)) | (snapshot_load & (snapshot_rounds == 2'd3) & snapshot_above);
    end

    assign read_bit_out = read_bit_in | (read_status & flag);
endmodule
