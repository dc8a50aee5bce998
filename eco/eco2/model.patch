--- a/model/scd_model_pkg.sv
+++ b/model/scd_model_pkg.sv
@@ -112,7 +112,9 @@
         // Put the saturated code ahead of every other
         if (saturated(pixel))
             code = 3'd5;
-        return {shadow, code, bands[11:0], bands[23:12]};
+
+        // Clear the shadow bit of a saturated pixel, which is directly lit
+        return {shadow && !saturated(pixel), code, bands[11:0], bands[23:12]};
     endfunction
 
     // Step one running maximum: returns the shadow flag and updates the maximum
