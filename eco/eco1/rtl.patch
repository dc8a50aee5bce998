--- a/rtl/scd_illum.v
+++ b/rtl/scd_illum.v
@@ -28,6 +28,7 @@
     output wire [11:0]   band_nir,
     output wire [11:0]   band_swir,
     output wire          band_cold,
+    output wire          band_sat,
     output wire [35:0]   line_limits
 );
 
@@ -237,7 +238,7 @@
 
     wire [11:0] cold_limit = px_sol ? cfg_thresh[35:24] : line_thresh_q[35:24];
 
-    // Pick stage: register the beat with its post and the cold test
+    // Pick stage: register the beat with its post, the cold test and the saturation test
     reg         pick_valid_q;
     reg         pick_sol_q;
     reg         pick_eol_q;
@@ -246,6 +247,7 @@
     reg  [47:0] pick_fields_q;
     reg  [35:0] pick_bands_q;
     reg         pick_cold_q;
+    reg         pick_sat_q;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -266,6 +268,7 @@
         pick_fields_q <= post;
         pick_bands_q <= px_data[35:0];
         pick_cold_q <= px_data[47:36] < cold_limit;
+        pick_sat_q <= (px_data[11:0] == 12'd4095) | (px_data[23:12] == 12'd4095) | (px_data[35:24] == 12'd4095);
     end
 
     // Sun vector of the line, taken with its first beat; the pick stage is one cycle behind the
@@ -300,6 +303,7 @@
     reg         [11:0] dot1_num_q;
     reg         [35:0] dot1_bands_q;
     reg                dot1_cold_q;
+    reg                dot1_sat_q;
     wire signed [13:0] sun_sum = $signed({{2{sun_q[35]}}, sun_q[35:24]}) + $signed({2'b00, pick_fields_q[47:36]});
     wire        [11:0] sun_num = sun_sum[13] ? 12'd0 : sun_sum[12] ? 12'd4095 : sun_sum[11:0];
 
@@ -329,6 +333,7 @@
         dot1_num_q <= sun_num;
         dot1_bands_q <= pick_bands_q;
         dot1_cold_q <= pick_cold_q;
+        dot1_sat_q <= pick_sat_q;
     end
 
     // Dot product stage 2: the three products, each from its two halves
@@ -344,6 +349,7 @@
     reg         [11:0] dot2_num_q;
     reg         [35:0] dot2_bands_q;
     reg                dot2_cold_q;
+    reg                dot2_sat_q;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -375,6 +381,7 @@
         dot2_num_q <= dot1_num_q;
         dot2_bands_q <= dot1_bands_q;
         dot2_cold_q <= dot1_cold_q;
+        dot2_sat_q <= dot1_sat_q;
     end
 
     // Dot product stage 3: sum of the products and of C in units of 1/1024, so that bits 25 to 10
@@ -388,6 +395,7 @@
     reg         [11:0] dot3_num_q;
     reg         [35:0] dot3_bands_q;
     reg                dot3_cold_q;
+    reg                dot3_sat_q;
     wire signed [25:0] dot_total = {{2{dot2_x_q[23]}}, dot2_x_q} + {{2{dot2_y_q[23]}}, dot2_y_q}
                                  + {{2{dot2_z_q[23]}}, dot2_z_q} + {4'd0, dot2_c_q, 10'd0};
 
@@ -411,6 +419,7 @@
         dot3_num_q <= dot2_num_q;
         dot3_bands_q <= dot2_bands_q;
         dot3_cold_q <= dot2_cold_q;
+        dot3_sat_q <= dot2_sat_q;
     end
 
     // Denominator: cos i + C, held between 128 and 4095
@@ -423,6 +432,7 @@
     reg         [11:0] den_num_q;
     reg         [35:0] den_bands_q;
     reg                den_cold_q;
+    reg                den_sat_q;
     wire               den_low = dot3_sum_q[15] || dot3_sum_q[14:7] == 8'd0;
     wire               den_high = !dot3_sum_q[15] && dot3_sum_q[14:12] != 3'd0;
 
@@ -446,6 +456,7 @@
         den_num_q <= dot3_num_q;
         den_bands_q <= dot3_bands_q;
         den_cold_q <= dot3_cold_q;
+        den_sat_q <= dot3_sat_q;
     end
 
     // Reciprocal, six stages
@@ -465,6 +476,7 @@
     reg  [RECIP_STAGES-1:0] recip_eol_q;
     reg  [RECIP_STAGES-1:0] recip_row_q;
     reg  [RECIP_STAGES-1:0] recip_cold_q;
+    reg  [RECIP_STAGES-1:0] recip_sat_q;
     reg  [5:0]              recip_post_q [0:RECIP_STAGES-1];
     reg  [11:0]             recip_num_q [0:RECIP_STAGES-1];
     reg  [35:0]             recip_bands_q [0:RECIP_STAGES-1];
@@ -486,6 +498,7 @@
 
     always @(posedge clk) begin
         recip_cold_q <= {recip_cold_q[RECIP_STAGES-2:0], den_cold_q};
+        recip_sat_q <= {recip_sat_q[RECIP_STAGES-2:0], den_sat_q};
         recip_post_q[0] <= den_post_q;
         recip_num_q[0] <= den_num_q;
         recip_bands_q[0] <= den_bands_q;
@@ -506,6 +519,7 @@
     reg  [18:0] factor1_high_q;
     reg  [35:0] factor1_bands_q;
     reg         factor1_cold_q;
+    reg         factor1_sat_q;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -527,6 +541,7 @@
         factor1_high_q <= recip_num_q[RECIP_STAGES-1] * recip[13:7];
         factor1_bands_q <= recip_bands_q[RECIP_STAGES-1];
         factor1_cold_q <= recip_cold_q[RECIP_STAGES-1];
+        factor1_sat_q <= recip_sat_q[RECIP_STAGES-1];
     end
 
     // Factor stage 2: sum, scale to Q2.10 and saturate
@@ -538,6 +553,7 @@
     reg  [11:0] factor2_q;
     reg  [35:0] factor2_bands_q;
     reg         factor2_cold_q;
+    reg         factor2_sat_q;
     wire [25:0] factor_product = {7'd0, factor1_low_q} + {factor1_high_q, 7'd0};
 
     always @(posedge clk) begin
@@ -559,6 +575,7 @@
         factor2_q <= (factor_product[25:22] != 4'd0) ? 12'd4095 : factor_product[21:10];
         factor2_bands_q <= factor1_bands_q;
         factor2_cold_q <= factor1_cold_q;
+        factor2_sat_q <= factor1_sat_q;
     end
 
     // Band stage 1: green, NIR and SWIR times the factor, in two halves
@@ -570,6 +587,7 @@
     reg  [17:0] band1_low_q [0:2];
     reg  [17:0] band1_high_q [0:2];
     reg         band1_cold_q;
+    reg         band1_sat_q;
     integer     band;
 
     always @(posedge clk) begin
@@ -589,6 +607,7 @@
     always @(posedge clk) begin
         band1_post_q <= factor2_post_q;
         band1_cold_q <= factor2_cold_q;
+        band1_sat_q <= factor2_sat_q;
         for (band = 0; band < 3; band = band + 1) begin
             band1_low_q[band] <= factor2_bands_q[12*band +: 12] * factor2_q[5:0];
             band1_high_q[band] <= factor2_bands_q[12*band +: 12] * factor2_q[11:6];
@@ -603,6 +622,7 @@
     reg  [5:0]  band2_post_q;
     reg  [11:0] band2_value_q [0:2];
     reg         band2_cold_q;
+    reg         band2_sat_q;
     reg  [23:0] band_product [0:2];
 
     always @(*) begin
@@ -628,6 +648,7 @@
     always @(posedge clk) begin
         band2_post_q <= band1_post_q;
         band2_cold_q <= band1_cold_q;
+        band2_sat_q <= band1_sat_q;
         for (band = 0; band < 3; band = band + 1) begin
             band2_value_q[band] <= (band_product[band][23:22] != 2'd0) ? 12'd4095 : band_product[band][21:10];
         end
@@ -642,5 +663,6 @@
     assign band_nir = band2_value_q[1];
     assign band_swir = band2_value_q[2];
     assign band_cold = band2_cold_q;
+    assign band_sat = band2_sat_q;
 
 endmodule
--- a/rtl/scd_classify.v
+++ b/rtl/scd_classify.v
@@ -12,6 +12,7 @@
     input  wire [11:0]   band_nir,
     input  wire [11:0]   band_swir,
     input  wire          band_cold,
+    input  wire          band_sat,
     input  wire [35:0]   line_limits,
     input  wire [63:0]   shadow_row,
     output wire          row_swap,
@@ -50,6 +51,7 @@
     reg                test1_nir_q;
     reg                test1_bright_q;
     reg                test1_cold_q;
+    reg                test1_sat_q;
     reg         [11:0] test1_green_q;
     reg         [11:0] test1_nir_value_q;
     reg  signed [11:0] ndsi_limit_q;
@@ -75,6 +77,7 @@
         test1_nir_q <= band_nir > limit_nir;
         test1_bright_q <= band_green > limit_bright;
         test1_cold_q <= band_cold;
+        test1_sat_q <= band_sat;
         test1_green_q <= band_green;
         test1_nir_value_q <= band_nir;
     end
@@ -108,6 +111,7 @@
     reg                test2_nir_q;
     reg                test2_bright_q;
     reg                test2_cold_q;
+    reg                test2_sat_q;
     reg         [11:0] test2_green_q;
     reg         [11:0] test2_nir_value_q;
 
@@ -132,6 +136,7 @@
         test2_nir_q <= test1_nir_q;
         test2_bright_q <= test1_bright_q;
         test2_cold_q <= test1_cold_q;
+        test2_sat_q <= test1_sat_q;
         test2_green_q <= test1_green_q;
         test2_nir_value_q <= test1_nir_value_q;
     end
@@ -148,7 +153,7 @@
     wire cloud = test2_bright_q & test2_cold_q;
     wire water = ndsi & ~test2_nir_q;
     wire bright_warm = test2_bright_q & ~test2_cold_q;
-    wire [2:0] code = snow ? 3'd1 : cloud ? 3'd2 : water ? 3'd3 : bright_warm ? 3'd4 : 3'd0;
+    wire [2:0] code = test2_sat_q ? 3'd5 : snow ? 3'd1 : cloud ? 3'd2 : water ? 3'd3 : bright_warm ? 3'd4 : 3'd0;
     wire shadow = shadow_row[test2_post_q];
 
     // Output register
--- a/rtl/scd_strip.v
+++ b/rtl/scd_strip.v
@@ -127,6 +127,7 @@
     wire [11:0]  band_nir;
     wire [11:0]  band_swir;
     wire         band_cold;
+    wire         band_sat;
     wire [35:0]  line_limits;
     wire         row_swap;
     wire [63:0]  shadow_row;
@@ -217,6 +218,7 @@
         .band_nir     (band_nir),
         .band_swir    (band_swir),
         .band_cold    (band_cold),
+        .band_sat     (band_sat),
         .line_limits  (line_limits)
     );
 
@@ -234,6 +236,7 @@
         .band_nir    (band_nir),
         .band_swir   (band_swir),
         .band_cold   (band_cold),
+        .band_sat    (band_sat),
         .line_limits (line_limits),
         .shadow_row  (shadow_row),
         .row_swap    (row_swap),
