// 8PSK soft-bit label bench

`timescale 1ns/1ps

module psk_labels_tb;

    localparam int BURST_SAMPLES = 156;
    localparam int WORDS_PER_BURST = 87;
    localparam int VALUES_PER_BURST = 348;
    localparam int HALF_DATA_SYMBOLS = 58;
    localparam int MAX_BURSTS = 16;
    localparam int MAX_SAMPLES = MAX_BURSTS * BURST_SAMPLES;
    localparam int MAX_BITS = MAX_BURSTS * VALUES_PER_BURST;
    localparam int MAX_WORDS = 2 * MAX_BURSTS * WORDS_PER_BURST;
    localparam int MAX_REPORTS = 2 * MAX_BURSTS;
    localparam int MAX_SHOWN = 4;
    localparam int NEAREST_LANE = 4;
    localparam int OFFSET_LIMIT = 62;
    localparam int READY_LIMIT_CYCLES = 20000;
    localparam int DRAIN_CYCLES = 3000;

    localparam real CORE_LOW_NS = 3.606;
    localparam real CORE_HIGH_NS = 3.605;
    localparam real RING_HALF_NS = 19.23;
    localparam real RESET_NS = 400.0;

    // Ports
    logic        core_clk;
    logic        ring_clk;
    logic        core_rst_n;
    logic        ring_rst_n;
    logic        smp_valid;
    logic        smp_ready;
    logic [11:0] smp_i;
    logic [11:0] smp_q;
    logic        smp_first;
    logic        smp_mod;
    logic [2:0]  smp_tsc;
    logic [5:0]  smp_id;
    logic        sb_valid;
    logic        sb_ready;
    logic [31:0] sb_data;
    logic        sb_first;
    logic        sb_last;
    logic        rpt_valid;
    logic [31:0] rpt_data;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        test_mode;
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
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    // Keep the state that the processes share public, because Verilator 5.046 otherwise folds a
    // value written before a loop with timing controls into the reads after it
    /*verilator public_on*/

    // Inputs and run settings
    string stimulus_path;
    string bits_path;
    string soft_path;
    real limit_us = 3000.0;
    logic [35:0] stimulus [MAX_SAMPLES];
    logic [3:0] sent_bits [MAX_BITS];
    int sample_count = 0;
    int bit_count = 0;
    int burst_count = 0;
    logic [5:0] burst_id [MAX_BURSTS];
    logic [2:0] burst_tsc [MAX_BURSTS];

    // Port state
    bit running = 0;
    int sample_index = 0;
    bit pending_sample = 0;
    bit pending_word = 0;
    bit pending_report = 0;
    logic [31:0] sampled_sb_data;
    logic sampled_sb_first;
    logic sampled_sb_last;
    logic [31:0] sampled_rpt_data;

    // Collected outputs
    logic [31:0] words [MAX_WORDS];
    bit word_first [MAX_WORDS];
    bit word_last [MAX_WORDS];
    int word_count = 0;
    int bursts_ended = 0;
    logic [31:0] reports [MAX_REPORTS];
    int report_count = 0;
    int problems = 0;

    /*verilator public_off*/

    function automatic void problem(input string message);
        problems++;
        $display("ERROR: %s", message);
    endfunction

    // Clocks
    initial begin
        core_clk = 1'b0;
        forever begin
            #(CORE_LOW_NS);
            core_clk = 1'b1;
            #(CORE_HIGH_NS);
            core_clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(5.0);
        forever begin
            #(RING_HALF_NS);
            ring_clk = ~ring_clk;
        end
    end

    // Input files

    task automatic load_stimulus(output bit ok);
        int descriptor;
        ok = 0;
        descriptor = $fopen(stimulus_path, "r");
        if (descriptor == 0) begin
            problem($sformatf("stimulus file %s is missing", stimulus_path));
            return;
        end
        $fclose(descriptor);
        for (int index = 0; index < MAX_SAMPLES; index++) begin
            stimulus[index] = 36'hF_FFFF_FFFF;
        end
        $readmemh(stimulus_path, stimulus);
        while (sample_count < MAX_SAMPLES && stimulus[sample_count] !== 36'hF_FFFF_FFFF) begin
            sample_count++;
        end

        // Require back-to-back 8PSK bursts of 156 samples
        for (int index = 0; index < sample_count; index++) begin
            if (stimulus[index][34] !== (index % BURST_SAMPLES == 0)) begin
                problem($sformatf("stimulus sample %0d: smp_first %b, expected one burst every %0d samples", index, stimulus[index][34], BURST_SAMPLES));
                return;
            end
            if (stimulus[index][34]) begin
                if (stimulus[index][33] !== 1'b1) begin
                    problem($sformatf("stimulus burst %0d is not 8PSK", burst_count));
                    return;
                end
                burst_id[burst_count] = stimulus[index][29:24];
                burst_tsc[burst_count] = stimulus[index][32:30];
                burst_count++;
            end
        end
        if (burst_count == 0 || sample_count != burst_count * BURST_SAMPLES) begin
            problem($sformatf("stimulus holds %0d samples, not a whole number of bursts", sample_count));
            return;
        end
        ok = 1;
    endtask

    task automatic load_bits(output bit ok);
        int descriptor;
        ok = 0;
        descriptor = $fopen(bits_path, "r");
        if (descriptor == 0) begin
            problem($sformatf("bit file %s is missing", bits_path));
            return;
        end
        $fclose(descriptor);
        for (int index = 0; index < MAX_BITS; index++) begin
            sent_bits[index] = 4'hF;
        end
        $readmemh(bits_path, sent_bits);
        while (bit_count < MAX_BITS && sent_bits[bit_count] !== 4'hF) begin
            if (sent_bits[bit_count] > 4'd1) begin
                problem($sformatf("bit %0d of %s is %0h", bit_count, bits_path, sent_bits[bit_count]));
                return;
            end
            bit_count++;
        end
        if (bit_count != burst_count * VALUES_PER_BURST) begin
            problem($sformatf("%s holds %0d bits, %0d bursts carry %0d", bits_path, bit_count, burst_count, burst_count * VALUES_PER_BURST));
            return;
        end
        ok = 1;
    endtask

    // Port monitors, sampled half a cycle before the edge that moves them

    function automatic void take_word(input logic [31:0] data, input logic first, input logic last);
        if (word_count >= MAX_WORDS) begin
            problem("too many soft words");
            return;
        end
        words[word_count] = data;
        word_first[word_count] = first;
        word_last[word_count] = last;
        word_count++;
        if (last) begin
            bursts_ended++;
            $display("t=%0.1f us soft words of burst %0d ended, %0d words so far", $realtime / 1000.0, bursts_ended - 1, word_count);
        end
    endfunction

    function automatic void take_report(input logic [31:0] word);
        if (report_count >= MAX_REPORTS) begin
            problem("too many reports");
            return;
        end
        reports[report_count] = word;
        report_count++;
        $display("t=%0.1f us report 0x%08h: id %0d mod %0d lane %0d rounds %0d above %0d offset %0d",
                 $realtime / 1000.0, word, word[13:8], word[7], word[3:0], word[5:4], word[6], $signed(word[31:14]));
    endfunction

    always @(negedge core_clk) begin
        if (running) begin

            // Commit what moved at the edge just passed
            if (pending_sample) begin
                sample_index++;
            end
            if (pending_word) begin
                take_word(sampled_sb_data, sampled_sb_first, sampled_sb_last);
            end
            if (pending_report) begin
                take_report(sampled_rpt_data);
            end

            // Offer the next sample and take every soft word
            if (sample_index < sample_count) begin
                smp_valid = 1'b1;
                {smp_first, smp_mod, smp_tsc, smp_id, smp_i, smp_q} = stimulus[sample_index][34:0];
            end else begin
                smp_valid = 1'b0;
                smp_first = 1'b0;
            end
            sb_ready = 1'b1;

            pending_sample = smp_valid === 1'b1 && smp_ready === 1'b1;
            pending_word = sb_valid === 1'b1;
            pending_report = rpt_valid === 1'b1;
            sampled_sb_data = sb_data;
            sampled_sb_first = sb_first;
            sampled_sb_last = sb_last;
            sampled_rpt_data = rpt_data;
        end
    end

    // Checks

    function automatic int data_symbol(input int value_index);
        int position;
        position = value_index / 3;
        return position < HALF_DATA_SYMBOLS ? 3 + position : 87 + position - HALF_DATA_SYMBOLS;
    endfunction

    function automatic string bit_name(input int position);
        return position == 0 ? "d3i" : $sformatf("d3i+%0d", position);
    endfunction

    task automatic check_reports();
        logic [31:0] word;
        if (report_count != burst_count) begin
            problem($sformatf("%0d reports for %0d bursts", report_count, burst_count));
        end
        for (int burst = 0; burst < report_count && burst < burst_count; burst++) begin
            word = reports[burst];
            if (word[13:8] != burst_id[burst] || word[7] !== 1'b1) begin
                problem($sformatf("report %0d (0x%08h) carries id %0d mod %0d, burst %0d was id %0d, 8PSK", burst, word, word[13:8], word[7], burst, burst_id[burst]));
            end
            if (word[5:4] == 2'd0 || word[6] !== 1'b0) begin
                problem($sformatf("report %0d (0x%08h): rounds %0d, above %0d; a clean burst converges", burst, word, word[5:4], word[6]));
            end
            if (word[3:0] != 4'(NEAREST_LANE) || $signed(word[31:14]) > OFFSET_LIMIT || $signed(word[31:14]) < -OFFSET_LIMIT) begin
                problem($sformatf("report %0d (0x%08h): lane %0d, offset %0d; a burst at 0 Hz goes to lane %0d within %0d", burst, word, word[3:0], $signed(word[31:14]), NEAREST_LANE, OFFSET_LIMIT));
            end
        end
    endtask

    task automatic check_framing();
        if (word_count != burst_count * WORDS_PER_BURST) begin
            problem($sformatf("%0d soft words for %0d bursts, expected %0d", word_count, burst_count, burst_count * WORDS_PER_BURST));
        end
        for (int index = 0; index < word_count; index++) begin
            if (word_first[index] != (index % WORDS_PER_BURST == 0) || word_last[index] != (index % WORDS_PER_BURST == WORDS_PER_BURST - 1)) begin
                problem($sformatf("soft word %0d: sb_first %b sb_last %b, expected %0d words a burst", index, word_first[index], word_last[index], WORDS_PER_BURST));
                break;
            end
        end
    endtask

    task automatic check_values(output int checked, output int wrong_total, output int zero_total);
        int wrong;
        int zeros;
        int by_position [3];
        int shown;
        int value_index;
        int value;
        int sent;
        checked = 0;
        wrong_total = 0;
        zero_total = 0;
        for (int burst = 0; burst < burst_count; burst++) begin
            if ((burst + 1) * WORDS_PER_BURST > word_count) begin
                problem($sformatf("burst %0d (id %0d): soft words missing, not checked", burst, burst_id[burst]));
                continue;
            end
            wrong = 0;
            zeros = 0;
            shown = 0;
            by_position = '{0, 0, 0};
            for (value_index = 0; value_index < VALUES_PER_BURST; value_index++) begin
                value = int'($signed(words[burst * WORDS_PER_BURST + value_index / 4][31 - 8 * (value_index % 4) -: 8]));
                sent = int'(sent_bits[burst * VALUES_PER_BURST + value_index]);
                checked++;

                // Count a zero as wrong, since it favours neither bit
                if (value == 0 || (value < 0) != (sent == 1)) begin
                    wrong++;
                    by_position[value_index % 3]++;
                    if (value == 0) begin
                        zeros++;
                    end
                    if (shown < MAX_SHOWN) begin
                        shown++;
                        $display("  burst %0d symbol %0d bit %s: soft value %0d, sent %0d", burst, data_symbol(value_index), bit_name(value_index % 3), value, sent);
                    end
                end
            end
            $display("burst %0d (id %0d, tsc %0d): %0d of %0d soft values wrong (d3i %0d, d3i+1 %0d, d3i+2 %0d; %0d zero)",
                     burst, burst_id[burst], burst_tsc[burst], wrong, VALUES_PER_BURST, by_position[0], by_position[1], by_position[2], zeros);
            wrong_total += wrong;
            zero_total += zeros;
        end
    endtask

    task automatic write_soft();
        int descriptor;
        descriptor = $fopen(soft_path, "w");
        if (descriptor == 0) begin
            problem($sformatf("cannot write %s", soft_path));
            return;
        end
        for (int index = 0; index < word_count; index++) begin
            $fdisplay(descriptor, "%08h %0d %0d", words[index], word_first[index], word_last[index]);
        end
        $fclose(descriptor);
    endtask

    task automatic finish_run(input int checked, input int wrong);
        if (problems == 0 && wrong == 0 && checked == bit_count && checked > 0) begin
            $display("PASS psk_labels");
            $finish;
        end else begin
            $display("FAIL psk_labels: %0d of %0d soft values wrong, %0d other errors", wrong, checked, problems);
            $fatal(1, "psk_labels failed");
        end
    endtask

    task automatic run_test(output int checked, output int wrong);
        bit ok;
        int zeros;
        int waited;
        checked = 0;
        wrong = 0;

        // Read the plusargs and the inputs
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("bits=%s", bits_path)) begin
            problem("give +stimulus=FILE and +bits=FILE");
            return;
        end
        if (!$value$plusargs("soft=%s", soft_path)) begin
            soft_path = "soft.txt";
        end
        load_stimulus(ok);
        if (!ok) begin
            return;
        end
        load_bits(ok);
        if (!ok) begin
            return;
        end
        $display("inputs: %0d bursts, %0d samples, %0d bits", burst_count, sample_count, bit_count);

        // Drop both resets from high, so that every asynchronous reset sees an edge
        #0.05;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        @(negedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("t=%0.1f us resets released", $realtime / 1000.0);

        // Wait for the ring to apply its reset configuration
        waited = 0;
        while (smp_ready !== 1'b1 && waited < READY_LIMIT_CYCLES) begin
            @(negedge core_clk);
            waited++;
        end
        if (smp_ready !== 1'b1) begin
            problem($sformatf("smp_ready still low %0d cycles after reset", waited));
            return;
        end
        $display("t=%0.1f us sample port open, sending %0d bursts", $realtime / 1000.0, burst_count);
        running = 1;

        // Wait for every report and soft word, then for anything extra
        while (report_count < burst_count || bursts_ended < burst_count) begin
            @(negedge core_clk);
        end
        repeat (DRAIN_CYCLES) @(negedge core_clk);
        $display("t=%0.1f us %0d reports and %0d soft words after %0d samples", $realtime / 1000.0, report_count, word_count, sample_index);
        write_soft();

        // Check the reports, the framing and every soft value
        check_reports();
        check_framing();
        check_values(checked, wrong, zeros);
        $display("psk_labels: %0d of %0d soft values wrong (%0d zero), %0d bursts, %0d reports, %0d soft words",
                 wrong, checked, zeros, burst_count, report_count, word_count);
    endtask

    // Main sequence
    initial begin
        int checked;
        int wrong;
        test_mode = 1'b0;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_mod = 1'b0;
        smp_tsc = '0;
        smp_id = '0;
        smp_i = '0;
        smp_q = '0;
        sb_ready = 1'b0;
        ring_in_frame = 1'b0;
        ring_in_data = '0;
        void'($value$plusargs("limit_us=%f", limit_us));
        run_test(checked, wrong);
        finish_run(checked, wrong);
    end

    // Watchdog
    initial begin
        #1;
        repeat ($rtoi(limit_us)) #1000;
        $display("ERROR: watchdog, %0d of %0d reports and %0d soft words after %0.0f us", report_count, burst_count, word_count, limit_us);
        $display("FAIL psk_labels: watchdog");
        $fatal(1, "psk_labels watchdog");
    end

endmodule
