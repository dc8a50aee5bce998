--- a/model/scd_model_pkg.sv
+++ b/model/scd_model_pkg.sv
@@ -93,6 +93,12 @@
         return 3'd0;
     endfunction
 
+    // Test raw green, NIR and SWIR for full scale
+    function automatic bit saturated(input logic [47:0] pixel);
+        /* verilator no_inline_task */
+        return pixel[11:0] == 12'd4095 || pixel[23:12] == 12'd4095 || pixel[35:24] == 12'd4095;
+    endfunction
+
     // Give one output lane: {class, corrected green, corrected NIR}
     function automatic logic [27:0] lane_out(input logic [63:0] post, input logic [35:0] sun_vec, input logic [47:0] pixel,
                                              input logic [47:0] thresh, input bit shadow);
@@ -102,6 +108,10 @@
 
         bands = correct(post, sun_vec, pixel);
         code = class_code(bands[11:0], bands[23:12], bands[35:24], pixel[47:36], thresh);
+
+        // Put the saturated code ahead of every other
+        if (saturated(pixel))
+            code = 3'd5;
         return {shadow, code, bands[11:0], bands[23:12]};
     endfunction
 
