--- a/tb/scd_tb_runs.svh
+++ b/tb/scd_tb_runs.svh
@@ -345,12 +345,15 @@
         wait_ready();
 
         // Full lines start each row, one-beat lines fill the rest
+        // Each one-beat line is followed by 180 idle cycles, so that line 8R+8 starts 1,267 cycles
+        // after line 8R+1, once a two-lane sweep has captured its last shadow bit and left the
+        // banks (specification, section Sweep end and row swap).
         for (line = 0; line < 1032; line++) begin
             if (line % 8 == 0)
                 send_line(512, 511, 0, 5);
             else
                 send_line(1, 0, 0, 5);
-            pixel_idle(line % 8 == 0 ? 8 : 111);
+            pixel_idle(line % 8 == 0 ? 8 : 180);
 
             // A write to the active table is refused
             if (line == 20) begin
--- a/tb/scd_tb_scene.svh
+++ b/tb/scd_tb_scene.svh
@@ -17,7 +17,7 @@
     localparam logic [11:0] A_SUN_HI = 12'h038;
     localparam logic [11:0] A_SUN_DONE = 12'h03C;
     localparam logic [11:0] A_MBIST_FAIL = 12'h040;
-    localparam logic [31:0] ID_VALUE = 32'h5CD0_0204;
+    localparam logic [31:0] ID_VALUE = 32'h5CD0_0302;
 
     localparam int E_EARLY = 0;
     localparam int E_LINE_LENGTH = 1;
--- a/tb/scd_tb_tap.svh
+++ b/tb/scd_tb_tap.svh
@@ -3,7 +3,7 @@
     localparam logic [3:0] IR_IDCODE = 4'b0001;
     localparam logic [3:0] IR_MBIST = 4'b1000;
     localparam logic [3:0] IR_BYPASS = 4'b1111;
-    localparam logic [31:0] IDCODE = 32'h25CD_0001;
+    localparam logic [31:0] IDCODE = 32'h35CD_0001;
 
     // Set while trst_n is low and for two tck edges after, when the host holds TMS at 1
     bit tap_hold = 0;
