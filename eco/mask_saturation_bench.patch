--- a/tb/mld_ref_pkg.sv
+++ b/tb/mld_ref_pkg.sv
@@ -224,6 +224,7 @@
 
     // ERRORS
     bit [ERROR_BITS-1:0] errors;
+    bit                  mask_saturation;   // CTRL.MASK_SATURATION
 
     // INPUT FRAMING
     bit              frame_open;
@@ -262,6 +263,7 @@
     int              clamped_lines;
     int              reused_lines;
     int              saturated_results;
+    int              masked_results;     // clamped while SATURATION was masked
     int              floored_results;    // clamped at 0
     longint          largest_result;
     int              line_saturated;     // ... and the same for the latest output line
@@ -277,6 +279,7 @@
       clamped_lines = 0;
       reused_lines = 0;
       saturated_results = 0;
+      masked_results = 0;
       floored_results = 0;
       largest_result = 0;
       line_saturated = 0;
@@ -291,6 +294,7 @@
     // Everything but the kernel memories goes with a core reset.
     function void reset_core();
       errors = 0;
+      mask_saturation = 0;
       frame_open = 0;
       beat_count = 0;
       discarding = 0;
@@ -538,7 +542,8 @@
         if (j == 0 || rounded > line_largest) line_largest = rounded;
         if (rounded > RESULT_MAX) begin
           saturated[j] = 1;
-          errors[ERROR_SATURATION] = 1;
+          if (mask_saturation) masked_results++;
+          else errors[ERROR_SATURATION] = 1;
           saturated_results++;
           line_saturated++;
         end
--- a/tb/tb_mld.sv
+++ b/tb/tb_mld.sv
@@ -11,6 +11,9 @@
   localparam int APB_NORMAL_LIMIT = 8;
   localparam int APB_RESET_LIMIT = 4;
   localparam int COLUMN_CHOICES [2] = '{24, 1024};
+  localparam logic [31:0] ID_VALUE = 32'h4D4C_4402;
+  localparam logic [31:0] CTRL_RUN = 32'h1;
+  localparam logic [31:0] CTRL_MASK = 32'h2;   // MASK_SATURATION
 
   // RUN OPTIONS
   string test_name = "";
@@ -127,8 +130,8 @@
              input_beats, output_beats, out_lines, model.record_count, apb.pushed);
     $display("%0d frames, %0d lines with a clamped step, %0d lines that reused terms",
              model.frame_count, model.clamped_lines, model.reused_lines);
-    $display("%0d results clamped at 65535, %0d at 0, largest before the clamp %0d",
-             model.saturated_results, model.floored_results, model.largest_result);
+    $display("%0d results clamped at 65535 (%0d with SATURATION masked), %0d at 0, largest before the clamp %0d",
+             model.saturated_results, model.masked_results, model.floored_results, model.largest_result);
     $display("longest APB access %0d pclk cycles", apb_longest);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0) begin
@@ -534,7 +537,7 @@
   // REGISTER MODEL
   function automatic logic [31:0] register_mask(int word);
     case (word)
-      1:          return 32'h1;
+      1:          return 32'h3;
       5:          return 32'h3FFF;
       6, 7:       return 32'hF;
       8:          return 32'h7;
@@ -566,7 +569,7 @@
     word = address[11:2];
     if (address >= 12'h800) return 0;
     case (word)
-      0:       return 32'h4D4C_4401;
+      0:       return ID_VALUE;
       2:       return LANES << 4;
       3:       return 32'(model.errors);
       4:       return 0;
@@ -593,7 +596,12 @@
       1: begin
         run_on = value[0];
         run_known_zero = !value[0];
-        staging[1] = value & 32'h1;
+        staging[1] = value & register_mask(1);
+
+        // The model applies the mask as it works out a line, at the line's first output
+        // beat. Tests therefore change the mask only while no clamped line is on its way,
+        // except in the sweep, which judges those steps on its own.
+        model.mask_saturation = value[1];
       end
       3: model.errors &= ~value[ERROR_BITS-1:0];
       4: begin
@@ -1429,7 +1437,7 @@
     // read-only and write-only registers
     write_register(12'h000, 32'h1234_5678);
     write_register(12'h008, 32'hFFFF_FFFF);
-    check_register(12'h000, 32'h4D4C_4401);
+    check_register(12'h000, ID_VALUE);
     check_register(12'h008, (LANES << 4) | 1);
     check_register(12'h010, 0);
 
@@ -1506,7 +1514,7 @@
     // a kernel write while running fails, and its low half never does
     write_kernel_phase(3, cubic_kernel(3, -1.0), 1);
     write_register(12'h004, 32'hFFFF_FFFE);
-    check_register(12'h004, 0);
+    check_register(12'h004, CTRL_MASK);
 
     // the kernel is unchanged and the committed set is still the last legal one
     write_register(12'h004, 1);
@@ -1802,7 +1810,7 @@
 
   // Runs the lines and the output line of one record, then checks ERRORS.
   task automatic probe(settings_t s, bit first, column_list_t values, longint dp, bit saturates,
-                       longint largest, string what);
+                       longint largest, string what, bit masked = 0);
     stim.push_columns(s, first, values);
     wait_line_in();
     release_record(next_record(first, dp));
@@ -1811,7 +1819,7 @@
       fail($sformatf("%s: the model gives %0d results over 65535 and %0d as the largest, the test intends %0d",
                      what, model.line_saturated, model.line_largest, largest));
     end
-    check_errors(saturates ? SATURATION_ONLY : 0, what);
+    check_errors((saturates && !masked) ? SATURATION_ONLY : 0, what);
   endtask
 
   // SWEEP
@@ -1854,18 +1862,23 @@
 
   // One step, with the record released offset core cycles from the request of the clearing
   // write where on_clear is set, else of the read. The clearing write starts on clear_edge,
-  // or right after the read where that is 0.
+  // or right after the read where that is 0. With mask_write at 0 or 1 the clearing write
+  // is replaced by a write of CTRL that sets MASK_SATURATION to that value, with RUN kept
+  // at 1, and the mask holds the other value up to it.
   task automatic saturation_step(settings_t s, column_list_t values, bit on_clear, int offset,
-                                 longint clear_edge, output saturation_step_t step);
+                                 longint clear_edge, output saturation_step_t step, input int mask_write = -1);
     longint read_seen;
     longint clear_seen;
     longint release_cycle;
     int beats_before;
+    bit masked_before;
     apb_result_t read_result;
     apb_result_t clear_result;
     logic [31:0] value;
     string where;
 
+    masked_before = mask_write == 0;
+    if (mask_write >= 0) write_register(12'h004, masked_before ? CTRL_MASK | CTRL_RUN : CTRL_RUN);
     stim.push_columns(s, 0, values);
     wait_line_in();
 
@@ -1902,7 +1915,8 @@
         read_result = apb_last;
         if (clear_edge > 0) wait_pclk_edge(sweep_edge + clear_edge - 1);
         else clear_seen = request_seen_cycle(pclk_edge + 2);   // the master's setup edge for it
-        apb.write(12'h00C, SATURATION_ONLY);
+        if (mask_write < 0) apb.write(12'h00C, SATURATION_ONLY);
+        else apb.write(12'h004, (mask_write ? CTRL_MASK : 0) | CTRL_RUN);
         apb_sync();
         clear_result = apb_last;
       end
@@ -1927,7 +1941,8 @@
     step.clear_end_edge = clear_result.end_edge - sweep_edge;
     step.read_set = read_result.data[ERROR_SATURATION];
     step.kept = value[ERROR_SATURATION];
-    where = on_clear ? "clearing write" : "read";
+    where = !on_clear ? "read" : (mask_write < 0) ? "clearing write"
+          : mask_write ? "write that sets the mask" : "write that clears the mask";
     $display("sweep: %0s offset %0d, record %0d, beat %0d, read %0d to %0d seen %0d gives %b, clear %0d to %0d seen %0d leaves %b",
              where, offset, step.record_start, step.presented, step.read_setup, step.read_end, step.read_seen,
              step.read_set, step.clear_setup, step.clear_end, step.clear_seen, step.kept);
@@ -1948,19 +1963,33 @@
       fail($sformatf("sweep at offset %0d: %0d beats with a clamped result, expected 1", offset,
                      saturated_beats - beats_before));
     end
-    if (step.presented <= step.read_setup && !step.read_set) begin
+    if (!masked_before && step.presented <= step.read_setup && !step.read_set) begin
       fail($sformatf("sweep at offset %0d: SATURATION reads 0 from a read that starts %0d cycles after the clamped beat",
                      offset, step.read_setup - step.presented));
     end
+    if (masked_before && step.read_set) begin
+      fail($sformatf("sweep at offset %0d: SATURATION reads 1 while the mask is set", offset));
+    end
     if (step.record_start >= step.read_end && step.read_set) begin
       fail($sformatf("sweep at offset %0d: SATURATION reads 1 before the record of the clamped line", offset));
     end
-    if (step.presented <= step.clear_setup && step.kept) begin
-      fail($sformatf("sweep at offset %0d: a clearing write that starts after the clamped beat leaves the bit set",
-                     offset));
+    if (mask_write < 0) begin
+      if (step.presented <= step.clear_setup && step.kept) begin
+        fail($sformatf("sweep at offset %0d: a clearing write that starts after the clamped beat leaves the bit set",
+                       offset));
+      end
+      if (step.record_start >= step.clear_end && !step.kept) begin
+        fail($sformatf("sweep at offset %0d: a clamp after the clearing write leaves the bit clear", offset));
+      end
+      return;
+    end
+
+    // a clamp surely before the CTRL write meets the old mask, one surely after it the new
+    if (step.presented <= step.clear_setup && step.kept == masked_before) begin
+      fail($sformatf("sweep at offset %0d: SATURATION is %b after a clamp ahead of the %0s", offset, step.kept, where));
     end
-    if (step.record_start >= step.clear_end && !step.kept) begin
-      fail($sformatf("sweep at offset %0d: a clamp after the clearing write leaves the bit clear", offset));
+    if (step.record_start >= step.clear_end && step.kept != masked_before) begin
+      fail($sformatf("sweep at offset %0d: SATURATION is %b after a clamp behind the %0s", offset, step.kept, where));
     end
   endtask
 
@@ -1975,8 +2004,9 @@
   endfunction
 
   task automatic timed_saturation_step(settings_t s, column_list_t values, bit on_clear, int offset,
-                                       saturation_step_t first, output saturation_step_t step);
-    saturation_step(s, values, on_clear, offset, first.clear_setup_edge, step);
+                                       saturation_step_t first, output saturation_step_t step,
+                                       input int mask_write = -1);
+    saturation_step(s, values, on_clear, offset, first.clear_setup_edge, step, mask_write);
     if (!same_timing(step, first)) begin
       fail($sformatf("sweep at offset %0d: the record, the beat or the accesses moved against the first step",
                      offset));
@@ -1984,10 +2014,13 @@
   endtask
 
   // Finds two releases one core cycle apart, the first cleared and the second kept. The
-  // event then met the clearing write in one core cycle in one of the two.
-  task automatic sweep_collision(settings_t s, int columns);
-    column_list_t values;
-    saturation_step_t first;
+  // event then met the clearing write in one core cycle in one of the two. Since the bit
+  // stays set when they meet, that is the second, whose offset is returned as same_cycle
+  // with the line and the first step of the sweep.
+  localparam int NO_COLLISION = -1000;
+
+  task automatic sweep_collision(settings_t s, int columns, output column_list_t values,
+                                 output saturation_step_t first, output int same_cycle);
     saturation_step_t step;
     int delay;
     int arrival;
@@ -1995,6 +2028,7 @@
     int cleared;
     int kept;
 
+    same_cycle = NO_COLLISION;
     values = quiet_columns(columns);
     values[1] = 65536;
     sweep_edge = pclk_edge;
@@ -2037,6 +2071,37 @@
     end
     $display("sweep: against the clearing write's request, the write wins at offset %0d and the bit stays set at %0d",
              cleared, kept);
+    same_cycle = kept;
+  endtask
+
+  // CTRL writes in the clearing write's place, two steps either side of same_cycle. Each step
+  // must keep the first step's timing, so the CTRL write ends on the clearing write's pclk
+  // edges and the core sees its request in the same cycle. The event then meets the CTRL
+  // write in one core cycle at same_cycle, provided that the core takes a write to either
+  // register in the same cycle after its request, which the ports can't show.
+  task automatic sweep_mask(settings_t s, column_list_t values, saturation_step_t first, int same_cycle);
+    saturation_step_t step;
+    bit expected;
+    int meeting [2];
+
+    if (same_cycle == NO_COLLISION) begin
+      fail("mask sweep: no step of the clearing write met the event");
+      return;
+    end
+    for (int mask_write = 1; mask_write >= 0; mask_write--) begin
+      meeting[mask_write] = -1;
+      for (int offset = same_cycle - 2; offset <= same_cycle + 2; offset++) begin
+        timed_saturation_step(s, values, 1, offset, first, step, mask_write);
+        expected = mask_write ? offset <= same_cycle : offset > same_cycle;
+        if (step.kept != expected) begin
+          fail($sformatf("mask sweep at offset %0d: a write that %0s the mask leaves SATURATION %b, expected %b",
+                         offset, mask_write ? "sets" : "clears", step.kept, expected));
+        end
+        if (offset == same_cycle) meeting[mask_write] = step.kept;
+      end
+    end
+    $display("sweep: at %0.3f ns the clamp meets the CTRL write in one core cycle at offset %0d, where setting the mask leaves SATURATION %0d and clearing it leaves %0d",
+             clk_period, same_cycle, meeting[1], meeting[0]);
   endtask
 
   task automatic test_saturation();
@@ -2044,6 +2109,8 @@
     settings_t b;
     settings_t c;
     column_list_t values;
+    saturation_step_t first;
+    int same_cycle;
     logic [31:0] value;
     int columns;
     int polls;
@@ -2105,7 +2172,7 @@
     set_run(1);
     values = quiet_columns(columns);
     probe(a, 1, values, 0, 0, largest_column(values), "first line after the core reset");
-    sweep_collision(a, columns);
+    sweep_collision(a, columns, values, first, same_cycle);
 
     // a clamp in the last beat before idle, with the beat held at the port and without
     values = quiet_columns(columns);
@@ -2188,6 +2255,200 @@
     finish_test();
   endtask
 
+  // SATURATION MASK
+  // A frame with the events of every error bit and three clamped results, on settings
+  // whose last step lies below 0. Every line then sets STEP and runs at a step of exactly
+  // 1.0 from column 0, where phase 0 of the cubic kernel gives each result as its column.
+  task automatic every_error_frame(settings_t s, inout int sequence_number);
+    column_list_t values;
+    stim.push_record(stim.make_record(0, sequence_number - 1));
+    for (int line = 0; line < 4; line++) stim.push_record(stim.make_record(line == 0, sequence_number + line));
+    sequence_number += 4;
+    values = quiet_columns(24);
+    values[5] = 65536;
+    values[17] = COLUMN_MAX;
+    stim.push_columns(s, 1, values);
+    stim.push_line(s, 0, 7, 3);
+    stim.push_line(s, 0, 7, -1, 0, 6);
+    values = quiet_columns(24);
+    values[0] = 65536;
+    stim.push_columns(s, 0, values);
+    wait_drained();
+  endtask
+
+  task automatic check_every_error_frame(int clamped_before, int masked_before, bit masked, string what);
+    if (model.saturated_results - clamped_before != 3 || model.masked_results - masked_before != (masked ? 3 : 0)) begin
+      fail($sformatf("%s: the model clamps %0d results and masks %0d, the test intends 3 and %0d", what,
+                     model.saturated_results - clamped_before, model.masked_results - masked_before, masked ? 3 : 0));
+    end
+  endtask
+
+  // Both sweeps on one line with a clamped result: the clearing write, then CTRL writes.
+  task automatic sweep_mask_at_clock(settings_t s, int columns);
+    column_list_t values;
+    saturation_step_t first;
+    int same_cycle;
+    sweep_collision(s, columns, values, first, same_cycle);
+    sweep_mask(s, values, first, same_cycle);
+  endtask
+
+  task automatic test_mask_saturation();
+    settings_t run_frame;
+    settings_t errors_frame;
+    settings_t sweep;
+    settings_t traffic;
+    column_list_t values;
+    apb_result_t result;
+    logic [31:0] ctrl_values [9] = '{32'h2, 32'h3, 32'h1, 32'h3, 32'h2, 32'h0, 32'hFFFF_FFFD, 32'hFFFF_FFFE,
+                                     32'hFFFF_FFFC};
+    int sequence_number;
+    int frames_before;
+    int lines_before;
+    int clamped_before;
+    int masked_before;
+    int columns;
+    real run_period;
+
+    // both resets with the mask set, then every value of the two bits, with RUN seen on
+    // STATUS.IDLE
+    record_hold = 0;
+    write_register(12'h004, CTRL_MASK);
+    check_register(12'h004, CTRL_MASK);
+    pulse_resets(1, 1, RESET_MIN);
+    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
+    check_all_registers(1, 1);
+    check_register(12'h000, ID_VALUE);
+    check_register(12'h004, 0);
+    foreach (ctrl_values[v]) begin
+      write_register(12'h004, ctrl_values[v]);
+      check_register(12'h004, ctrl_values[v] & 32'h3);
+      check_register(12'h008, (LANES << 4) | !ctrl_values[v][0]);
+    end
+
+    // RUN held and changed by writes that also set or clear the mask, in a frame of
+    // seven-bit samples that can't clamp
+    stim.amplitude = 7;
+    stim.full_scale_percent = 0;
+    run_frame = stim.make_settings(128, 2, 1, 32, 0.8, 1.2, 0.0, 1, 0);
+    configure(run_frame);
+    clamped_before = model.saturated_results;
+    sequence_number = stim.random_range(0, 255);
+    frames_before = model.frame_count;
+    lines_before = model.lines_finished;
+    write_register(12'h004, CTRL_MASK);
+    stim.push_records(24, sequence_number);
+    sequence_number += 24;
+    stim.push_frame(run_frame, 24);
+    wait_cycles(300);
+    if (model.frame_count != frames_before) fail("a frame began with CTRL.RUN at 0 and the mask at 1");
+    write_register(12'h004, CTRL_MASK | CTRL_RUN);
+    wait_lines_accepted(lines_before + 2);
+    write_register(12'h004, CTRL_RUN);
+    wait_lines_accepted(lines_before + 4);
+    check_register(12'h004, CTRL_RUN);
+    write_register(12'h004, CTRL_MASK | CTRL_RUN);
+    wait_lines_accepted(lines_before + 6);
+    check_register(12'h004, CTRL_MASK | CTRL_RUN);
+    write_register(12'h004, CTRL_MASK);
+    lines_before = model.lines_finished;
+    wait_cycles(2 * line_time);
+    if (model.lines_finished > lines_before + 1) begin
+      fail($sformatf("%0d lines taken after a write that cleared RUN and kept the mask",
+                     model.lines_finished - lines_before));
+    end
+    if (stim.source_queue.size() == 0) fail("the frame ended before the write that cleared RUN");
+    check_register(12'h004, CTRL_MASK);
+    write_register(12'h004, CTRL_MASK | CTRL_RUN);
+    wait_drained();
+    if (model.saturated_results != clamped_before) fail("a result of the frame of seven-bit samples was clamped");
+    check_errors(0, "frame of seven-bit samples");
+
+    // every error with the mask set and then clear; a masked clamp does not come back when
+    // the mask is cleared, and a set bit stays set when the mask is set
+    errors_frame = stim.make_settings(48, 2, 1, 24, 0.0, 1.0, -1.0 / 16.0, 0, 0);
+    configure(errors_frame);
+    clamped_before = model.saturated_results;
+    masked_before = model.masked_results;
+    every_error_frame(errors_frame, sequence_number);
+    check_every_error_frame(clamped_before, masked_before, 1, "masked frame");
+    check_errors(5'b01111, "every error, SATURATION masked");
+    write_register(12'h004, CTRL_RUN);
+    check_errors(5'b01111, "mask cleared after the masked frame");
+    clear_errors();
+
+    clamped_before = model.saturated_results;
+    masked_before = model.masked_results;
+    every_error_frame(errors_frame, sequence_number);
+    check_every_error_frame(clamped_before, masked_before, 0, "frame without the mask");
+    check_errors(5'b11111, "every error, SATURATION not masked");
+    write_register(12'h004, CTRL_MASK | CTRL_RUN);
+    check_errors(5'b11111, "mask set after the frame");
+    clamped_before = model.saturated_results;
+    masked_before = model.masked_results;
+    every_error_frame(errors_frame, sequence_number);
+    check_every_error_frame(clamped_before, masked_before, 1, "masked frame after SATURATION was set");
+    check_errors(5'b11111, "masked frame after SATURATION was set");
+    clear_errors();
+    stim.amplitude = 16;
+    stim.full_scale_percent = 1;
+
+    // the mask set and cleared over the event in mid-frame, at the run's clock and at a second
+    // ratio of the clocks, 888 ps against 800 ps
+    columns = 24;
+    sweep = stim.make_settings(2 * columns, 2, 1, columns, 0.0, 1.0, 0.0, 0, 0);
+    configure(sweep);
+    write_register(12'h004, CTRL_RUN);
+    record_hold = 1;
+    probe_sequence = stim.random_range(0, 255);
+    values = quiet_columns(columns);
+    probe(sweep, 1, values, 0, 0, largest_column(values), "first line of the sweep");
+    sweep_mask_at_clock(sweep, columns);
+    run_period = clk_period;
+    clk_period = (run_period < 0.844) ? 0.888 : 0.8;
+    wait_cycles(4);
+    $display("clk period now %0.3f ns", clk_period);
+    sweep_mask_at_clock(sweep, columns);
+    clk_period = run_period;
+    wait_cycles(4);
+    $display("clk period now %0.3f ns", clk_period);
+
+    // presetn alone keeps the mask
+    write_register(12'h004, CTRL_MASK | CTRL_RUN);
+    pulse_resets(0, 1, RESET_MIN);
+    while (pclk_edge < apb_rise_edge + 2) @(posedge pclk);
+    check_register(12'h004, CTRL_MASK | CTRL_RUN);
+    values = quiet_columns(columns);
+    values[9] = 65536;
+    probe(sweep, 0, values, 0, 1, 65536, "clamp after the APB reset", 1);
+    record_hold = 0;
+
+    // rst_n alone in traffic that clamps, with an access in flight, clears the mask
+    stim.amplitude = 11;
+    traffic = stim.make_settings(512, 2, 2, 192, 3.0, 1.25, 0.0, 0, 0);
+    configure(traffic);
+    masked_before = model.masked_results;
+    stim.push_records(5, sequence_number);
+    stim.push_frame(traffic, 6);
+    wait_mid_traffic(model.frame_count + 1);
+    if (model.masked_results == masked_before) fail("no masked clamp ahead of the core reset");
+    check_errors(0, "masked traffic before the core reset", SATURATION_ONLY);
+    interrupted_access(1, 0, 2, stim.random32(), result);
+    check_core_reset_response(result, "core reset in masked traffic");
+    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
+    check_register(12'h004, 0);
+    check_all_registers(1, 1);
+
+    // after the reset a clamp sets the bit again
+    configure(traffic);
+    set_run(1);
+    stim.push_records(3, sequence_number + 20);
+    stim.push_frame(traffic, 4);
+    wait_drained();
+    if (!model.errors[ERROR_SATURATION]) fail("no clamp after the core reset");
+    check_errors(model.errors, "after the core reset in masked traffic");
+    finish_test();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2211,7 +2472,10 @@
       "registers":     test_registers();
       "reset_sweep":   test_reset_sweep();
       "resets":        test_resets();
-      "saturation":    test_saturation();
+      "saturation":    begin
+        test_saturation();
+        test_mask_saturation();
+      end
       default:         fail($sformatf("unknown test '%s'", test_name));
     endcase
     end_run();
