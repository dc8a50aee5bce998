diff -ruN a/rtl/scd.v b/rtl/scd.v
--- a/rtl/scd.v
+++ b/rtl/scd.v
@@ -1,4 +1,6 @@
 // Snow and cloud discriminator
+`include "scd_lanes.vh"
+
 module scd (
     input  wire         clk,
     input  wire         rst_n,
@@ -52,15 +54,15 @@
     output wire [35:0]  scan_out
 );
 
-    // Ray lanes per strip and hand-off depth between strips. LANES must equal the LANES
-    // localparam of scd_horizon, because the strip takes no parameter override.
-    localparam integer LANES = 4;
+    // Ray lanes per strip and hand-off depth between strips
+    // The lane count comes from the include file that the strip reads too.
+    localparam integer LANES = `SCD_LANES;
     localparam integer HANDOFF_DEPTH = 2;
 
     // Hold the sweep word until the last strip's lanes are idle: the lane steps, the last
     // strip's skew and 8 cycles for the strip's input register, its sweep start and the lane
     // pipeline. Across track, the lane stagger and the final hand-off add LANES cycles.
-    // With four lanes this is 526 cycles along track and 722 across.
+    // With two lanes this is 1,038 cycles along track and 1,232 across.
     localparam integer SWEEP_ALONG  = 2048 / LANES + 3 * HANDOFF_DEPTH + 8;
     localparam integer SWEEP_ACROSS = 2048 / LANES + 3 * (64 + HANDOFF_DEPTH) + LANES + 8;
 
@@ -169,10 +171,10 @@
     wire [15:0]  bist_fail;
 
     // hand-off between neighbouring strips
-    wire [63:0]  north_max [1:3];
-    wire [3:0]   north_valid [1:3];
-    wire [63:0]  south_max [0:2];
-    wire [3:0]   south_valid [0:2];
+    wire [16*LANES-1:0] north_max [1:3];
+    wire [LANES-1:0]    north_valid [1:3];
+    wire [16*LANES-1:0] south_max [0:2];
+    wire [LANES-1:0]    south_valid [0:2];
 
     // Synchronize each domain's reset
     scd_reset_sync u_rst_clk (
@@ -474,8 +476,8 @@
         .bist_expect  (bist_expect),
         .bist_clear   (bist_clear),
         .bist_fail    (bist_fail[3:0]),
-        .hn_max_in    (64'd0),
-        .hn_valid_in  (4'd0),
+        .hn_max_in    ({16*LANES{1'b0}}),
+        .hn_valid_in  ({LANES{1'b0}}),
         .hn_max_out   (),
         .hn_valid_out (),
         .hs_max_in    (north_max[1]),
@@ -613,8 +615,8 @@
         .hn_valid_in  (south_valid[2]),
         .hn_max_out   (north_max[3]),
         .hn_valid_out (north_valid[3]),
-        .hs_max_in    (64'd0),
-        .hs_valid_in  (4'd0),
+        .hs_max_in    ({16*LANES{1'b0}}),
+        .hs_valid_in  ({LANES{1'b0}}),
         .hs_max_out   (),
         .hs_valid_out (),
         .scan_en      (scan_en),
diff -ruN a/rtl/scd_axi_regs.v b/rtl/scd_axi_regs.v
--- a/rtl/scd_axi_regs.v
+++ b/rtl/scd_axi_regs.v
@@ -1,4 +1,6 @@
 // AXI4-Lite register file
+`include "scd_lanes.vh"
+
 module scd_axi_regs (
     input  wire        aclk,
     input  wire        rst_n,
@@ -61,8 +63,10 @@
     localparam [9:0] ADDR_SUN_DONE   = 10'd15;
     localparam [9:0] ADDR_MBIST_FAIL = 10'd16;
 
-    // Revision 0x02 in bits 15 to 8; revision 0x01 stands for releases 1.0 and 1.1
-    localparam [31:0] ID_VALUE = 32'h5CD0_0204;
+    // Revision 0x03 in bits 15 to 8 and the lane count in bits 7 to 0
+    // Revision 0x02 stands for release 1.2, revision 0x01 for releases 1.0 and 1.1.
+    localparam [7:0]  LANE_COUNT = `SCD_LANES;
+    localparam [31:0] ID_VALUE = {16'h5CD0, 8'h03, LANE_COUNT};
 
     localparam [11:0] RESET_NDSI   = 12'd410;
     localparam [11:0] RESET_NIR    = 12'd450;
diff -ruN a/rtl/scd_horizon.v b/rtl/scd_horizon.v
--- a/rtl/scd_horizon.v
+++ b/rtl/scd_horizon.v
@@ -14,14 +14,14 @@
     output wire [3:0]    sweep_req,
     output wire [35:0]   sweep_addr,
     output wire          sweep_busy,
-    input  wire [63:0]   north_max_in,
-    input  wire [3:0]    north_valid_in,
-    input  wire [63:0]   south_max_in,
-    input  wire [3:0]    south_valid_in,
-    output wire [63:0]   north_max_out,
-    output wire [3:0]    north_valid_out,
-    output wire [63:0]   south_max_out,
-    output wire [3:0]    south_valid_out,
+    input  wire [16*LANES-1:0] north_max_in,
+    input  wire [LANES-1:0]    north_valid_in,
+    input  wire [16*LANES-1:0] south_max_in,
+    input  wire [LANES-1:0]    south_valid_in,
+    output wire [16*LANES-1:0] north_max_out,
+    output wire [LANES-1:0]    north_valid_out,
+    output wire [16*LANES-1:0] south_max_out,
+    output wire [LANES-1:0]    south_valid_out,
     input  wire          row_swap,
     output wire [63:0]   shadow_row
 );
@@ -162,8 +162,8 @@
     end
 
     // Upwind hand-off: the upwind end strip takes no horizon
-    wire [63:0] upwind_max = geo_south ? north_max_in : south_max_in;
-    wire [3:0]  upwind_valid = geo_south ? north_valid_in : south_valid_in;
+    wire [16*LANES-1:0] upwind_max = geo_south ? north_max_in : south_max_in;
+    wire [LANES-1:0]    upwind_valid = geo_south ? north_valid_in : south_valid_in;
     wire        upwind_end = geo_order == 2'd0;
 
     // Lanes
@@ -260,17 +260,18 @@
     assign sweep_busy = sweep_start | pending_q | step_valid_q | delay_busy | (|lane_busy);
 
     // Hand-off registers toward both neighbours
-    reg [63:0] north_max_q;
-    reg [3:0]  north_valid_q;
-    reg [63:0] south_max_q;
-    reg [3:0]  south_valid_q;
-    reg [3:0]  send_all;
-    reg [63:0] max_all;
-    integer    pack;
+    // One maximum register per lane serves both directions, since the valid bits carry the
+    // direction.
+    reg [16*LANES-1:0] max_q;
+    reg [LANES-1:0]    north_valid_q;
+    reg [LANES-1:0]    south_valid_q;
+    reg [LANES-1:0]    send_all;
+    reg [16*LANES-1:0] max_all;
+    integer            pack;
 
     always @(*) begin
-        send_all = 4'b0000;
-        max_all = 64'd0;
+        send_all = {LANES{1'b0}};
+        max_all = {16*LANES{1'b0}};
         for (pack = 0; pack < LANES; pack = pack + 1) begin
             send_all[pack] = lane_send[pack];
             max_all[16*pack +: 16] = lane_max[pack];
@@ -279,22 +280,31 @@
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            north_valid_q <= 4'b0000;
-            south_valid_q <= 4'b0000;
+            north_valid_q <= {LANES{1'b0}};
+            south_valid_q <= {LANES{1'b0}};
         end else begin
-            north_valid_q <= send_all & {4{~geo_south}};
-            south_valid_q <= send_all & {4{geo_south}};
+            north_valid_q <= send_all & {LANES{~geo_south}};
+            south_valid_q <= send_all & {LANES{geo_south}};
         end
     end
 
+    // Load a lane's maximum only when it is sent
+    // The neighbour reads a maximum only with its valid bit, so a held value changes no
+    // result, and the register and the neighbour's input stage no longer toggle with each
+    // running maximum that is not sent.
+    integer hold;
+
     always @(posedge clk) begin
-        north_max_q <= max_all;
-        south_max_q <= max_all;
+        for (hold = 0; hold < LANES; hold = hold + 1) begin
+            if (send_all[hold]) begin
+                max_q[16*hold +: 16] <= max_all[16*hold +: 16];
+            end
+        end
     end
 
-    assign north_max_out = north_max_q;
+    assign north_max_out = max_q;
     assign north_valid_out = north_valid_q;
-    assign south_max_out = south_max_q;
+    assign south_max_out = max_q;
     assign south_valid_out = south_valid_q;
 
     // Write the captured shadow bits into the next row
diff -ruN a/rtl/scd_lanes.vh b/rtl/scd_lanes.vh
--- a/rtl/scd_lanes.vh
+++ b/rtl/scd_lanes.vh
@@ -0,0 +1,6 @@
+// Ray lanes per strip
+// The strip is hardened on its own and read at the top as a cell, so a parameter passed down
+// from scd never reaches it. scd, scd_strip and the register file take the count from here.
+`ifndef SCD_LANES
+`define SCD_LANES 2
+`endif
diff -ruN a/rtl/scd_row_copy.v b/rtl/scd_row_copy.v
--- a/rtl/scd_row_copy.v
+++ b/rtl/scd_row_copy.v
@@ -24,9 +24,15 @@
         end
     end
 
+    // Load the write only when there is one
+    // The read data of the banks passes here on every cycle of a sweep, and the write bus fans
+    // out to every entry, so a free-running load toggled the bus and the entries' inputs with
+    // no write to make. An entry loads only in the cycle after a write, when this holds it.
     always @(posedge clk) begin
-        write_index_q <= write_index;
-        write_data_q <= write_data;
+        if (write_en) begin
+            write_index_q <= write_index;
+            write_data_q <= write_data;
+        end
     end
 
     // Entries, each behind its own clock gate
diff -ruN a/rtl/scd_strip.v b/rtl/scd_strip.v
--- a/rtl/scd_strip.v
+++ b/rtl/scd_strip.v
@@ -1,4 +1,6 @@
 // Strip partition
+`include "scd_lanes.vh"
+
 module scd_strip (
     input  wire         clk,
     input  wire         rst_n,
@@ -31,14 +33,14 @@
     input  wire         bist_expect,
     input  wire         bist_clear,
     output wire [3:0]   bist_fail,
-    input  wire [63:0]  hn_max_in,
-    input  wire [3:0]   hn_valid_in,
-    output wire [63:0]  hn_max_out,
-    output wire [3:0]   hn_valid_out,
-    input  wire [63:0]  hs_max_in,
-    input  wire [3:0]   hs_valid_in,
-    output wire [63:0]  hs_max_out,
-    output wire [3:0]   hs_valid_out,
+    input  wire [16*`SCD_LANES-1:0] hn_max_in,
+    input  wire [`SCD_LANES-1:0]    hn_valid_in,
+    output wire [16*`SCD_LANES-1:0] hn_max_out,
+    output wire [`SCD_LANES-1:0]    hn_valid_out,
+    input  wire [16*`SCD_LANES-1:0] hs_max_in,
+    input  wire [`SCD_LANES-1:0]    hs_valid_in,
+    output wire [16*`SCD_LANES-1:0] hs_max_out,
+    output wire [`SCD_LANES-1:0]    hs_valid_out,
     input  wire         scan_en,
     input  wire [7:0]   scan_in,
     output wire [7:0]   scan_out
@@ -69,10 +71,10 @@
     reg         bist_check_q;
     reg         bist_expect_q;
     reg         bist_clear_q;
-    reg [63:0]  hn_max_in_q;
-    reg [3:0]   hn_valid_in_q;
-    reg [63:0]  hs_max_in_q;
-    reg [3:0]   hs_valid_in_q;
+    reg [16*`SCD_LANES-1:0] hn_max_in_q;
+    reg [`SCD_LANES-1:0]    hn_valid_in_q;
+    reg [16*`SCD_LANES-1:0] hs_max_in_q;
+    reg [`SCD_LANES-1:0]    hs_valid_in_q;
 
     // Register every port with no logic in front, so that the partition boundary is flop to flop.
     // These flops take no reset, because every register that they feed is held in reset by rst_n_q,
@@ -163,7 +165,9 @@
     );
 
     // Horizon sweep
-    scd_horizon u_horizon (
+    scd_horizon #(
+        .LANES (`SCD_LANES)
+    ) u_horizon (
         .clk             (clk),
         .rst_n           (rst_n_q),
         .scan_en         (scan_en),
diff -ruN a/rtl/scd_tap.v b/rtl/scd_tap.v
--- a/rtl/scd_tap.v
+++ b/rtl/scd_tap.v
@@ -33,9 +33,9 @@
     localparam [3:0] IR_IDCODE = 4'b0001;
     localparam [3:0] IR_MBIST  = 4'b1000;
 
-    // Version 2, part number 0x5CD0, manufacturer field 0x000, bit 0 set
-    // Version 1 stands for releases 1.0 and 1.1.
-    localparam [31:0] IDCODE = 32'h25CD_0001;
+    // Version 3, part number 0x5CD0, manufacturer field 0x000, bit 0 set
+    // Version 2 stands for release 1.2, version 1 for releases 1.0 and 1.1.
+    localparam [31:0] IDCODE = 32'h35CD_0001;
 
     reg  [3:0]  state_q;
     reg  [3:0]  ir_shift_q;
