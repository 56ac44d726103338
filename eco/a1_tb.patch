--- a/tb/cfe_tb.sv
+++ b/tb/cfe_tb.sv
@@ -6,7 +6,7 @@
 
     localparam int LANES = 6;
     localparam int BURST_SAMPLES = 156;
-    localparam int SLOTS = 16;
+    localparam int SLOTS = 20;
     localparam int MAX_SAMPLES = 16384;
     localparam int MAX_WORDS = 8192;
     localparam int MAX_BURSTS = 256;
@@ -76,6 +76,14 @@
     localparam int LANE0_MARGIN = 13;
     localparam int OFFSET_CLIP = 14;
     localparam int REFIT_CLIP = 15;
+    localparam int A1_BOUNDARY = 16;
+    localparam int A1_FLAG_BELOW = 17;
+    localparam int A1_FLAG_EQUAL = 18;
+    localparam int A1_FLAG_ABOVE = 19;
+
+    // Respin A1 snapshot timing, in ring edges after the core clock stops at a report
+    localparam int A1_RELEASE_EDGE = 6;
+    localparam int A1_SWEEP_EDGES = 8;
 
     typedef struct packed {
         logic        control;
@@ -84,6 +92,8 @@
         logic        new_flag;
         logic [17:0] offset;
         logic [15:0] drops;
+        logic        sticky;
+        logic        sticky_unknown;
     } ring_state_t;
 
     // Ports
@@ -411,6 +421,7 @@
 
     task automatic load_case(input int slot);
         string directory;
+        int descriptor;
         bit ok;
         int starts;
         int segment;
@@ -422,6 +433,14 @@
         end
         directory = {case_root, "/", case_names[slot]};
 
+        // Take the A1 expectations where the margin changes the case's outputs
+        descriptor = $fopen({case_root, "/a1_", case_names[slot], "/case.hex"}, "r");
+        if (descriptor != 0) begin
+            $fclose(descriptor);
+            directory = {case_root, "/a1_", case_names[slot]};
+            $display("case %s: A1 expectations from a1_%s", case_names[slot], case_names[slot]);
+        end
+
         // Read the header
         load_file({directory, "/case.hex"}, 8, ok);
         if (!ok) begin
@@ -639,6 +658,8 @@
         state.new_flag = 1'b0;
         state.offset = '0;
         state.drops = '0;
+        state.sticky = 1'b0;
+        state.sticky_unknown = 1'b0;
         return state;
     endfunction
 
@@ -651,6 +672,9 @@
         result.new_flag = 1'b1;
         result.status = word[13:0];
         result.offset = word[31:14];
+        if (sticky_sets(word)) begin
+            result.sticky = 1'b1;
+        end
         return result;
     endfunction
 
@@ -659,7 +683,7 @@
             ADDR_ID: return ID_VALUE;
             ADDR_CONTROL: return {31'd0, state.control};
             ADDR_THRESHOLD: return {16'd0, state.threshold};
-            ADDR_STATUS: return {16'd0, 1'b0, state.new_flag, state.status};
+            ADDR_STATUS: return {16'd0, state.sticky, state.new_flag, state.status};
             ADDR_OFFSET: return {{14{state.offset[17]}}, state.offset};
             ADDR_DROPS: return {16'd0, state.drops};
             default: return 32'd0;
@@ -757,6 +781,9 @@
         for (int index = 0; index < bytes && index < 4; index++) begin
             byte_mask = byte_mask | (32'hFF00_0000 >> (8 * index));
         end
+        if (address == ADDR_STATUS && shadow.sticky_unknown) begin
+            byte_mask[15] = 1'b0;
+        end
         best = -1;
         best_weight = -1;
         match_count = 0;
@@ -802,6 +829,12 @@
                 default: ;
             endcase
         end
+
+        // Follow the sticky flag as read, which also settles it after a clearing write that may have met a snapshot
+        if (address == ADDR_STATUS && bytes >= 3) begin
+            shadow.sticky = value[15];
+            shadow.sticky_unknown = 1'b0;
+        end
         resolved = candidate_mask[best];
         for (int index = 0; index < pending_count; index++) begin
             if (pending_optional[index] && !candidate_mask[best][index] && $realtime - pending_time[index] > SETTLE_NS) begin
@@ -818,11 +851,37 @@
         case (address)
             ADDR_CONTROL: shadow.control = value[0];
             ADDR_THRESHOLD: shadow.threshold = value[15:0];
+            ADDR_STATUS: begin
+                if (value[15]) begin
+                    clear_sticky();
+                end
+            end
             ADDR_DROPS: shadow.drops = '0;
             default: ;
         endcase
     endfunction
 
+    function automatic bit sticky_sets(input logic [31:0] word);
+        return word[5:4] == 2'd3 && word[6];
+    endfunction
+
+    // Clear the sticky flag. A snapshot that sets it and may have loaded on either side of the write leaves it unknown until STATUS is read.
+    function automatic void clear_sticky();
+        int loaded;
+        loaded = 0;
+        while (loaded < pending_count && !pending_optional[loaded] && $realtime - pending_time[loaded] > SETTLE_NS) begin
+            shadow = state_load(shadow, pending_word_value[loaded]);
+            loaded++;
+        end
+        pending_remove((1 << loaded) - 1);
+        shadow.sticky = 1'b0;
+        for (int index = 0; index < pending_count; index++) begin
+            if (sticky_sets(pending_word_value[index])) begin
+                shadow.sticky_unknown = 1'b1;
+            end
+        end
+    endfunction
+
     // Ring node model, one step for each ring_clk edge
 
     function automatic void finish_packet(input bit aborted);
@@ -2521,6 +2580,287 @@
         finish_traffic();
     endtask
 
+    // Respin A1
+
+    task automatic run_a1_margin();
+        load_case(A1_BOUNDARY);
+        load_case(PSK_FLAT);
+        if (errors > 0) begin
+            return;
+        end
+        if (case_bursts[A1_BOUNDARY] != 4 || expect_report[A1_BOUNDARY][0][3:0] != 4'd4 || expect_report[A1_BOUNDARY][1][3:0] != 4'd4
+                || expect_report[A1_BOUNDARY][2][3:0] == 4'd4 || expect_report[A1_BOUNDARY][3][3:0] != 4'd4) begin
+            fail("case fault: a1_boundary must hold four bursts, the third of them lost by lane 4");
+            return;
+        end
+        start_block(0);
+        configure(case_control[A1_BOUNDARY], case_threshold[A1_BOUNDARY]);
+        fork
+            status_watch();
+        join_none
+        sb_mode = SB_SINGLE;
+        sb_stall_percent = 10;
+        sample_gap_percent = 20;
+        sample_gap_max = 3;
+
+        // Bursts inside, on and outside the margin, then the saturating ties of psk_flat
+        $display("t=%0.1f us lane 4 words 0x0FFF, 0x1000 and 0x1001 against a lowest lane's 0", $realtime / 1000.0);
+        queue_case(A1_BOUNDARY, 0);
+        finish_traffic();
+        configure(case_control[PSK_FLAT], case_threshold[PSK_FLAT]);
+        queue_case(PSK_FLAT, 0);
+        finish_traffic();
+    endtask
+
+    // Send one burst, take its soft words and wait until its snapshot has crossed
+    task automatic a1_burst(input int slot, input int burst);
+        int record;
+        record = queue_burst(slot, burst, CHECK_FULL, 0, -1, -1);
+        wait_record_state(record, DONE);
+        #(SETTLE_NS + 200.0);
+    endtask
+
+    task automatic check_sticky(input bit expected, input string when);
+        logic [31:0] value;
+        ring_read(ADDR_STATUS, value);
+        if (value[15] !== expected) begin
+            fail($sformatf("STATUS 0x%08h %s: sticky flag %b, expected %b", value, when, value[15], expected));
+        end else begin
+            $display("t=%0.1f us sticky flag %0d %s", $realtime / 1000.0, expected, when);
+        end
+    endtask
+
+    // Load a six-byte packet, whose byte 0 goes out at the next falling ring edge
+    function automatic void load_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
+        tx_byte[0] = header;
+        tx_byte[1] = address;
+        tx_byte[2] = data[31:24];
+        tx_byte[3] = data[23:16];
+        tx_byte[4] = data[15:8];
+        tx_byte[5] = data[7:0];
+        for (int index = 6; index < 16; index++) begin
+            tx_byte[index] = 8'(random_next());
+        end
+        for (int index = 0; index < 16; index++) begin
+            tx_frame[index] = index < 6;
+        end
+        result_done = 0;
+        tx_position = 0;
+        tx_length = 7;
+    endfunction
+
+    task automatic wait_packet(output logic [31:0] value, output bit aborted);
+        while (tx_position < tx_length) begin
+            @(negedge ring_clk);
+        end
+        repeat (2) @(negedge ring_clk);
+        value = result_read_value;
+        aborted = result_aborted || !result_done;
+        ring_lock = 0;
+    endtask
+
+    // Core reset alone, with STATUS read during it and at the first ring edge after it ends
+    task automatic a1_core_reset(input bit expected);
+        logic [31:0] value;
+        bit aborted;
+        @(negedge core_clk);
+        #0.1;
+        core_rst_n = 1'b0;
+        core_reset_asserted();
+        $display("t=%0.1f us core reset alone", $realtime / 1000.0);
+        check_sticky(expected, "during a core reset");
+        ring_acquire();
+        @(posedge ring_clk);
+        #1;
+        load_packet(HEADER_READ, ADDR_STATUS, 32'd0);
+        @(posedge ring_clk);
+        #0.5;
+        core_rst_n = 1'b1;
+        wait_packet(value, aborted);
+        if (aborted || value[15] !== expected) begin
+            fail($sformatf("read of STATUS at the first ring edge after a core reset: aborted %0d value 0x%08h, sticky flag expected %b", aborted, value, expected));
+        end else begin
+            $display("t=%0.1f us sticky flag %0d at the first ring edge after the core reset", $realtime / 1000.0, expected);
+        end
+        #(CONFIG_WAIT_NS);
+    endtask
+
+    // Ring reset alone, with STATUS read in the first cycle in which the node takes a packet again.
+    // The pin's release passes two synchronizer flops, so the packet's byte 0 is taken at the third ring edge.
+    task automatic a1_ring_reset();
+        logic [31:0] value;
+        bit aborted;
+        @(negedge ring_clk);
+        #0.1;
+        ring_rst_n = 1'b0;
+        ring_reset_asserted();
+        $display("t=%0.1f us ring reset alone", $realtime / 1000.0);
+        #(RESET_MIN_NS);
+        ring_acquire();
+        @(negedge ring_clk);
+        #0.1;
+        ring_rst_n = 1'b1;
+        ring_reset_window_until = $realtime + RING_RESET_MARGIN_NS;
+        @(posedge ring_clk);
+        @(posedge ring_clk);
+        #1;
+        load_packet(HEADER_READ, ADDR_STATUS, 32'd0);
+        wait_packet(value, aborted);
+        if (aborted || value[15] !== 1'b0) begin
+            fail($sformatf("read of STATUS in the first cycle after a ring reset: aborted %0d value 0x%08h, sticky flag expected 0", aborted, value));
+        end else begin
+            $display("t=%0.1f us sticky flag 0 in the first cycle after the ring reset", $realtime / 1000.0);
+        end
+    endtask
+
+    // Send one burst, stop the core clock at its report, and start it again just after ring edge
+    // A1_RELEASE_EDGE. The snapshot's request then toggles well clear of every ring edge, so its load
+    // falls on the same ring edge in every attempt. A read of STATUS has its address byte, and a
+    // write its byte 5, at ring edge key_edge.
+    task automatic a1_timed_access(input bit read, input int key_edge, output logic [31:0] value, output int record);
+        bit aborted;
+        int header_edge;
+        header_edge = read ? key_edge - 1 : key_edge - 5;
+        record = queue_burst(A1_FLAG_ABOVE, 0, CHECK_FULL, 0, -1, -1);
+        @(posedge rpt_valid);
+        core_pause = 1;
+        ring_acquire();
+        @(posedge ring_clk);
+        fork
+            begin
+                repeat (A1_RELEASE_EDGE) @(posedge ring_clk);
+                #0.5;
+                core_pause = 0;
+            end
+            begin
+                repeat (header_edge - 1) @(posedge ring_clk);
+                #1;
+                load_packet(read ? HEADER_READ : HEADER_WRITE, ADDR_STATUS, read ? 32'd0 : 32'h0000_8000);
+                wait_packet(value, aborted);
+                if (aborted) begin
+                    fail($sformatf("timed %s of STATUS at ring edge %0d was not taken", read ? "read" : "write", key_edge));
+                end
+            end
+        join
+        wait_record_state(record, DONE);
+        #(SETTLE_NS + 200.0);
+    endtask
+
+    // Clear the flag, and NEW by the read, before a timed attempt
+    task automatic a1_clear();
+        logic [31:0] value;
+        ring_write(ADDR_STATUS, 32'h0000_8000);
+        ring_read(ADDR_STATUS, value);
+        if (value[15] !== 1'b0) begin
+            fail($sformatf("STATUS 0x%08h after a write of 1 to bit 15, expected the sticky flag low", value));
+        end
+    endtask
+
+    task automatic run_a1_flag();
+        int single;
+        int twice;
+        int load_edge;
+        int record;
+        bit seen_new;
+        bit expected;
+        logic [31:0] value;
+        load_case(A1_FLAG_BELOW);
+        load_case(A1_FLAG_EQUAL);
+        load_case(A1_FLAG_ABOVE);
+        load_case(CONVERGE);
+        if (errors > 0) begin
+            return;
+        end
+        if (!sticky_sets(expect_report[A1_FLAG_ABOVE][0]) || expect_report[A1_FLAG_BELOW][0][5:4] != 2'd3 || sticky_sets(expect_report[A1_FLAG_BELOW][0])
+                || expect_report[A1_FLAG_EQUAL][0][5:4] != 2'd3 || sticky_sets(expect_report[A1_FLAG_EQUAL][0])) begin
+            fail("case fault: only a1_flag_above may set the sticky flag, and all three must run three rounds");
+            return;
+        end
+        single = find_burst_by_rounds(CONVERGE, 1, 1);
+        twice = find_burst_by_rounds(CONVERGE, 2, 2);
+        if (single < 0 || twice < 0) begin
+            fail("case converge needs a burst of one round and one of two");
+            return;
+        end
+        start_block(1);
+        sb_mode = SB_ALWAYS;
+        sample_gap_percent = 0;
+        check_sticky(0, "out of reset");
+
+        // Third-round updates below and at the threshold, and bursts of fewer rounds
+        configure(case_control[A1_FLAG_BELOW], case_threshold[A1_FLAG_BELOW]);
+        a1_burst(A1_FLAG_BELOW, 0);
+        check_sticky(0, "after a third-round update one below THRESHOLD");
+        configure(case_control[A1_FLAG_EQUAL], case_threshold[A1_FLAG_EQUAL]);
+        a1_burst(A1_FLAG_EQUAL, 0);
+        check_sticky(0, "after a third-round update equal to THRESHOLD");
+        configure(case_control[CONVERGE], case_threshold[CONVERGE]);
+        a1_burst(CONVERGE, twice);
+        check_sticky(0, "after a two-round burst");
+        a1_burst(CONVERGE, single);
+        check_sticky(0, "after a one-round burst");
+
+        // Set, hold through reads, writes and a later snapshot, and clear
+        configure(case_control[A1_FLAG_ABOVE], case_threshold[A1_FLAG_ABOVE]);
+        a1_burst(A1_FLAG_ABOVE, 0);
+        check_sticky(1, "after a third-round update one above THRESHOLD");
+        check_sticky(1, "on a second read");
+        ring_write(ADDR_STATUS, 32'hFFFF_7FFF);
+        check_sticky(1, "after a write of STATUS with bit 15 low");
+        ring_write(ADDR_STATUS, 32'h0000_8000);
+        check_sticky(0, "after a write of 1 to bit 15");
+        a1_burst(A1_FLAG_ABOVE, 0);
+        configure(case_control[A1_FLAG_BELOW], case_threshold[A1_FLAG_BELOW]);
+        a1_burst(A1_FLAG_BELOW, 0);
+        check_sticky(1, "after a snapshot that does not set it");
+
+        // Across each reset alone
+        a1_core_reset(1);
+        a1_burst(A1_FLAG_BELOW, 0);
+        check_sticky(1, "after a burst that follows the core reset");
+        a1_ring_reset();
+        check_sticky(0, "after the ring reset");
+
+        // Find the ring edge at which the snapshot loads, by reads of STATUS swept across it.
+        // A read in the load's own cycle returns the values from before the load, flag included.
+        configure(case_control[A1_FLAG_ABOVE], case_threshold[A1_FLAG_ABOVE]);
+        load_edge = -1;
+        seen_new = 0;
+        for (int edge_index = A1_RELEASE_EDGE + 1; edge_index <= A1_RELEASE_EDGE + A1_SWEEP_EDGES; edge_index++) begin
+            a1_clear();
+            a1_timed_access(1, edge_index, value, record);
+            if (value[13:8] == record_tag[record]) begin
+                if (value[15] !== 1'b1 || value[14] !== 1'b1) begin
+                    fail($sformatf("read of STATUS at ring edge %0d returned the new snapshot 0x%08h without the sticky flag and NEW", edge_index, value));
+                end
+                seen_new = 1;
+            end else begin
+                if (value[15] !== 1'b0) begin
+                    fail($sformatf("read of STATUS at ring edge %0d returned the old snapshot 0x%08h with the sticky flag", edge_index, value));
+                end
+                if (seen_new) begin
+                    fail($sformatf("read of STATUS at ring edge %0d returned the old snapshot after a read at an earlier edge had the new one", edge_index));
+                end
+                load_edge = edge_index;
+            end
+            $display("t=%0.1f us read of STATUS at ring edge %0d: %s snapshot, sticky flag %0d", $realtime / 1000.0, edge_index, value[13:8] == record_tag[record] ? "new" : "old", value[15]);
+        end
+        if (load_edge < 0 || !seen_new) begin
+            fail($sformatf("the sweep of ring edges %0d to %0d did not find the snapshot's load", A1_RELEASE_EDGE + 1, A1_RELEASE_EDGE + A1_SWEEP_EDGES));
+            return;
+        end
+        $display("t=%0.1f us the snapshot loads at ring edge %0d", $realtime / 1000.0, load_edge);
+
+        // Clear one cycle before, in the same cycle as and one cycle after the set
+        for (int edge_index = load_edge - 1; edge_index <= load_edge + 1; edge_index++) begin
+            a1_clear();
+            a1_timed_access(0, edge_index, value, record);
+            expected = edge_index <= load_edge;
+            check_sticky(expected, $sformatf("after a clear at ring edge %0d against a set at %0d", edge_index, load_edge));
+        end
+        finish_traffic();
+    endtask
+
     // Start both resets high and drop them a moment later, so that every
     // asynchronous reset sees a falling edge from a random start state
     initial begin
@@ -2551,7 +2891,7 @@
         for (int slot = 0; slot < SLOTS; slot++) begin
             case_loaded[slot] = 0;
         end
-        case_names = '{"workload", "converge", "psk_125hz", "guard_silent", "guard_loud", "threshold_equal", "threshold_below", "threshold_above", "equal_residuals", "saturated", "psk_flat", "psk_two_path", "lane_clip", "lane0_margin", "offset_clip", "refit_clip"};
+        case_names = '{"workload", "converge", "psk_125hz", "guard_silent", "guard_loud", "threshold_equal", "threshold_below", "threshold_above", "equal_residuals", "saturated", "psk_flat", "psk_two_path", "lane_clip", "lane0_margin", "offset_clip", "refit_clip", "a1_boundary", "a1_flag_below", "a1_flag_equal", "a1_flag_above"};
 
         // Read the plusargs
         if (!$value$plusargs("test=%s", test_name)) begin
@@ -2590,6 +2930,8 @@
             "reset_sweep": run_reset_sweep();
             "review": run_review();
             "reset_search": run_reset_search();
+            "a1_margin": run_a1_margin();
+            "a1_flag": run_a1_flag();
             "reset_transfer": run_reset_transfer();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
@@ -2605,6 +2947,7 @@
         end
         case (name)
             "reset_sweep": limit_us = 30000.0;
+            "a1_flag": limit_us = 10000.0;
             default: limit_us = 3000.0;
         endcase
         void'($value$plusargs("limit_us=%f", limit_us));
