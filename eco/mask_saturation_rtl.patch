diff -ruN a/rtl/mld_pkg.sv b/rtl/mld_pkg.sv
--- a/rtl/mld_pkg.sv
+++ b/rtl/mld_pkg.sv
@@ -46,7 +46,7 @@
   parameter logic [11:0] ADDR_BASE_ACCEL_HI = 12'h044;
   parameter logic [11:0] ADDR_KERNEL = 12'h800;   // 32 phases of two words, to 0x8FC
 
-  parameter logic [31:0] ID_VALUE = 32'h4D4C_4401;
+  parameter logic [31:0] ID_VALUE = 32'h4D4C_4402;
 
   // FRAME SETTINGS
   // A committed set is captured at a frame's first input beat and handed
diff -ruN a/rtl/mld_regs.sv b/rtl/mld_regs.sv
--- a/rtl/mld_regs.sv
+++ b/rtl/mld_regs.sv
@@ -248,22 +248,30 @@
   end
 
   // CONTROL, STATUS AND ERRORS
+  // CTRL.MASK_SATURATION keeps a clamped result from setting
+  // ERRORS.SATURATION. It acts where the event enters ERRORS, so an event in
+  // the cycle of a CTRL write is judged by the value before the write.
   logic [ERR_COUNT-1:0] errors;
   logic [ERR_COUNT-1:0] errors_cleared;
+  logic [ERR_COUNT-1:0] errors_set;
+  logic                 mask_saturation;
 
   assign errors_cleared = (exec_write && hit_errors) ? req_wdata[ERR_COUNT-1:0] : '0;
+  assign errors_set = err_pulse & ~(ERR_COUNT'(mask_saturation) << ERR_SATURATION);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       run <= 1'b0;
+      mask_saturation <= 1'b0;
       idle <= 1'b0;
       errors <= '0;
     end else begin
       if (exec_write && hit_ctrl) begin
         run <= req_wdata[0];
+        mask_saturation <= req_wdata[1];
       end
       idle <= !run && unit_busy == 6'd0;
-      errors <= (errors & ~errors_cleared) | err_pulse;
+      errors <= (errors & ~errors_cleared) | errors_set;
     end
   end
 
@@ -292,6 +300,7 @@
     end
     if (hit_ctrl) begin
       read_data[0] = run;
+      read_data[1] = mask_saturation;
     end
     if (hit_status) begin
       read_data[0] = idle;
