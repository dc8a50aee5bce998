--- a/tb/handoff_delay_tb.sv
+++ b/tb/handoff_delay_tb.sv
@@ -1,5 +1,6 @@
 // Hand-off timing bench
 `timescale 1ns / 1ps
+`include "scd_lanes.vh"
 
 module handoff_delay_tb;
 
@@ -9,10 +10,10 @@
     int handoffs = 0;
 
     // Copy strip 1's hand-off inputs two cycles late, one cycle behind its own input registers
-    logic [63:0] north_max_late [0:1];
-    logic [3:0]  north_valid_late [0:1];
-    logic [63:0] south_max_late [0:1];
-    logic [3:0]  south_valid_late [0:1];
+    logic [16*`SCD_LANES-1:0] north_max_late [0:1];
+    logic [`SCD_LANES-1:0]    north_valid_late [0:1];
+    logic [16*`SCD_LANES-1:0] south_max_late [0:1];
+    logic [`SCD_LANES-1:0]    south_valid_late [0:1];
 
     always @(posedge bench.clk) begin
         north_max_late[0] <= bench.dut.u_strip1.hn_max_in;
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -1,5 +1,6 @@
 // Scan shift through every chain
 `timescale 1ns / 1ps
+`include "scd_lanes.vh"
 
 module scan_shift_tb;
 
@@ -95,12 +96,12 @@
         .bist_expect  (1'b0),
         .bist_clear   (1'b0),
         .bist_fail    (),
-        .hn_max_in    (64'd0),
-        .hn_valid_in  (4'd0),
+        .hn_max_in    ({16*`SCD_LANES{1'b0}}),
+        .hn_valid_in  ({`SCD_LANES{1'b0}}),
         .hn_max_out   (),
         .hn_valid_out (),
-        .hs_max_in    (64'd0),
-        .hs_valid_in  (4'd0),
+        .hs_max_in    ({16*`SCD_LANES{1'b0}}),
+        .hs_valid_in  ({`SCD_LANES{1'b0}}),
         .hs_max_out   (),
         .hs_valid_out (),
         .scan_en      (scan_en),
--- a/tb/xcheck_strip_tb.v
+++ b/tb/xcheck_strip_tb.v
@@ -1,5 +1,6 @@
 // Four-state reset check of the strip
 `timescale 1ns / 1ps
+`include "scd_lanes.vh"
 
 module xcheck_strip_tb;
 
@@ -11,12 +12,12 @@
     wire [27:0] cl_data;
     wire dem_ready;
     wire [3:0] bist_fail;
-    wire [63:0] hn_max_out;
-    wire [3:0] hn_valid_out;
-    wire [63:0] hs_max_out;
-    wire [3:0] hs_valid_out;
+    wire [16*`SCD_LANES-1:0] hn_max_out;
+    wire [`SCD_LANES-1:0] hn_valid_out;
+    wire [16*`SCD_LANES-1:0] hs_max_out;
+    wire [`SCD_LANES-1:0] hs_valid_out;
     wire [7:0] scan_out;
-    wire [14:0] controls;
+    wire [2*`SCD_LANES+7:0] controls;
     integer unknown_cycles;
 
     // Leave every data input unknown, so that only the reset can clear the controls
@@ -52,12 +53,12 @@
         .bist_expect  (1'bx),
         .bist_clear   (1'b0),
         .bist_fail    (bist_fail),
-        .hn_max_in    ({64{1'bx}}),
-        .hn_valid_in  (4'd0),
+        .hn_max_in    ({16*`SCD_LANES{1'bx}}),
+        .hn_valid_in  ({`SCD_LANES{1'b0}}),
         .hn_max_out   (hn_max_out),
         .hn_valid_out (hn_valid_out),
-        .hs_max_in    ({64{1'bx}}),
-        .hs_valid_in  (4'd0),
+        .hs_max_in    ({16*`SCD_LANES{1'bx}}),
+        .hs_valid_in  ({`SCD_LANES{1'b0}}),
         .hs_max_out   (hs_max_out),
         .hs_valid_out (hs_valid_out),
         .scan_en      (1'b0),
