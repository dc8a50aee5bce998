diff -ru a/rtl/scd_axi_regs.v b/rtl/scd_axi_regs.v
--- a/rtl/scd_axi_regs.v
+++ b/rtl/scd_axi_regs.v
@@ -61,7 +61,8 @@
     localparam [9:0] ADDR_SUN_DONE   = 10'd15;
     localparam [9:0] ADDR_MBIST_FAIL = 10'd16;
 
-    localparam [31:0] ID_VALUE = 32'h5CD0_0104;
+    // Revision 0x02 in bits 15 to 8; revision 0x01 stands for releases 1.0 and 1.1
+    localparam [31:0] ID_VALUE = 32'h5CD0_0204;
 
     localparam [11:0] RESET_NDSI   = 12'd410;
     localparam [11:0] RESET_NIR    = 12'd450;
diff -ru a/rtl/scd_classify.v b/rtl/scd_classify.v
--- a/rtl/scd_classify.v
+++ b/rtl/scd_classify.v
@@ -154,7 +154,8 @@
     wire water = ndsi & ~test2_nir_q;
     wire bright_warm = test2_bright_q & ~test2_cold_q;
     wire [2:0] code = test2_sat_q ? 3'd5 : snow ? 3'd1 : cloud ? 3'd2 : water ? 3'd3 : bright_warm ? 3'd4 : 3'd0;
-    wire shadow = shadow_row[test2_post_q];
+    // A saturated pixel is directly lit, whatever its post says
+    wire shadow = shadow_row[test2_post_q] & ~test2_sat_q;
 
     // Output register
     reg        out_valid_q;
diff -ru a/rtl/scd_tap.v b/rtl/scd_tap.v
--- a/rtl/scd_tap.v
+++ b/rtl/scd_tap.v
@@ -33,8 +33,9 @@
     localparam [3:0] IR_IDCODE = 4'b0001;
     localparam [3:0] IR_MBIST  = 4'b1000;
 
-    // Version 1, part number 0x5CD0, manufacturer field 0x000, bit 0 set
-    localparam [31:0] IDCODE = 32'h15CD_0001;
+    // Version 2, part number 0x5CD0, manufacturer field 0x000, bit 0 set
+    // Version 1 stands for releases 1.0 and 1.1.
+    localparam [31:0] IDCODE = 32'h25CD_0001;
 
     reg  [3:0]  state_q;
     reg  [3:0]  ir_shift_q;
