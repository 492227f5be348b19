diff -ru a/rtl/mld_pkg.sv b/rtl/mld_pkg.sv
--- a/rtl/mld_pkg.sv
+++ b/rtl/mld_pkg.sv
@@ -23,7 +23,8 @@
   parameter int ERR_LENGTH = 1;
   parameter int ERR_STEP = 2;
   parameter int ERR_RECORD = 3;
-  parameter int ERR_COUNT = 4;
+  parameter int ERR_SATURATION = 4;
+  parameter int ERR_COUNT = 5;
 
   // REGISTER MAP (byte addresses)
   parameter logic [11:0] ADDR_ID = 12'h000;
diff -ru a/rtl/mld_resample.sv b/rtl/mld_resample.sv
--- a/rtl/mld_resample.sv
+++ b/rtl/mld_resample.sv
@@ -35,6 +35,7 @@
   output logic                                res_sof,
   output logic                                res_eol,
   input  logic                                res_ready,
+  output logic                                err_saturation,
 
   output logic                                busy
 );
@@ -526,6 +527,7 @@
   // LANES
   logic [LANES-1:0][KERNEL_BITS-1:0]   kernel_data;
   logic [LANES-1:0][RESULT_BITS-1:0]   lane_result;
+  logic [LANES-1:0]                    lane_saturated;
 
   for (genvar i = 0; i < LANES; i++) begin : u_lane
     logic  lane_clk;
@@ -555,7 +557,8 @@
       .edge_column (select_edge),
       .kernel      (kernel_data[i]),
       .out_shift   (round_tag.shift),
-      .result      (lane_result[i])
+      .result      (lane_result[i]),
+      .saturated   (lane_saturated[i])
     );
   end
 
@@ -609,6 +612,17 @@
     end
   end
 
+  // SATURATION EVENT
+  // A lane's result is clamped at the top in the cycle that it enters the
+  // queue, so the event is registered then, ahead of any output beat.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      err_saturation <= 1'b0;
+    end else begin
+      err_saturation <= |(round_lanes & lane_saturated);
+    end
+  end
+
   assign res_valid = result_pop ? result_head.lanes : '0;
   assign res_data = result_head.data;
   assign res_sof = result_count != '0 && result_head.sof;
diff -ru a/rtl/mld_resample_lane.sv b/rtl/mld_resample_lane.sv
--- a/rtl/mld_resample_lane.sv
+++ b/rtl/mld_resample_lane.sv
@@ -9,7 +9,8 @@
   input  logic [31:0]             edge_column,
   input  logic [KERNEL_BITS-1:0]  kernel,
   input  logic [4:0]              out_shift,
-  output logic [RESULT_BITS-1:0]  result
+  output logic [RESULT_BITS-1:0]  result,
+  output logic                    saturated      // result clamped at the top
 );
 
   // TAP COLUMNS AND WEIGHTS
@@ -91,6 +92,8 @@
   assign below = scaled[37] && !(&scaled[36:0]);
   assign above = !scaled[37] && (|scaled[36:17] || &scaled[16:0]);
 
+  assign saturated = above;
+
   always_comb begin
     if (below) begin
       result = '0;
diff -ru a/rtl/mld_top.sv b/rtl/mld_top.sv
--- a/rtl/mld_top.sv
+++ b/rtl/mld_top.sv
@@ -242,32 +242,33 @@
   logic                          res_ready;
 
   mld_resample u_resample (
-    .clk         (clk),
-    .rst         (rst),
-    .scan_en     (scan_en),
-    .in_valid    (az_valid),
-    .in_addr     (az_addr),
-    .in_word     (az_word),
-    .in_sof      (az_sof),
-    .in_eol      (az_eol),
-    .in_cfg      (az_cfg),
-    .buf_release (buf_release),
-    .kw_en       (kw_en),
-    .kw_addr     (kw_addr),
-    .kw_data     (kw_data),
-    .line_start  (line_start),
-    .line_first  (line_first),
-    .line_cfg    (line_cfg),
-    .pos_valid   (pos_valid),
-    .pos         (pos),
-    .pos_last    (pos_last),
-    .pos_ready   (pos_ready),
-    .res_valid   (res_valid),
-    .res_data    (res_data),
-    .res_sof     (res_sof),
-    .res_eol     (res_eol),
-    .res_ready   (res_ready),
-    .busy        (unit_busy[3])
+    .clk            (clk),
+    .rst            (rst),
+    .scan_en        (scan_en),
+    .in_valid       (az_valid),
+    .in_addr        (az_addr),
+    .in_word        (az_word),
+    .in_sof         (az_sof),
+    .in_eol         (az_eol),
+    .in_cfg         (az_cfg),
+    .buf_release    (buf_release),
+    .kw_en          (kw_en),
+    .kw_addr        (kw_addr),
+    .kw_data        (kw_data),
+    .line_start     (line_start),
+    .line_first     (line_first),
+    .line_cfg       (line_cfg),
+    .pos_valid      (pos_valid),
+    .pos            (pos),
+    .pos_last       (pos_last),
+    .pos_ready      (pos_ready),
+    .res_valid      (res_valid),
+    .res_data       (res_data),
+    .res_sof        (res_sof),
+    .res_eol        (res_eol),
+    .res_ready      (res_ready),
+    .err_saturation (err_pulse[ERR_SATURATION]),
+    .busy           (unit_busy[3])
   );
 
   mld_geometry u_geometry (
