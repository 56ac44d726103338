// Respin A1 trial: the sticky flag mapped onto the ring group's spare cells
module a1_sticky_mapped (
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
    wire rounds_n, load_above_n, set, clear_n, keep_n, next, flag, read_n;

    // Set on a snapshot of three rounds above the threshold
    spare_nand2 u_rounds (.a(snapshot_rounds[0]), .b(snapshot_rounds[1]), .y(rounds_n));
    spare_nand2 u_load   (.a(snapshot_load), .b(snapshot_above), .y(load_above_n));
    spare_nor2  u_set    (.a(rounds_n), .b(load_above_n), .y(set));

    // Clear on a write of 1, and hold otherwise
    spare_nand2 u_clear  (.a(status_write), .b(write_bit), .y(clear_n));
    spare_a21oi u_keep   (.a1(flag), .a2(clear_n), .b1(set), .y(keep_n));
    spare_inv   u_next   (.a(keep_n), .y(next));
    spare_flop  u_flag   (.clk(clk), .d(next), .q(flag));

    // Return the flag in the reserved bit
    spare_a21oi u_read   (.a1(read_status), .a2(flag), .b1(read_bit_in), .y(read_n));
    spare_inv   u_out    (.a(read_n), .y(read_bit_out));
endmodule
