// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int  MAX_CYCLES = 65536;
    localparam real CORE_HIGH  = 3.6;
    localparam real CORE_LOW   = 3.611;
    localparam real RING_HALF  = 19.23;
    localparam int  PROGRESS   = 500;

    logic       core_clk     = 1'b0;
    logic       ring_clk     = 1'b0;
    logic [7:0] core_scan_in = '0;
    logic       ring_scan_in = 1'b0;
    wire  [8:0] scan_out;

    logic [7:0] core_pattern [0:MAX_CYCLES-1];
    logic       ring_pattern [0:MAX_CYCLES-1];
    int         core_cycles;
    int         ring_cycles;
    string      core_stimulus;
    string      ring_stimulus;
    string      core_response;
    string      ring_response;
    int         core_file;
    int         ring_file;
    logic       core_done    = 1'b0;
    logic       ring_done    = 1'b0;

    // Shift mode with both resets released and the functional inputs quiet
    cfe dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .smp_valid      (1'b0),
        .smp_ready      (),
        .smp_i          (12'd0),
        .smp_q          (12'd0),
        .smp_first      (1'b0),
        .smp_mod        (1'b0),
        .smp_tsc        (3'd0),
        .smp_id         (6'd0),
        .sb_valid       (),
        .sb_ready       (1'b0),
        .sb_data        (),
        .sb_first       (),
        .sb_last        (),
        .rpt_valid      (),
        .rpt_data       (),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (),
        .ring_out_frame (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        ({ring_scan_in, core_scan_in}),
        .scan_out       (scan_out)
    );

    // Read the patterns and open the response files
    initial begin
        if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles) ||
            !$value$plusargs("core_stimulus=%s", core_stimulus) || !$value$plusargs("ring_stimulus=%s", ring_stimulus) ||
            !$value$plusargs("core_response=%s", core_response) || !$value$plusargs("ring_response=%s", ring_response)) begin
            $display("scan shift: missing plusargs");
            $fatal(1);
        end
        if (core_cycles > MAX_CYCLES || ring_cycles > MAX_CYCLES) begin
            $display("scan shift: more than %0d cycles requested", MAX_CYCLES);
            $fatal(1);
        end
        $readmemb(core_stimulus, core_pattern, 0, core_cycles - 1);
        $readmemb(ring_stimulus, ring_pattern, 0, ring_cycles - 1);
        core_file = $fopen(core_response, "w");
        ring_file = $fopen(ring_response, "w");
        if (core_file == 0 || ring_file == 0) begin
            $display("scan shift: cannot open the response files");
            $fatal(1);
        end
        $display("scan shift: %0d core_clk and %0d ring_clk cycles", core_cycles, ring_cycles);
    end

    // Record the core chains, then present the next bit, at every falling edge
    initial begin
        #1;
        for (int cycle = 0; cycle <= core_cycles; cycle++) begin
            $fdisplay(core_file, "%b", scan_out[7:0]);
            if (cycle == core_cycles) begin
                break;
            end
            core_scan_in = core_pattern[cycle];
            #(CORE_LOW);
            core_clk = 1'b1;
            #(CORE_HIGH);
            core_clk = 1'b0;
            if ((cycle + 1) % PROGRESS == 0) begin
                $display("scan shift: core_clk cycle %0d", cycle + 1);
            end
        end
        core_done = 1'b1;
    end

    // Same for the ring chain on its slower clock
    initial begin
        #2.7;
        for (int cycle = 0; cycle <= ring_cycles; cycle++) begin
            $fdisplay(ring_file, "%b", scan_out[8]);
            if (cycle == ring_cycles) begin
                break;
            end
            ring_scan_in = ring_pattern[cycle];
            #(RING_HALF);
            ring_clk = 1'b1;
            #(RING_HALF);
            ring_clk = 1'b0;
            if ((cycle + 1) % PROGRESS == 0) begin
                $display("scan shift: ring_clk cycle %0d", cycle + 1);
            end
        end
        ring_done = 1'b1;
    end

    initial begin
        wait (core_done && ring_done);
        $fclose(core_file);
        $fclose(ring_file);
        $display("scan shift: simulation done at %0d ns", $time);
        $finish;
    end

endmodule
