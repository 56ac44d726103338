--- a/rtl/cfe_ring.sv
+++ b/rtl/cfe_ring.sv
@@ -68,6 +68,7 @@
     logic       take_write;
     logic       select_control;
     logic       select_threshold;
+    logic       select_status;
     logic       select_drops;
 
     logic [3:0] hop_count;
@@ -103,6 +104,7 @@
             take_write       <= 1'b0;
             select_control   <= 1'b0;
             select_threshold <= 1'b0;
+            select_status    <= 1'b0;
             select_drops     <= 1'b0;
         end else begin
             if (byte_header) begin
@@ -112,6 +114,7 @@
             if (byte_address) begin
                 select_control   <= take_write && ring_in_data == ADDRESS_CONTROL;
                 select_threshold <= take_write && ring_in_data == ADDRESS_THRESHOLD;
+                select_status    <= take_write && ring_in_data == ADDRESS_STATUS;
                 select_drops     <= take_write && ring_in_data == ADDRESS_DROPS;
             end
         end
@@ -122,21 +125,24 @@
     logic [15:0] threshold;
     logic [13:0] status_fields;
     logic        status_new;
+    logic        status_sticky;
     logic [17:0] offset;
     logic [15:0] drops;
 
     logic [7:0]  write_byte;
     logic        write_control;
     logic        write_threshold;
+    logic        write_status;
     logic        write_drops;
     logic        config_write;
 
     assign write_control   = byte_last && select_control;
     assign write_threshold = byte_last && select_threshold;
+    assign write_status    = byte_last && select_status;
     assign write_drops     = byte_last && select_drops;
     assign config_write    = write_control || write_threshold;
 
-    // Hold byte 4 for the threshold write at byte 5
+    // Hold byte 4 for the threshold and STATUS writes at byte 5
     always_ff @(posedge clk) begin
         if (ring_in_frame && position == 3'd4) begin
             write_byte <= ring_in_data;
@@ -167,7 +173,7 @@
             ADDRESS_ID:        read_value = ID_VALUE;
             ADDRESS_CONTROL:   read_value = {31'd0, control_force_rounds};
             ADDRESS_THRESHOLD: read_value = {16'd0, threshold};
-            ADDRESS_STATUS:    read_value = {16'd0, 1'b0, status_new, status_fields};
+            ADDRESS_STATUS:    read_value = {16'd0, status_sticky, status_new, status_fields};
             ADDRESS_OFFSET:    read_value = {{14{offset[17]}}, offset};
             ADDRESS_DROPS:     read_value = {16'd0, drops};
             default:           read_value = 32'd0;
@@ -285,4 +291,19 @@
         end
     end
 
+    // Sticky flag in STATUS bit 15. A set in the cycle of a clearing write wins, so that no event is lost.
+    logic sticky_set;
+    logic sticky_clear;
+
+    assign sticky_set   = snap_load && snap_bundle[5:4] == 2'd3 && snap_bundle[6];
+    assign sticky_clear = write_status && write_byte[7];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            status_sticky <= 1'b0;
+        end else begin
+            status_sticky <= sticky_set || (status_sticky && !sticky_clear);
+        end
+    end
+
 endmodule
--- a/rtl/cfe_winner.sv
+++ b/rtl/cfe_winner.sv
@@ -154,19 +154,27 @@
     // Compare registers, one a lane
     for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
         logic [15:0] word;
+        logic [15:0] load_word;
+
+        // Take 0x1000 off lane 4's word as it loads, saturating at 0. The spare gates
+        // lie too far from the scan mux for the register's output path, while the
+        // load path has over 4 ns to spare.
+        if (lane == 4) begin : g_margin
+            assign load_word = (result_word[15:12] == 4'd0) ? 16'd0 : {result_word[15:12] - 4'd1, result_word[11:0]};
+        end else begin : g_plain
+            assign load_word = result_word;
+        end
 
         always_ff @(posedge clk) begin
             if (word_load && divide_lane == 4'(lane)) begin
-                word <= result_word;
+                word <= load_word;
             end
         end
 
         assign compare_bus[lane * 16 +: 16] = word;
     end
 
-    // Scan in tie order, replacing the best only on a strictly lower word. Respin A1
-    // puts its margin subtraction between lane 4's register and this mux, so the mux
-    // takes a one-hot select from flops and nothing else may be added on that path.
+    // Scan in tie order, replacing the best only on a strictly lower word
     always_comb begin
         scan_lane = '0;
         for (int position = 0; position < LANES; position++) begin
