// Ring reset test

`timescale 1ps/1ps

module ring_reset_tb;

    localparam longint RING_PERIOD = 38460;
    localparam longint CORE_PERIOD = 7211;
    localparam longint CORE_HIGH   = 3605;
    localparam longint RESET_LOW   = 154000;
    localparam longint RESET_DELAY = 5000;
    localparam longint SAMPLE_LAG  = 1000;
    localparam int     CYCLES      = 24;
    localparam int     CASES       = 7;
    localparam int     NONE        = -1;

    // Clocks and resets
    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        forever begin
            #(CORE_HIGH);
            core_clk = 1'b1;
            #(CORE_PERIOD - CORE_HIGH);
            core_clk = 1'b0;
        end
    end

    initial begin
        forever begin
            #(RING_PERIOD / 2);
            ring_clk = ~ring_clk;
        end
    end

    // Block under test
    logic        smp_valid     = 1'b0;
    logic        smp_ready;
    logic [11:0] smp_i         = 12'd0;
    logic [11:0] smp_q         = 12'd0;
    logic        smp_first     = 1'b0;
    logic        smp_mod       = 1'b0;
    logic [2:0]  smp_tsc       = 3'd0;
    logic [5:0]  smp_id        = 6'd0;
    logic        sb_valid;
    logic        sb_ready      = 1'b1;
    logic [31:0] sb_data;
    logic        sb_first;
    logic        sb_last;
    logic        rpt_valid;
    logic [31:0] rpt_data;
    logic [7:0]  ring_in_data  = 8'h5A;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        scan_en       = 1'b0;
    logic        test_mode     = 1'b0;
    logic [8:0]  scan_in       = 9'd0;
    logic [8:0]  scan_out;

    cfe dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_first      (smp_first),
        .smp_mod        (smp_mod),
        .smp_tsc        (smp_tsc),
        .smp_id         (smp_id),
        .sb_valid       (sb_valid),
        .sb_ready       (sb_ready),
        .sb_data        (sb_data),
        .sb_first       (sb_first),
        .sb_last        (sb_last),
        .rpt_valid      (rpt_valid),
        .rpt_data       (rpt_data),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Resets
    // Start each change a few ns after a falling edge, so that neither edge of ring_rst_n meets a ring_clk edge
    event pulse_start;
    event release_start;

    always @(pulse_start) begin
        #(RESET_DELAY);
        ring_rst_n = 1'b0;
        #(RESET_LOW);
        ring_rst_n = 1'b1;
    end

    always @(release_start) begin
        #(RESET_DELAY);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // Samples of one case, one a ring_clk edge
    // The node counts as in reset from the first edge with ring_rst_n low to the second edge after its rise
    int         edges         = 0;
    int         first_edge    = 1 << 30;
    int         since_release = 0;
    int         recorded      = 0;
    int         index;
    logic       seen_in_frame  [0:CYCLES-1];
    logic [7:0] seen_in_data   [0:CYCLES-1];
    logic       seen_out_frame [0:CYCLES-1];
    logic [7:0] seen_out_data  [0:CYCLES-1];
    bit         seen_reset     [0:CYCLES-1];

    always @(posedge ring_clk) begin
        edges++;
        if (!ring_rst_n) begin
            since_release = 0;
        end else if (since_release < 3) begin
            since_release++;
        end
        index = edges - first_edge;
        if (index >= 0 && index < CYCLES) begin
            seen_in_frame[index] = ring_in_frame;
            seen_in_data[index]  = ring_in_data;
            seen_reset[index]    = since_release < 3;
            #(SAMPLE_LAG);
            seen_out_frame[index] = ring_out_frame;
            seen_out_data[index]  = ring_out_data;
            recorded++;
        end
    end

    // Stimulus bytes
    logic [7:0] packet [0:5] = '{8'h02, 8'h01, 8'hDE, 8'hAD, 8'hBE, 8'hEF};

    function automatic logic [7:0] idle_byte(input int cycle);
        return 8'(8'h11 * (cycle % 15 + 1));
    endfunction

    function automatic string show(input logic frame, input logic [7:0] data);
        return $sformatf("%b/%02h", frame, data);
    endfunction

    // Run one case
    int passed = 0;
    int failed = 0;

    task automatic run_case(input string name, input string title, input int frame_cycle,
                            input int fall_cycle, input int release_cycle, input logic [7:0] header);
        logic [7:0] expect_byte [0:5];
        bit         expect_reset;
        bit         want_frame;
        string      observed;
        string      expected;
        string      frame_trace;
        string      reset_trace;
        int         byte_errors;
        int         shape_errors;
        int         pass_errors;
        int         reset_errors;
        int         reset_cycles;
        int         idle_cycles;
        int         high_cycles;
        int         runs;

        $display("== case %s: %s", name, title);

        // Drive one byte a cycle at the falling edge
        recorded = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge ring_clk);
            if (cycle == 0) begin
                first_edge = edges + 1;
            end
            if (frame_cycle != NONE && cycle >= frame_cycle && cycle < frame_cycle + 6) begin
                ring_in_frame = 1'b1;
                ring_in_data  = packet[cycle - frame_cycle];
            end else begin
                ring_in_frame = 1'b0;
                ring_in_data  = idle_byte(cycle);
            end
            if (cycle == fall_cycle) begin
                -> pulse_start;
            end
            if (cycle == release_cycle) begin
                -> release_start;
            end
        end

        // Wait for the last sample
        @(posedge ring_clk);
        #(2 * SAMPLE_LAG);
        first_edge = 1 << 30;

        // Check that the reset fell and ended on the planned edges
        reset_errors = recorded == CYCLES ? 0 : 1;
        reset_cycles = 0;
        reset_trace  = "";
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            expect_reset = (fall_cycle != NONE && cycle >= fall_cycle && cycle < fall_cycle + 6) ||
                           (release_cycle != NONE && cycle < release_cycle + 2);
            reset_trace = {reset_trace, seen_reset[cycle] ? "R" : "."};
            if (seen_reset[cycle]) begin
                reset_cycles++;
            end
            if (seen_reset[cycle] != expect_reset) begin
                reset_errors++;
            end
        end
        $display("  reset         %s", reset_trace);
        if (reset_errors != 0) begin
            $display("  reset not on the planned edges, or %0d of %0d cycles sampled", recorded, CYCLES);
        end

        // Compare every byte in reset or with the frame low with the input of its edge
        pass_errors = 0;
        idle_cycles = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            if (seen_reset[cycle] || !seen_in_frame[cycle]) begin
                if (!seen_in_frame[cycle]) begin
                    idle_cycles++;
                end
                if (seen_out_frame[cycle] !== seen_in_frame[cycle] || seen_out_data[cycle] !== seen_in_data[cycle]) begin
                    pass_errors++;
                    if (pass_errors <= 8) begin
                        $display("  cycle %2d%s: in %s, out %s", cycle, seen_reset[cycle] ? " in reset" : "",
                                 show(seen_in_frame[cycle], seen_in_data[cycle]),
                                 show(seen_out_frame[cycle], seen_out_data[cycle]));
                    end
                end
            end
        end
        $display("  pass-through  %0d cycles in reset, %0d with the frame low, %0d differ",
                 reset_cycles, idle_cycles, pass_errors);
        if (reset_cycles == 0 || idle_cycles == 0) begin
            $display("  pass-through  nothing to compare");
            pass_errors++;
        end

        // Compare the frame's bytes
        byte_errors  = 0;
        shape_errors = 0;
        if (frame_cycle != NONE) begin
            for (int i = 0; i < 6; i++) begin
                expect_byte[i] = i == 0 ? header : packet[i];
            end
            observed = "";
            expected = "";
            for (int i = 0; i < 6; i++) begin
                observed = {observed, " ", show(seen_out_frame[frame_cycle + i], seen_out_data[frame_cycle + i])};
                expected = {expected, " ", show(1'b1, expect_byte[i])};
                if (seen_out_frame[frame_cycle + i] !== 1'b1 || seen_out_data[frame_cycle + i] !== expect_byte[i]) begin
                    byte_errors++;
                end
            end
            $display("  observed     %s", observed);
            $display("  expected     %s", expected);
        end

        // Require one run of six output frame cycles, on the frame's cycles, and none without a frame
        frame_trace = "";
        high_cycles = 0;
        runs        = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            want_frame  = frame_cycle != NONE && cycle >= frame_cycle && cycle < frame_cycle + 6;
            frame_trace = {frame_trace, seen_out_frame[cycle] === 1'b1 ? "1" : seen_out_frame[cycle] === 1'b0 ? "0" : "x"};
            if (seen_out_frame[cycle] === 1'b1) begin
                high_cycles++;
                if (cycle == 0 || seen_out_frame[cycle - 1] !== 1'b1) begin
                    runs++;
                end
            end
            if (seen_out_frame[cycle] !== want_frame) begin
                shape_errors++;
            end
        end
        $display("  frame out     %s  (%0d cycles high in %0d runs)", frame_trace, high_cycles, runs);

        if (byte_errors + shape_errors + pass_errors + reset_errors == 0) begin
            passed++;
            $display("PASS case %s", name);
        end else begin
            failed++;
            $display("FAIL case %s: %0d bytes, %0d frame cycles, %0d pass-through cycles, %0d reset cycles differ",
                     name, byte_errors, shape_errors, pass_errors, reset_errors);
        end
    endtask

    // Give up on a hung run
    initial begin
        #(CASES * (CYCLES + 4) * RING_PERIOD + 100 * RING_PERIOD);
        $display("FAIL ring_reset: time-out at %0t ps", $time);
        $display("BENCH FAIL: watchdog");
        $fatal(1);
    end

    initial begin
        $display("ring reset test: ring_clk %0d ps, reset pulse %0d ps, %0d cycles a case", RING_PERIOD, RESET_LOW, CYCLES);

        // Release both resets, then let the node run
        run_case("start", "both resets low, released at cycle 5", NONE, NONE, 5, 8'h00);

        // Frame across the reset's fall
        run_case("a", "byte 0 three cycles before the reset falls", 4, 7, NONE, 8'h01);

        // Frame starting at the nth edge after the reset's rise
        run_case("b1", "byte 0 at the first edge after the rise", 8, 4, NONE, 8'h02);
        run_case("b2", "byte 0 at the second edge after the rise", 9, 4, NONE, 8'h02);
        run_case("b3", "byte 0 at the third edge after the rise", 10, 4, NONE, 8'h01);
        run_case("b4", "byte 0 at the fourth edge after the rise", 11, 4, NONE, 8'h01);

        // Frame rising during the reset and ending after it
        run_case("c", "byte 0 at the second edge with ring_rst_n low", 5, 4, NONE, 8'h02);

        $display("ring reset test: %0d passed, %0d failed of %0d cases", passed, failed, CASES);
        if (passed == CASES && failed == 0) begin
            $display("PASS ring_reset");
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("FAIL ring_reset");
            $display("BENCH FAIL: %0d of %0d cases failed", failed, CASES);
            $fatal(1);
        end
    end

endmodule
