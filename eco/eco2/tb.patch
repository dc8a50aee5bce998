--- a/tb/scd_tb_axi.svh
+++ b/tb/scd_tb_axi.svh
@@ -232,3 +232,95 @@
     task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
         axi_transfer(0, addr, 32'h0, 4'h0, data, resp);
     endtask
+
+    // Read a register while the response of an earlier read waits with rready low
+    // The second address goes out only once the first response is offered, so its handshake
+    // completes while that response waits.
+    task automatic axi_read_behind(input logic [11:0] first_addr, input logic [31:0] first_value, input logic [11:0] second_addr,
+                                   input logic [31:0] second_value, input string what);
+        logic [31:0] waiting;
+        logic [31:0] second_data;
+        bit accepted;
+        int waited;
+        int beats;
+        int errors_before;
+
+        while (axi_busy)
+            @(posedge aclk);
+        axi_busy = 1;
+        axi_claim();
+        errors_before = errors;
+
+        // Hand over the first address with rready low
+        s_axi_rready <= #(EDGE_SKEW) 0;
+        s_axi_arvalid <= #(EDGE_SKEW) 1;
+        s_axi_araddr <= #(EDGE_SKEW) first_addr;
+        waited = 0;
+        do begin
+            @(posedge aclk);
+            waited++;
+        end while (!(s_axi_arvalid && s_axi_arready) && waited < AXI_TIMEOUT);
+        s_axi_arvalid <= #(EDGE_SKEW) 0;
+
+        // Wait for its response
+        while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
+            @(posedge aclk);
+            waited++;
+        end
+        waiting = s_axi_rdata;
+        if (s_axi_rvalid !== 1'b1)
+            fail($sformatf("%s: read of 0x%03x got no response", what, first_addr));
+        else if (waiting !== first_value || s_axi_rresp !== OKAY)
+            fail($sformatf("%s: read of 0x%03x gave 0x%08x with %0d, expected 0x%08x", what, first_addr, waiting, s_axi_rresp,
+                           first_value));
+
+        // Hand over the second address while the response waits
+        s_axi_arvalid <= #(EDGE_SKEW) 1;
+        s_axi_araddr <= #(EDGE_SKEW) second_addr;
+        accepted = 0;
+        waited = 0;
+        while (!accepted && waited < AXI_TIMEOUT) begin
+            @(posedge aclk);
+            waited++;
+            accepted = s_axi_arvalid && s_axi_arready;
+            if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== waiting || s_axi_rresp !== OKAY)
+                fail($sformatf("%s: the waiting response changed to 0x%08x with %0d (rvalid %b) before the read of 0x%03x was accepted",
+                               what, s_axi_rdata, s_axi_rresp, s_axi_rvalid, second_addr));
+        end
+        s_axi_arvalid <= #(EDGE_SKEW) 0;
+        if (!accepted)
+            fail($sformatf("%s: read of 0x%03x not accepted while the response of 0x%03x waited", what, second_addr, first_addr));
+
+        // Keep the response waiting while the second read is pending
+        repeat (8) begin
+            @(posedge aclk);
+            if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== waiting || s_axi_rresp !== OKAY)
+                fail($sformatf("%s: the waiting response of 0x%03x changed to 0x%08x with %0d (rvalid %b) after the read of 0x%03x was accepted",
+                               what, first_addr, s_axi_rdata, s_axi_rresp, s_axi_rvalid, second_addr));
+        end
+
+        // Take both responses in order
+        s_axi_rready <= #(EDGE_SKEW) 1;
+        beats = 0;
+        waited = 0;
+        while (beats < 2 && waited < AXI_TIMEOUT) begin
+            @(posedge aclk);
+            waited++;
+            if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
+                if (beats == 0 && (s_axi_rdata !== first_value || s_axi_rresp !== OKAY))
+                    fail($sformatf("%s: first response 0x%08x with %0d, expected 0x%08x", what, s_axi_rdata, s_axi_rresp, first_value));
+                if (beats == 1 && (s_axi_rdata !== second_value || s_axi_rresp !== OKAY))
+                    fail($sformatf("%s: second response 0x%08x with %0d from 0x%03x, expected 0x%08x", what, s_axi_rdata, s_axi_rresp,
+                                   second_addr, second_value));
+                if (beats == 1)
+                    second_data = s_axi_rdata;
+                beats++;
+            end
+        end
+        if (beats < 2)
+            fail($sformatf("%s: %0d of 2 responses taken after rready rose", what, beats));
+        else if (errors == errors_before)
+            $display("[%0t] %s: 0x%08x waited with rready low, 0x%08x followed", $time, what, waiting, second_data);
+        axi_release();
+        axi_busy = 0;
+    endtask
--- a/tb/scd_tb_runs.svh
+++ b/tb/scd_tb_runs.svh
@@ -122,7 +122,8 @@
 
     // Print the saturated lanes predicted and compared so far
     task automatic print_saturated(input string what);
-        $display("[%0t] %s: %0d saturated lanes compared", $time, what, saturated_checked);
+        $display("[%0t] %s: %0d saturated lanes compared, %0d of them on shadowed posts", $time, what, saturated_checked,
+                 saturated_shadow_checked);
         $display("    predicted over land %0d, snow %0d, cloud %0d, water %0d, bright warm %0d", saturated_by_code[0],
                  saturated_by_code[1], saturated_by_code[2], saturated_by_code[3], saturated_by_code[4]);
         $display("    in shadow %0d %0d %0d %0d and sunlit %0d %0d %0d %0d in lanes 0 to 3, %0d clear lanes clipped to full scale",
@@ -212,6 +213,8 @@
             fail("bench: no clear pixel had a corrected band clipped to full scale");
         if (saturated_checked == 0)
             fail("no saturated pixel was compared");
+        if (saturated_shadow_checked == 0)
+            fail("no saturated pixel on a shadowed post was compared");
     endtask
 
     //------------------------------------------------------------------
@@ -462,17 +465,61 @@
         check_errors(what, '0);
     endtask
 
-    task automatic run_mbist();
+    // Read the identification at the TAP and the register file
+    task automatic check_identification();
+        logic [63:0] pattern;
+        logic [63:0] captured;
         logic [20:0] tap_status;
-        logic [31:0] status;
+        logic [31:0] id_full;
+        logic [11:0] nir_saved;
 
-        // Identification and bypass
+        // Read IDCODE after the TAP reset
         tap_reset();
         tap_check_idcode("after the TAP reset");
+
+        // Shift a pattern through IDCODE with a pause after 16 bits
+        // The pause holds TDI bit 13 in bit 29, once at 0 and once at 1.
+        pattern = 64'h0000_0000_C3A5_5A3C;
+        for (int pass = 0; pass < 2; pass++) begin
+            tap_instruction(IR_IDCODE);
+            tap_shift_paused(0, 64, 16, pattern, captured);
+            if (captured[31:0] !== IDCODE || captured[63:32] !== pattern[31:0])
+                fail($sformatf("IDCODE shift of 0x%08x read 0x%08x and then 0x%08x, expected 0x%08x and then the pattern",
+                               pattern[31:0], captured[31:0], captured[63:32], IDCODE));
+            pattern = ~pattern;
+        end
+
+        // Read BYPASS and the idle MBIST register
         tap_check_bypass();
+        tap_instruction(IR_MBIST);
+        tap_mbist_status(0, tap_status);
+        if (tap_status !== 21'h0)
+            fail($sformatf("MBIST register before any test read 0x%06x, expected 0", tap_status));
+        else
+            $display("[%0t] MBIST register before any test 0x%06x", $time, tap_status);
         tap_instruction(IR_IDCODE);
         tap_check_idcode("IDCODE instruction");
-        axi_read_expect(A_ID, 32'hffff_ff00, ID_VALUE, "ID");
+
+        // Read ID
+        id_full = {ID_VALUE[31:8], 8'(lanes)};
+        axi_read_expect(A_ID, 32'hffff_ffff, id_full, "ID");
+
+        // Read ID behind a THR_NIR response that waits, and the other way round
+        // THR_NIR bits 9 and 8 hold the opposite of the ID revision's, so that a change of the
+        // waiting response in either bit shows.
+        nir_saved = thresh_model[23:12];
+        axi_write_expect(A_THR_NIR, 32'h1a5, OKAY, "THR_NIR");
+        axi_read_behind(A_THR_NIR, 32'h1a5, A_ID, id_full, "ID behind THR_NIR");
+        axi_read_behind(A_ID, id_full, A_THR_NIR, 32'h1a5, "THR_NIR behind ID");
+        axi_write_expect(A_THR_NIR, 32'(nir_saved), OKAY, "THR_NIR restored");
+    endtask
+
+    task automatic run_mbist();
+        logic [20:0] tap_status;
+        logic [31:0] status;
+
+        // Identification and bypass
+        check_identification();
 
         // All 18 macros, with beats during the test
         mbist_with_traffic(0, "first MBIST");
--- a/tb/scd_tb_scene.svh
+++ b/tb/scd_tb_scene.svh
@@ -17,7 +17,7 @@
     localparam logic [11:0] A_SUN_HI = 12'h038;
     localparam logic [11:0] A_SUN_DONE = 12'h03C;
     localparam logic [11:0] A_MBIST_FAIL = 12'h040;
-    localparam logic [31:0] ID_VALUE = 32'h5CD0_0104;
+    localparam logic [31:0] ID_VALUE = 32'h5CD0_0204;
 
     localparam int E_EARLY = 0;
     localparam int E_LINE_LENGTH = 1;
@@ -75,6 +75,7 @@
     int saturated_sunlit [0:3] = '{0, 0, 0, 0};
     int clipped_clear = 0;
     longint saturated_checked = 0;
+    longint saturated_shadow_checked = 0;
 
     // Start of the latest sweep, as a range of cycles, and the end of the last rst_n
     longint sweep_first = -100000;
@@ -100,6 +101,7 @@
         bit optional;
         int line;
         int beat;
+        logic [3:0] saturated_in_shadow;
     } expected_t;
 
     expected_t expected_queue [$];
@@ -512,6 +514,7 @@
         item.optional = 0;
         item.line = line_index - 1;
         item.beat = beat_index;
+        item.saturated_in_shadow = '0;
         for (int lane = 0; lane < 4; lane++) begin
             column = 64 * lane + post;
             post_word = corrector_row[column];
@@ -524,9 +527,10 @@
             if (scd_model_pkg::saturated(data[48 * lane +: 48])) begin
                 bands = scd_model_pkg::correct(post_word, line_word[35:0], data[48 * lane +: 48]);
                 saturated_by_code[scd_model_pkg::class_code(bands[11:0], bands[23:12], bands[35:24], data[48 * lane + 36 +: 12], line_thresh)]++;
-                if (shadow)
+                if (shadow) begin
                     saturated_shadow[lane]++;
-                else
+                    item.saturated_in_shadow[lane] = 1;
+                end else
                     saturated_sunlit[lane]++;
             end
 
@@ -584,9 +588,17 @@
                 fail("out_valid with no beat expected");
             else if (!item.optional) begin
                 beats_checked++;
-                for (int lane = 0; lane < 4; lane++)
+                for (int lane = 0; lane < 4; lane++) begin
                     if (out_data[28 * lane + 24 +: 3] == 3'd5 && out_data[28 * lane +: 28] === item.data[28 * lane +: 28])
                         saturated_checked++;
+
+                    // Check a saturated lane on a shadowed post for class 0x5, with the shadow bit clear
+                    if (item.saturated_in_shadow[lane] && out_data[28 * lane + 24 +: 4] !== 4'h5)
+                        fail($sformatf("line %0d beat %0d lane %0d: saturated pixel on a shadowed post has class %h, expected 5",
+                                       item.line, item.beat, lane, out_data[28 * lane + 24 +: 4]));
+                    else if (item.saturated_in_shadow[lane])
+                        saturated_shadow_checked++;
+                end
                 if (latency_seen < 0)
                     latency_seen = latency;
                 else if (latency != latency_seen)
--- a/tb/scd_tb_tap.svh
+++ b/tb/scd_tb_tap.svh
@@ -3,7 +3,7 @@
     localparam logic [3:0] IR_IDCODE = 4'b0001;
     localparam logic [3:0] IR_MBIST = 4'b1000;
     localparam logic [3:0] IR_BYPASS = 4'b1111;
-    localparam logic [31:0] IDCODE = 32'h15CD_0001;
+    localparam logic [31:0] IDCODE = 32'h25CD_0001;
 
     // Set while trst_n is low and for two tck edges after, when the host holds TMS at 1
     bit tap_hold = 0;
