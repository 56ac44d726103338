// Scan flops with a clock-to-Q delay

// Each model wraps the kit's cell and delays its outputs by 100 ps. The kit's
// models switch Q in the same time step as CLK, so a flop that sits behind a
// deeper zero-delay clock branch would sample its neighbour's new value.

`timescale 1ns/10ps

module scan_shift_sdfrbpq_1 (
    output Q,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

    wire q_cell;

    sg13g2_sdfrbpq_1 u_cell (
        .Q       (q_cell),
        .CLK     (CLK),
        .D       (D),
        .RESET_B (RESET_B),
        .SCD     (SCD),
        .SCE     (SCE)
    );

    assign #0.1 Q = q_cell;

endmodule

module scan_shift_sdfrbpq_2 (
    output Q,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

    wire q_cell;

    sg13g2_sdfrbpq_2 u_cell (
        .Q       (q_cell),
        .CLK     (CLK),
        .D       (D),
        .RESET_B (RESET_B),
        .SCD     (SCD),
        .SCE     (SCE)
    );

    assign #0.1 Q = q_cell;

endmodule

module scan_shift_sdfrbp_1 (
    output Q,
    output Q_N,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

    wire q_cell;
    wire q_n_cell;

    sg13g2_sdfrbp_1 u_cell (
        .Q       (q_cell),
        .Q_N     (q_n_cell),
        .CLK     (CLK),
        .D       (D),
        .RESET_B (RESET_B),
        .SCD     (SCD),
        .SCE     (SCE)
    );

    assign #0.1 Q = q_cell;
    assign #0.1 Q_N = q_n_cell;

endmodule

module scan_shift_sdfrbp_2 (
    output Q,
    output Q_N,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

    wire q_cell;
    wire q_n_cell;

    sg13g2_sdfrbp_2 u_cell (
        .Q       (q_cell),
        .Q_N     (q_n_cell),
        .CLK     (CLK),
        .D       (D),
        .RESET_B (RESET_B),
        .SCD     (SCD),
        .SCE     (SCE)
    );

    assign #0.1 Q = q_cell;
    assign #0.1 Q_N = q_n_cell;

endmodule

module scan_shift_sdfbbp_1 (
    output Q,
    output Q_N,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE,
    input  SET_B
);

    wire q_cell;
    wire q_n_cell;

    sg13g2_sdfbbp_1 u_cell (
        .Q       (q_cell),
        .Q_N     (q_n_cell),
        .CLK     (CLK),
        .D       (D),
        .RESET_B (RESET_B),
        .SCD     (SCD),
        .SCE     (SCE),
        .SET_B   (SET_B)
    );

    assign #0.1 Q = q_cell;
    assign #0.1 Q_N = q_n_cell;

endmodule
