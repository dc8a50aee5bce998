--- a/tb/scd_tb.sv
+++ b/tb/scd_tb.sv
@@ -313,6 +313,7 @@
     task automatic pixel_do_line(input int beats, input int eol_at, input int gap_per_mille, input int variant);
         logic [31:0] tag;
         logic [31:0] noise;
+        logic [191:0] data;
         int line;
 
         line = lines_sent;
@@ -322,7 +323,10 @@
             noise = hash4(variant, line, beat, 11);
             if (gap_per_mille > 0 && beat > 0 && int'(noise % 1000) < gap_per_mille)
                 pixel_idle(1 + int'(noise[20:19]));
-            drive_beat(beat == 0, beat == eol_at, pixel_beat(variant, line, beat), tag);
+            data = pixel_beat(variant, line, beat);
+            if (saturation_cases)
+                data = saturation_beat(line, beat, beats - 1, data);
+            drive_beat(beat == 0, beat == eol_at, data, tag);
         end
     endtask
 
@@ -664,7 +668,16 @@
 
     initial begin
         wait (run_go);
-        if (!(test_name inside {"workload", "sweep", "scene", "sun", "mbist", "reset_clk", "reset_axi", "reset_tap", "reset_min", "errors"})) begin
+        if (test_name == "saturation") begin
+            run_saturation();
+            run_done = 1;
+        end
+    end
+
+    initial begin
+        wait (run_go);
+        if (!(test_name inside {"workload", "sweep", "scene", "sun", "mbist", "reset_clk", "reset_axi", "reset_tap", "reset_min", "errors",
+                                "saturation"})) begin
             fail($sformatf("no test named %s", test_name));
             run_done = 1;
         end
--- a/tb/scd_tb_runs.svh
+++ b/tb/scd_tb_runs.svh
@@ -86,6 +86,7 @@
         realtime window_start;
 
         variant = 1;
+        saturate_bright = 1;
         sun_plan[9] = sun_word(variant, 9, 0, 0, 0, 45, 20, 120);
         write_thresholds({12'd1500, 12'd2900, 12'd500, 12'sd380});
         prepare_scene(variant, 40);
@@ -107,11 +108,113 @@
         join
         drain_outputs();
         print_line_figures();
+        print_saturated("workload");
+        if (saturated_checked == 0)
+            fail("workload: no saturated pixel was compared");
         check_errors("workload", '0);
         axi_read_expect(A_STATUS, 32'hfff0_0001, {12'd23, 20'h1}, "line index after the workload");
     endtask
 
     //------------------------------------------------------------------
+    // Saturated pixels: the cases at full rate, in shadow, at line ends, with gaps, across a scene
+    // end and across rst_n in mid-line
+    //------------------------------------------------------------------
+
+    // Print the saturated lanes predicted and compared so far
+    task automatic print_saturated(input string what);
+        $display("[%0t] %s: %0d saturated lanes compared", $time, what, saturated_checked);
+        $display("    predicted over land %0d, snow %0d, cloud %0d, water %0d, bright warm %0d", saturated_by_code[0],
+                 saturated_by_code[1], saturated_by_code[2], saturated_by_code[3], saturated_by_code[4]);
+        $display("    in shadow %0d %0d %0d %0d and sunlit %0d %0d %0d %0d in lanes 0 to 3, %0d clear lanes clipped to full scale",
+                 saturated_shadow[0], saturated_shadow[1], saturated_shadow[2], saturated_shadow[3],
+                 saturated_sunlit[0], saturated_sunlit[1], saturated_sunlit[2], saturated_sunlit[3], clipped_clear);
+    endtask
+
+    // Load and start a scene of the saturation run
+    task automatic saturation_scene(input int variant, input string what);
+        prepare_scene(variant, 20);
+        start_scene();
+        finish_row_in_priming(variant, 100);
+        wait_ready();
+        $display("[%0t] %s: shadowed posts of pixel row 0 by lane %0d %0d %0d %0d", $time, what,
+                 $countones(shadow_rows[0][63:0]), $countones(shadow_rows[0][127:64]),
+                 $countones(shadow_rows[0][191:128]), $countones(shadow_rows[0][255:192]));
+    endtask
+
+    task automatic run_saturation();
+        int variant;
+        int waited;
+
+        // The tall row shadows most posts of pixel row 0 in lanes 0 and 1
+        variant = 13;
+        sun_plan[0] = sun_word(variant, 0, 0, 0, 0, 20, 64, 1500);
+        write_thresholds({12'd1500, 12'd2900, 12'd500, 12'sd380});
+        saturation_cases = 1;
+        saturation_scene(variant, "first scene");
+
+        // Send rows 0 and 1 at full rate and with gaps
+        send_lines(4, 0, variant);
+        $display("[%0t] four lines at full rate sent", $time);
+        send_lines(4, 300, variant);
+        $display("[%0t] four lines with gaps sent", $time);
+        send_lines(3, 0, variant);
+        drain_outputs();
+        print_saturated("rows 0 and 1");
+        check_errors("rows 0 and 1", '0);
+
+        // End the scene while the last beats of a line are in the pipeline
+        send_lines(1, 0, variant);
+        end_scene();
+        $display("[%0t] scene ended with %0d beats in the pipeline", $time, expected_queue.size());
+        if (expected_queue.size() == 0)
+            fail("bench: the scene end came after the last beat had left");
+        drain_outputs();
+        check_errors("scene end", '0);
+
+        // Reset the clk domain in the middle of the second scene's third line
+        saturation_scene(variant, "second scene");
+        fork
+            send_lines(3, 0, variant);
+            begin
+                wait_line(2);
+                repeat (200)
+                    @(posedge clk);
+                waited = 0;
+                while (!saturated_in_flight() && waited < 512) begin
+                    @(posedge clk);
+                    waited++;
+                end
+                if (!saturated_in_flight())
+                    fail("no saturated beat was in the pipeline within a line");
+                pulse_rst_n(8);
+                out_quiet = 1;
+                $display("[%0t] rst_n pulsed in line 2 with saturated beats in the pipeline", $time);
+            end
+        join
+        drain_outputs();
+        check_errors("after rst_n in mid-line", '0);
+
+        // Run a third scene after the reset, with gaps; no beat may leave before it
+        saturation_scene(variant, "third scene");
+        out_quiet = 0;
+        send_lines(3, 200, variant);
+        drain_outputs();
+        check_errors("after the reset", '0);
+        print_saturated("saturation run");
+
+        // Hold the stimulus to the cases that the run must cover
+        for (int code = 0; code < 5; code++)
+            if (saturated_by_code[code] == 0)
+                fail($sformatf("bench: no saturated pixel replaced class code %0d", code));
+        if (saturated_shadow[0] == 0 || saturated_sunlit[0] == 0)
+            fail("bench: lane 0 had no saturated pixel in shadow or none sunlit");
+        if (clipped_clear == 0)
+            fail("bench: no clear pixel had a corrected band clipped to full scale");
+        if (saturated_checked == 0)
+            fail("no saturated pixel was compared");
+    endtask
+
+    //------------------------------------------------------------------
     // Sweep geometry and window: R1 to R4, cases 2 to 4
     //------------------------------------------------------------------
     task automatic run_sweep();
--- a/tb/scd_tb_scene.svh
+++ b/tb/scd_tb_scene.svh
@@ -65,6 +65,17 @@
     bit mbist_done_model = 0;
     bit mbist_unknown = 0;
 
+    // Saturated samples over the workload's snow and cloud, and the saturation run's cases
+    bit saturate_bright = 0;
+    bit saturation_cases = 0;
+
+    // Saturated lanes predicted, by the class that they would have had and by shadow, and compared
+    int saturated_by_code [0:7] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    int saturated_shadow [0:3] = '{0, 0, 0, 0};
+    int saturated_sunlit [0:3] = '{0, 0, 0, 0};
+    int clipped_clear = 0;
+    longint saturated_checked = 0;
+
     // Start of the latest sweep, as a range of cycles, and the end of the last rst_n
     longint sweep_first = -100000;
     longint sweep_last = -100000;
@@ -244,6 +255,7 @@
         int nir;
         int swir;
         int thermal;
+        logic [31:0] extra;
 
         noise = hash4(variant, line, beat, lane + 16);
         more = mix(noise);
@@ -272,6 +284,19 @@
         thermal = 2200 + int'(noise[31:22]);
         if (noise[3])
             thermal = int'(mix(more)) & 32'hfff;
+
+        // Saturate a quarter of the snow and cloud pixels: visible and NIR over snow, any band over cloud
+        if (saturate_bright && noise[2:0] <= 3) begin
+            extra = hash4(variant, line, beat, lane + 48);
+            if (extra[1:0] == 0 && noise[2:0] == 3) begin
+                green = (extra[3:2] == 0 || extra[3:2] == 3) ? 4095 : green;
+                nir = (extra[3:2] == 1 || extra[3:2] == 3) ? 4095 : nir;
+                swir = (extra[3:2] == 2 || extra[3:2] == 3) ? 4095 : swir;
+            end else if (extra[1:0] == 0) begin
+                green = (extra[3:2] != 1) ? 4095 : green;
+                nir = (extra[3:2] != 0) ? 4095 : nir;
+            end
+        end
         return {12'(thermal), 12'(swir), 12'(nir), 12'(green)};
     endfunction
 
@@ -284,6 +309,70 @@
         return data;
     endfunction
 
+    // Give one lane of the saturation cases: each band alone at 4095 and at each one-bit step below it,
+    // all three bands at 4095, thermal alone at 4095, and all three at 4094 with thermal at 4095
+    localparam int SATURATION_CASES = 45;
+
+    function automatic logic [47:0] saturation_lane(input int index, input logic [47:0] pixel);
+        logic [11:0] bands [0:3];
+        int band;
+        int step;
+
+        // Keep the random samples clear of full scale
+        for (band = 0; band < 4; band++)
+            bands[band] = (pixel[12 * band +: 12] > 12'd4000) ? 12'd4000 : pixel[12 * band +: 12];
+
+        // Set the case's samples
+        if (index < 6)
+            bands[index / 2] = (index % 2 == 0) ? 12'd4095 : 12'd4094;
+        else if (index == 6)
+            for (band = 0; band < 3; band++)
+                bands[band] = 12'd4095;
+        else if (index == 7)
+            bands[3] = 12'd4095;
+        else if (index == 8) begin
+            for (band = 0; band < 3; band++)
+                bands[band] = 12'd4094;
+            bands[3] = 12'd4095;
+        end else begin
+            band = (index - 9) / 12;
+            step = (index - 9) % 12;
+            bands[band] = 12'd4095 ^ (12'd1 << step);
+        end
+        return {bands[3], bands[2], bands[1], bands[0]};
+    endfunction
+
+    // Put the cases on two beats of every four, so that saturated and clear pixels alternate in every
+    // stage. Lane and line shift the order. The first and last beat of a line are saturated in every
+    // lane, and their neighbours are not.
+    function automatic logic [191:0] saturation_beat(input int line, input int beat, input int last, input logic [191:0] data);
+        logic [191:0] result;
+        int order;
+        int index;
+
+        result = data;
+        order = 2 * (beat / 4) + beat % 4;
+        for (int lane = 0; lane < 4; lane++) begin
+            index = (order + 11 * lane + 5 * line) % SATURATION_CASES;
+            if (beat == 0 || beat == last)
+                index = 2 * ((lane + line) % 4);
+            else if (beat == 1 || beat == last - 1)
+                index = 9 + (order + lane + line) % 36;
+            if (beat % 4 < 2 || beat <= 1 || beat >= last - 1)
+                result[48 * lane +: 48] = saturation_lane(index, data[48 * lane +: 48]);
+        end
+        return result;
+    endfunction
+
+    // Tell whether a saturated lane is on its way through the pipeline
+    function automatic bit saturated_in_flight();
+        foreach (expected_queue[i])
+            for (int lane = 0; lane < 4; lane++)
+                if (!expected_queue[i].optional && expected_queue[i].data[28 * lane + 24 +: 3] == 3'd5)
+                    return 1;
+        return 0;
+    endfunction
+
     // Note an error bit that the design must set
     function automatic void expect_error(input int bit_index);
         errors_model[bit_index] = 1;
@@ -385,6 +474,7 @@
         int row;
         logic [63:0] post_word;
         logic [63:0] post_alt;
+        logic [35:0] bands;
         bit shadow;
 
         // Drop beats that the design must drop
@@ -429,6 +519,20 @@
             shadow = shadow_rows[row][column];
             item.data[28 * lane +: 28] = scd_model_pkg::lane_out(post_word, line_word[35:0], data[48 * lane +: 48], line_thresh, shadow);
             item.alt[28 * lane +: 28] = scd_model_pkg::lane_out(post_alt, line_word[35:0], data[48 * lane +: 48], line_thresh, shadow);
+
+            // Count saturated lanes by the class that the saturated code replaces
+            if (scd_model_pkg::saturated(data[48 * lane +: 48])) begin
+                bands = scd_model_pkg::correct(post_word, line_word[35:0], data[48 * lane +: 48]);
+                saturated_by_code[scd_model_pkg::class_code(bands[11:0], bands[23:12], bands[35:24], data[48 * lane + 36 +: 12], line_thresh)]++;
+                if (shadow)
+                    saturated_shadow[lane]++;
+                else
+                    saturated_sunlit[lane]++;
+            end
+
+            // Count clear lanes whose corrected green or NIR the factor clips to full scale
+            else if (item.data[28 * lane +: 12] == 12'd4095 || item.data[28 * lane + 12 +: 12] == 12'd4095)
+                clipped_clear++;
         end
         expected_queue.push_back(item);
         if (eol)
@@ -480,6 +584,9 @@
                 fail("out_valid with no beat expected");
             else if (!item.optional) begin
                 beats_checked++;
+                for (int lane = 0; lane < 4; lane++)
+                    if (out_data[28 * lane + 24 +: 3] == 3'd5 && out_data[28 * lane +: 28] === item.data[28 * lane +: 28])
+                        saturated_checked++;
                 if (latency_seen < 0)
                     latency_seen = latency;
                 else if (latency != latency_seen)
