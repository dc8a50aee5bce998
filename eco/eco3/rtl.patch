diff -ruN a/rtl/scd.v b/rtl/scd.v
--- a/rtl/scd.v
+++ b/rtl/scd.v
@@ -157,6 +157,7 @@
     wire         mbist_result;
     wire         mbist_refused;
     wire         mbist_fail_any;
+    wire [17:0]  mbist_result_fail;
     wire [17:0]  mbist_fail;
     wire         bist_en;
     wire         bist_we;
@@ -353,13 +354,12 @@
         .sun_low         (sun_low),
         .sun_address     (sun_address),
         .thresholds      (thresholds),
-        .clk_reset_n     (rst_clk_n),
         .clk_running     (clk_running),
         .queue_space     (queue_space),
         .command_error   (command_error),
         .status_word     (status_word),
         .error_word      (error_word),
-        .mbist_fail      (mbist_fail)
+        .mbist_fail      (mbist_result_fail)
     );
 
     assign status_word = {line_index, 1'b0, active_table, table_loaded, 2'b00, free_rows,
@@ -424,8 +424,9 @@
         .sun_rdata    (sun_rdata),
         .busy         (mbist_busy),
         .result_valid (mbist_result),
-        .refused      (mbist_refused),
         .fail_any     (mbist_fail_any),
+        .result_fail  (mbist_result_fail),
+        .refused      (mbist_refused),
         .fail         (mbist_fail)
     );
 
diff -ruN a/rtl/scd_axi_regs.v b/rtl/scd_axi_regs.v
--- a/rtl/scd_axi_regs.v
+++ b/rtl/scd_axi_regs.v
@@ -34,7 +34,6 @@
     output wire [47:0] thresholds,
 
     // state of the clk domain
-    input  wire        clk_reset_n,
     input  wire        clk_running,
     input  wire        queue_space,
     input  wire        command_error,
@@ -95,7 +94,6 @@
     reg  [31:0] rdata_q;
     reg         rresp_q;
 
-    reg         aclk_running_q;
     reg         clk_open_q;
     reg         toggle_q;
     reg  [11:0] thr_ndsi_q;
@@ -134,17 +132,23 @@
     reg  [31:0] read_value;
     reg         read_error;
 
-    // Sample the reset into one plain register. Every synchronous reset below comes from it,
-    // so that the registers read by the clk domain enter and leave reset at one aclk edge,
-    // together with the command mask that the clk domain sees.
-    always @(posedge aclk) begin
-        aclk_running_q <= rst_n;
-    end
-
-    // Follow the clk domain's state in an aclk flop that rst_n clears at once
-    // The port path then starts on an aclk flop and keeps its whole budget.
-    always @(posedge aclk or negedge clk_reset_n) begin
-        if (!clk_reset_n) begin
+    // Synchronize the reset's assertion as well as its release. Every synchronous reset below
+    // comes from this one value, so that the registers read by the clk domain enter and leave
+    // reset at one aclk edge, together with the command mask that the clk domain sees.
+    scd_sync u_running_sync (
+        .clk   (aclk),
+        .rst_n (1'b1),
+        .d     (rst_n),
+        .q     (aclk_running)
+    );
+
+    // Sample the clk domain's running flag at aclk edges, so that the write readies and the take
+    // logic change only there. rst_n clears the flag at once, and the readies must be low from
+    // the aclk edge after the first one that sees rst_n low, so the sample is a single flop. The
+    // readies and the take logic both read that flop, so they agree, and it has a whole aclk
+    // period to settle before either is sampled.
+    always @(posedge aclk or negedge rst_n) begin
+        if (!rst_n) begin
             clk_open_q <= 1'b0;
         end else begin
             clk_open_q <= clk_running;
@@ -195,7 +199,7 @@
     assign w_full_next  = (w_full_q & ~finish) | w_take;
 
     always @(posedge aclk) begin
-        if (!aclk_running_q) begin
+        if (!aclk_running) begin
             aw_full_q      <= 1'b0;
             w_full_q       <= 1'b0;
             issued_q       <= 1'b0;
@@ -227,7 +231,7 @@
     end
 
     always @(posedge aclk) begin
-        if (!aclk_running_q) begin
+        if (!aclk_running) begin
             b_count_q <= 2'd0;
             b_head_q  <= 1'b0;
             b_tail_q  <= 1'b0;
@@ -245,7 +249,7 @@
     end
 
     // Accept writes only with room for the response, a running clk domain and room in the DEM queue
-    assign can_accept = (b_count_next != 2'd2) & clk_open_q & queue_space & aclk_running_q;
+    assign can_accept = (b_count_next != 2'd2) & clk_open_q & queue_space & aclk_running;
 
     always @(posedge aclk or negedge rst_n) begin
         if (!rst_n) begin
@@ -261,7 +265,7 @@
 
     // Write the register file's own registers
     always @(posedge aclk) begin
-        if (!aclk_running_q) begin
+        if (!aclk_running) begin
             thr_ndsi_q     <= RESET_NDSI;
             thr_nir_q      <= RESET_NIR;
             thr_cold_q     <= RESET_COLD;
@@ -289,7 +293,7 @@
 
     // Mark the low words written since the reset
     always @(posedge aclk) begin
-        if (!aclk_running_q) begin
+        if (!aclk_running) begin
             dem_low_valid_q <= 1'b0;
             sun_low_valid_q <= 1'b0;
         end else if (finish_write) begin
@@ -313,7 +317,7 @@
     end
 
     always @(posedge aclk) begin
-        if (!aclk_running_q) begin
+        if (!aclk_running) begin
             ar_full_q <= 1'b0;
         end else if (ar_take) begin
             ar_full_q <= 1'b1;
@@ -344,7 +348,7 @@
     end
 
     always @(posedge aclk) begin
-        if (!aclk_running_q) begin
+        if (!aclk_running) begin
             rdata_q <= 32'd0;
             rresp_q <= 1'b0;
         end else if (read_serve) begin
@@ -358,7 +362,7 @@
             arready_q <= 1'b0;
             rvalid_q  <= 1'b0;
         end else begin
-            arready_q <= ~(ar_full_q & ~read_serve) & ~ar_take & aclk_running_q;
+            arready_q <= ~(ar_full_q & ~read_serve) & ~ar_take & aclk_running;
             if (read_serve) begin
                 rvalid_q <= 1'b1;
             end else if (s_axi_rready) begin
@@ -376,7 +380,6 @@
     assign s_axi_rdata   = rdata_q;
     assign s_axi_rresp   = {rresp_q, 1'b0};
 
-    assign aclk_running    = aclk_running_q;
     assign command_toggle  = toggle_q;
     assign command_address = aw_index_q[3:0];
     assign command_data    = w_data_q;
diff -ruN a/rtl/scd_dem_loader.v b/rtl/scd_dem_loader.v
--- a/rtl/scd_dem_loader.v
+++ b/rtl/scd_dem_loader.v
@@ -157,10 +157,11 @@
     assign fill_ahead   = fill_row_q - dem_base;
     assign push_allowed = fill_ahead[7] | (fill_ahead <= 8'd31);
 
-    // Compare complete rows with the window base
+    // Compare complete rows with the window base: the sweeps wait for the marks that have left
+    // the queue, while the free rows count every mark written, as the refusal above does
     assign window_rows = complete_rows_q - dem_base;
     assign rows_ready  = ~window_rows[7] & (window_rows >= 8'd31);
-    assign free_rows   = window_rows[7] ? 6'd32 : (window_rows >= 8'd32) ? 6'd0 : 6'd32 - window_rows[5:0];
+    assign free_rows   = fill_ahead[7] ? 6'd32 : (fill_ahead >= 8'd32) ? 6'd0 : 6'd32 - fill_ahead[5:0];
 
     always @(posedge clk) begin
         if (!rst_n) begin
diff -ruN a/rtl/scd_ingress.v b/rtl/scd_ingress.v
--- a/rtl/scd_ingress.v
+++ b/rtl/scd_ingress.v
@@ -53,6 +53,7 @@
     reg [11:0]  line_next_q;
     reg [11:0]  line_current_q;
     reg [9:0]   beat_count_q;
+    reg         line_open_q;
 
     reg         error_early_q;
     reg         error_length_q;
@@ -60,6 +61,7 @@
 
     wire        line_clear;
     wire        beat_taken;
+    wire        beat_sent;
     wire        line_start;
     wire        row_start;
     wire [9:0]  beat_index;
@@ -89,6 +91,10 @@
     assign line_start = beat_taken & s1_sol_q;
     assign row_start  = line_next_q[2:0] == 3'd0;
 
+    // Pass a beat to the strips only once a line has started. A beat count of NO_LINE also
+    // stands for beats past 511, which still pass.
+    assign beat_sent = beat_taken & (s1_sol_q | line_open_q);
+
     // Count lines and beats
     assign beat_index = s1_sol_q ? 10'd0 : beat_count_q;
 
@@ -102,6 +108,15 @@
         end
     end
 
+    // Note the first line start of the scene
+    always @(posedge clk) begin
+        if (!rst_n || line_clear) begin
+            line_open_q <= 1'b0;
+        end else if (line_start) begin
+            line_open_q <= 1'b1;
+        end
+    end
+
     always @(posedge clk) begin
         if (!rst_n || line_clear) begin
             beat_count_q <= NO_LINE;
@@ -132,7 +147,7 @@
         if (!rst_n) begin
             lane_valid_q <= 4'd0;
         end else begin
-            lane_valid_q <= {4{beat_taken}};
+            lane_valid_q <= {4{beat_sent}};
         end
     end
 
diff -ruN a/rtl/scd_mbist.v b/rtl/scd_mbist.v
--- a/rtl/scd_mbist.v
+++ b/rtl/scd_mbist.v
@@ -26,11 +26,14 @@
     // sun tables
     input  wire [127:0] sun_rdata,
 
-    // result
+    // result for STATUS and MBIST_FAIL
     output wire         busy,
     output wire         result_valid,
-    output wire         refused,
     output wire         fail_any,
+    output wire [17:0]  result_fail,
+
+    // result for the TAP
+    output wire         refused,
     output wire [17:0]  fail
 );
 
@@ -73,6 +76,8 @@
 
     wire        request_sync;
     wire        checking;
+    wire        refusing;
+    wire        ending;
     wire        clearing;
     wire        has_read;
     wire        has_write;
@@ -227,23 +232,37 @@
         end
     end
 
-    // Keep the result until the next test
+    // Raise done for a refusal or at the end of a test, and lower it with the request
+    assign refusing = (state_q == CHECK) & scene_active;
+    assign ending   = (state_q == DRAIN) & (drain_q == 5'd0);
+
     always @(posedge clk) begin
         if (!rst_n) begin
-            done_q    <= 1'b0;
-            result_q  <= 1'b0;
-            refused_q <= 1'b0;
-            fail_q    <= 18'd0;
+            done_q <= 1'b0;
         end else begin
-            done_q <= (state_q == DONE) & request_sync | (state_q == CHECK) & scene_active | (state_q == DRAIN) & (drain_q == 5'd0);
-            if (state_q == CHECK) begin
-                result_q  <= scene_active;
-                refused_q <= scene_active;
-                fail_q    <= 18'd0;
-            end else if (state_q == DRAIN && drain_q == 5'd0) begin
-                result_q  <= 1'b1;
-                fail_q    <= {sun_fail_q, strip_fail};
-            end
+            done_q <= (state_q == DONE) & request_sync | refusing | ending;
+        end
+    end
+
+    // Show the last test that ran until the next accepted request or rst_n
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            result_q <= 1'b0;
+        end else if (checking) begin
+            result_q <= 1'b0;
+        end else if (ending) begin
+            result_q <= 1'b1;
+        end
+    end
+
+    // Change the TAP's words only as done rises, and keep them through rst_n, because the TAP
+    // may copy them after rst_n has cleared a done that it has already sampled
+    always @(posedge clk) begin
+        if (refusing) begin
+            refused_q <= 1'b1;
+        end else if (ending) begin
+            refused_q <= 1'b0;
+            fail_q    <= {sun_fail_q, strip_fail};
         end
     end
 
@@ -251,9 +270,10 @@
     assign memory_clear = clear_q;
     assign busy         = checking | (state_q == START) | (state_q == RUN) | (state_q == DRAIN);
     assign result_valid = result_q;
+    assign result_fail  = fail_q & {18{result_q}};
+    assign fail_any     = |result_fail;
     assign refused      = refused_q;
-    assign fail         = fail_q;
-    assign fail_any     = |fail_q;
+    assign fail         = fail_q & {18{~refused_q}};
 
     assign bist_en     = bist_en_q;
     assign bist_we     = bist_we_q;
diff -ruN a/rtl/scd_reset_pipe.v b/rtl/scd_reset_pipe.v
--- a/rtl/scd_reset_pipe.v
+++ b/rtl/scd_reset_pipe.v
@@ -17,7 +17,7 @@
     end
 
     // Report the domain running once the strips have left reset, and stop at once on reset.
-    // The register file gates its write ready with this flop, so it must take the asynchronous assertion.
+    // The register file samples this flop at aclk edges to hold its write readies low.
     always @(posedge clk or negedge rst_n_sync) begin
         if (!rst_n_sync) begin
             running_q <= 1'b0;
diff -ruN a/rtl/scd_sun_seq.v b/rtl/scd_sun_seq.v
--- a/rtl/scd_sun_seq.v
+++ b/rtl/scd_sun_seq.v
@@ -62,6 +62,9 @@
     reg         active_q;
     reg [7:0]   base_q;
     reg [10:0]  sweep_count_q;
+    reg         wait_q;
+    reg [27:0]  wait_sweep_q;
+    reg [7:0]   wait_base_q;
 
     reg [2:0]   fetch_q;
     reg [2:0]   fetch_table_q;
@@ -89,9 +92,13 @@
     wire        table_switch;
     wire        prefetch;
     wire        prefetch_late;
+    wire        row_request;
+    wire        hold_free;
     wire        row_sweep_start;
     wire        prime_sweep_start;
     wire [7:0]  row_base;
+    wire [27:0] start_sweep;
+    wire [7:0]  start_base;
     wire        start_axis;
     wire [63:0] fetched_word;
     wire        write0;
@@ -231,9 +238,34 @@
 
     // Start the priming sweep with line 0's word and a row sweep at line 8R+1
     assign prime_sweep_start = prime_q[2];
-    assign row_sweep_start   = sol_taken & (sol_line[2:0] == 3'd1) & (sweep_count_q == 11'd0);
+    assign row_request       = sol_taken & (sol_line[2:0] == 3'd1);
     assign row_base          = sol_line[10:3] + 8'd1;
 
+    // Keep a row sweep that meets a running hold until the hold ends, the latest one only
+    assign hold_free = sweep_count_q == 11'd0;
+
+    always @(posedge clk) begin
+        if (!rst_n || scene_end || scene_start || mbist_clear) begin
+            wait_q <= 1'b0;
+        end else if (row_request && !hold_free) begin
+            wait_q <= 1'b1;
+        end else if (hold_free) begin
+            wait_q <= 1'b0;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (row_request) begin
+            wait_sweep_q <= sun_next_q[63:36];
+            wait_base_q  <= row_base;
+        end
+    end
+
+    // Run the waiting sweep in the first cycle after the hold, unless a line 8R+1 starts then
+    assign row_sweep_start = (row_request | wait_q) & hold_free;
+    assign start_sweep     = row_request ? sun_next_q[63:36] : wait_sweep_q;
+    assign start_base      = row_request ? row_base : wait_base_q;
+
     always @(posedge clk) begin
         if (!rst_n) begin
             sun_start_q <= 1'b0;
@@ -245,7 +277,7 @@
     end
 
     // Hold the word as long as the last strip sweeps along its axis
-    assign start_axis = prime_sweep_start ? sram_rdata0[36] : sun_next_q[36];
+    assign start_axis = prime_sweep_start ? sram_rdata0[36] : start_sweep[0];
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -261,7 +293,7 @@
         if (!rst_n || scene_end || scene_start || mbist_clear) begin
             base_q <= 8'd0;
         end else if (row_sweep_start) begin
-            base_q <= row_base;
+            base_q <= start_base;
         end
     end
 
@@ -274,8 +306,8 @@
             sun_sweep_q <= sram_rdata0[63:36];
             sun_base_q  <= 5'd0;
         end else if (row_sweep_start) begin
-            sun_sweep_q <= sun_next_q[63:36];
-            sun_base_q  <= row_base[4:0];
+            sun_sweep_q <= start_sweep;
+            sun_base_q  <= start_base[4:0];
         end
     end
 
diff -ruN a/rtl/scd_tag_fifo.v b/rtl/scd_tag_fifo.v
--- a/rtl/scd_tag_fifo.v
+++ b/rtl/scd_tag_fifo.v
@@ -9,38 +9,50 @@
     output wire [31:0] head_tag
 );
 
-    localparam DEPTH = 4;
-
-    reg  [2:0]  write_pointer_q;
-    reg  [2:0]  read_pointer_q;
+    // Hold 23 tags, because one-beat lines back to back keep 22 line starts between the push, one
+    // cycle after the west edge, and the pop, 23 cycles after it, and the next push comes before
+    // the pop in the cycle that they share.
+    localparam DEPTH = 23;
+    localparam [4:0] LAST = DEPTH - 1;
+
+    reg  [4:0]  write_pointer_q;
+    reg         write_lap_q;
+    reg  [4:0]  read_pointer_q;
+    reg         read_lap_q;
     wire [31:0] entry_value [0:DEPTH-1];
     wire [DEPTH-1:0] entry_clock;
     wire [DEPTH-1:0] entry_select;
+    wire        empty;
     wire        full;
     wire        write;
 
-    // Drop the tag of a line that finds the queue full, since only lines far shorter than the pipeline can fill it
-    assign full  = (write_pointer_q[1:0] == read_pointer_q[1:0]) && (write_pointer_q[2] != read_pointer_q[2]);
+    // Drop a push that finds the queue full, which the depth above leaves no line to do
+    assign empty = (write_pointer_q == read_pointer_q) && (write_lap_q == read_lap_q);
+    assign full  = (write_pointer_q == read_pointer_q) && (write_lap_q != read_lap_q);
     assign write = push & ~full;
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            write_pointer_q <= 3'd0;
+            write_pointer_q <= 5'd0;
+            write_lap_q     <= 1'b0;
         end else if (write) begin
-            write_pointer_q <= write_pointer_q + 3'd1;
+            write_pointer_q <= (write_pointer_q == LAST) ? 5'd0 : write_pointer_q + 5'd1;
+            write_lap_q     <= write_lap_q ^ (write_pointer_q == LAST);
         end
     end
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            read_pointer_q <= 3'd0;
-        end else if (pop && write_pointer_q != read_pointer_q) begin
-            read_pointer_q <= read_pointer_q + 3'd1;
+            read_pointer_q <= 5'd0;
+            read_lap_q     <= 1'b0;
+        end else if (pop && !empty) begin
+            read_pointer_q <= (read_pointer_q == LAST) ? 5'd0 : read_pointer_q + 5'd1;
+            read_lap_q     <= read_lap_q ^ (read_pointer_q == LAST);
         end
     end
 
     // Store each entry behind its own clock gate
-    assign entry_select = write ? (4'd1 << write_pointer_q[1:0]) : 4'd0;
+    assign entry_select = write ? ({{(DEPTH-1){1'b0}}, 1'b1} << write_pointer_q) : {DEPTH{1'b0}};
 
     genvar index;
     generate
@@ -62,6 +74,6 @@
         end
     endgenerate
 
-    assign head_tag = entry_value[read_pointer_q[1:0]];
+    assign head_tag = entry_value[read_pointer_q];
 
 endmodule
diff -ruN a/rtl/scd_tap.v b/rtl/scd_tap.v
--- a/rtl/scd_tap.v
+++ b/rtl/scd_tap.v
@@ -178,7 +178,8 @@
         end
     end
 
-    // Copy the result when the synchronized done rises, since it stays still while done is high
+    // Copy the result when the synchronized done rises. The result holds still from done's rise
+    // until the next test ends, also when rst_n clears done before the TAP has seen it.
     always @(posedge tck or negedge rst_n) begin
         if (!rst_n) begin
             done_copy_q    <= 1'b0;
