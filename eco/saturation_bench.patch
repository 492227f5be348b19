--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=stream",
       "+test=registers",
       "+test=reset_sweep",
-      "+test=resets"
+      "+test=resets",
+      "+test=saturation"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/mld_ref_pkg.sv
+++ b/tb/mld_ref_pkg.sv
@@ -10,6 +10,9 @@
   localparam int ERROR_LENGTH = 1;
   localparam int ERROR_STEP = 2;
   localparam int ERROR_RECORD = 3;
+  localparam int ERROR_SATURATION = 4;
+  localparam int ERROR_BITS = 5;
+  localparam longint RESULT_MAX = 65535;
 
   typedef struct {
     int unsigned     line_samples;
@@ -122,9 +125,9 @@
     return int'(index);
   endfunction
 
-  // One output of the cubic convolution, rounded and saturated.
-  function automatic int unsigned convolve(longint unsigned kernel_word, longint unsigned column_values [4],
-                                           int unsigned out_shift);
+  // One output of the cubic convolution, rounded but not yet saturated.
+  function automatic longint convolve_rounded(longint unsigned kernel_word, longint unsigned column_values [4],
+                                              int unsigned out_shift);
     longint taps [4];
     longint acc;
     longint rounded;
@@ -140,11 +143,20 @@
     end
     shift = 10 + out_shift;
     rounded = (acc + (64'sd1 <<< (shift - 1))) >>> shift;
+    return rounded;
+  endfunction
+
+  function automatic int unsigned saturate(longint rounded);
     if (rounded < 0) return 0;
-    if (rounded > 65535) return 65535;
+    if (rounded > RESULT_MAX) return int'(RESULT_MAX);
     return int'(rounded);
   endfunction
 
+  function automatic int unsigned convolve(longint unsigned kernel_word, longint unsigned column_values [4],
+                                           int unsigned out_shift);
+    return saturate(convolve_rounded(kernel_word, column_values, out_shift));
+  endfunction
+
   // KERNELS
   function automatic real cubic_weight(real distance, real a);
     real d;
@@ -211,7 +223,7 @@
     bit              kernel_written [32];
 
     // ERRORS
-    bit [3:0] errors;
+    bit [ERROR_BITS-1:0] errors;
 
     // INPUT FRAMING
     bit              frame_open;
@@ -234,6 +246,8 @@
     logic [63:0]     beat_data [$];
     bit              beat_last [$];
     bit              beat_user [$];
+    bit [3:0]        beat_saturated [$];  // results clamped at the top, one bit a slot
+    bit [3:0]        last_beat_saturated;
     output_line      current;
 
     // RECORDS
@@ -247,6 +261,12 @@
     // STATISTICS
     int              clamped_lines;
     int              reused_lines;
+    int              saturated_results;
+    int              floored_results;    // clamped at 0
+    longint          largest_result;
+    int              line_saturated;     // ... and the same for the latest output line
+    int              line_floored;
+    longint          line_largest;
 
     function new();
       for (int p = 0; p < 32; p++) begin
@@ -256,6 +276,12 @@
       power = new[16384];
       clamped_lines = 0;
       reused_lines = 0;
+      saturated_results = 0;
+      floored_results = 0;
+      largest_result = 0;
+      line_saturated = 0;
+      line_floored = 0;
+      line_largest = 0;
       frame_count = 0;
       lines_finished = 0;
       record_count = 0;
@@ -275,6 +301,8 @@
       beat_data.delete();
       beat_last.delete();
       beat_user.delete();
+      beat_saturated.delete();
+      last_beat_saturated = 0;
       current = null;
       beat0_held = 0;
       held_beat0 = 0;
@@ -468,6 +496,8 @@
       longint unsigned step;
       longint unsigned accel;
       int unsigned results [];
+      bit saturated [];
+      longint rounded;
       longint unsigned column_values [4];
       longint k;
       int columns;
@@ -488,6 +518,9 @@
 
       columns = line.settings.line_samples / line.settings.decim;
       results = new[line.settings.out_count];
+      saturated = new[line.settings.out_count];
+      line_saturated = 0;
+      line_floored = 0;
       for (int j = 0; j < line.settings.out_count; j++) begin
         int phase;
         phase = int'((position >> 27) & 31);
@@ -499,7 +532,20 @@
         for (int t = 0; t < 4; t++) begin
           column_values[t] = line.x[edge_column(k - 1 + t, columns)];
         end
-        results[j] = convolve(kernel[phase], column_values, line.settings.out_shift);
+        rounded = convolve_rounded(kernel[phase], column_values, line.settings.out_shift);
+        results[j] = saturate(rounded);
+        if (rounded > largest_result) largest_result = rounded;
+        if (j == 0 || rounded > line_largest) line_largest = rounded;
+        if (rounded > RESULT_MAX) begin
+          saturated[j] = 1;
+          errors[ERROR_SATURATION] = 1;
+          saturated_results++;
+          line_saturated++;
+        end
+        if (rounded < 0) begin
+          floored_results++;
+          line_floored++;
+        end
         position = (position + step) & MASK48;
         step = (step + accel) & MASK48;
       end
@@ -509,6 +555,7 @@
                              results[4 * b + 1][15:0], results[4 * b][15:0]});
         beat_last.push_back(b == line.settings.out_count / 4 - 1);
         beat_user.push_back(line.index == 0 && b == 0);
+        beat_saturated.push_back({saturated[4 * b + 3], saturated[4 * b + 2], saturated[4 * b + 1], saturated[4 * b]});
       end
       return problem == "";
     endfunction
@@ -532,6 +579,7 @@
       data = beat_data.pop_front();
       last = beat_last.pop_front();
       user = beat_user.pop_front();
+      last_beat_saturated = beat_saturated.pop_front();
       return 1;
     endfunction
 
--- a/tb/mld_stimulus_pkg.sv
+++ b/tb/mld_stimulus_pkg.sv
@@ -12,12 +12,14 @@
   class stimulus;
     longint unsigned state;
     int              amplitude;              // bits of I and Q in new frames
+    int              full_scale_percent;     // share of samples at full scale
     input_beat_t     source_queue [$];
     logic [63:0]     record_queue [$];
 
     function new();
       state = 64'h2545_F491_4F6C_DD1D;
       amplitude = 16;
+      full_scale_percent = 1;
     endfunction
 
     function void seed(int value);
@@ -44,7 +46,7 @@
     function logic [31:0] random_sample(int amplitude_bits);
       logic [15:0] i;
       logic [15:0] q;
-      if (chance(1)) return 32'h8000_8000;
+      if (chance(full_scale_percent)) return 32'h8000_8000;
       i = 16'($signed(random32()) >>> (32 - amplitude_bits));
       q = 16'($signed(random32()) >>> (32 - amplitude_bits));
       return {q, i};
@@ -89,6 +91,91 @@
       end
     endfunction
 
+    // Lines whose columns sum to the given powers, before the range shift: values holds
+    // the columns of one line after another. A value of COLUMN_MAX or more is given by
+    // full-scale samples, which the range unit saturates.
+    function void push_columns(settings_t s, bit user, longint unsigned values [$]);
+      int columns;
+      int beats;
+      logic [31:0] samples [];
+      input_beat_t beat;
+      columns = s.line_samples / s.decim;
+      beats = s.line_samples / 4;
+      samples = new[s.line_samples];
+      for (int line = 0; line < values.size() / columns; line++) begin
+        foreach (samples[n]) samples[n] = 0;
+        for (int c = 0; c < columns; c++) begin
+          column_samples(values[line * columns + c], samples[c * s.decim], samples[c * s.decim + 1]);
+        end
+        for (int b = 0; b < beats; b++) begin
+          for (int slot = 0; slot < 4; slot++) beat.data[32 * slot +: 32] = samples[4 * b + slot];
+          beat.user = user && line == 0 && b == 0;
+          beat.last = b == beats - 1;
+          source_queue.push_back(beat);
+        end
+      end
+    endfunction
+
+    // Two samples whose powers add up to value.
+    function void column_samples(longint unsigned value, output logic [31:0] first, output logic [31:0] second);
+      longint unsigned parts [4];
+      if (value >= COLUMN_MAX) begin
+        first = 32'h8000_8000;
+        second = 32'h8000_8000;
+        return;
+      end
+      if (!four_squares(value, parts)) $error("no four squares found for %0d", value);
+      first = {16'(parts[1]), 16'(parts[0])};
+      second = {16'(parts[3]), 16'(parts[2])};
+    endfunction
+
+    // A search from the largest squares down, which ends within a few tries for the
+    // values that the bench uses. Factors of 4 are taken out first and the parts doubled,
+    // because the search alone fails on values such as 2^17.
+    function bit four_squares(longint unsigned value, output longint unsigned parts [4]);
+      longint unsigned rest [3];
+      if (value > 0 && value % 4 == 0) begin
+        if (!four_squares(value / 4, parts)) return 0;
+        foreach (parts[p]) parts[p] *= 2;
+        return 1;
+      end
+      for (longint unsigned a = square_root(value); a + 8 > square_root(value); a--) begin
+        if (a > 32767) continue;
+        rest[0] = value - a * a;
+        for (longint unsigned b = square_root(rest[0]); b + 8 > square_root(rest[0]); b--) begin
+          rest[1] = rest[0] - b * b;
+          for (longint unsigned c = square_root(rest[1]); c + 8 > square_root(rest[1]); c--) begin
+            rest[2] = rest[1] - c * c;
+            parts[3] = square_root(rest[2]);
+            if (parts[3] * parts[3] == rest[2] && b <= 32767) begin
+              parts[0] = a;
+              parts[1] = b;
+              parts[2] = c;
+              return 1;
+            end
+            if (c == 0) break;
+          end
+          if (b == 0) break;
+        end
+        if (a == 0) break;
+      end
+      return 0;
+    endfunction
+
+    function longint unsigned square_root(longint unsigned value);
+      longint unsigned low;
+      longint unsigned high;
+      longint unsigned middle;
+      low = 0;
+      high = 64'd4294967295;
+      while (low < high) begin
+        middle = (low + high + 1) / 2;
+        if (middle * middle <= value) low = middle;
+        else high = middle - 1;
+      end
+      return low;
+    endfunction
+
     // Lines at the current amplitude, or at a level drawn per line when spread is set.
     function void push_frame(settings_t s, int lines, bit spread = 0);
       for (int n = 0; n < lines; n++) begin
--- a/tb/tb_mld.sv
+++ b/tb/tb_mld.sv
@@ -26,6 +26,9 @@
   longint pclk_edge = 0;
   real    last_clk_edge = 0.0;
   real    last_pclk_edge = 0.0;
+  longint clk_rise_ps = 0;                   // latest rising edge of each clock
+  longint clk_period_ps = 0;
+  longint pclk_rise_ps = 0;
 
   // DUT PORTS
   logic [127:0] s_axis_tdata = '0;
@@ -124,6 +127,8 @@
              input_beats, output_beats, out_lines, model.record_count, apb.pushed);
     $display("%0d frames, %0d lines with a clamped step, %0d lines that reused terms",
              model.frame_count, model.clamped_lines, model.reused_lines);
+    $display("%0d results clamped at 65535, %0d at 0, largest before the clamp %0d",
+             model.saturated_results, model.floored_results, model.largest_result);
     $display("longest APB access %0d pclk cycles", apb_longest);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0) begin
@@ -136,12 +141,20 @@
   endtask
 
   // CLOCK GENERATION
+  function automatic longint picoseconds(real time_ns);
+    return longint'(time_ns * 1000.0);
+  endfunction
+
   task automatic start_clocks();
     fork
       forever begin
         #(clk_period / 2.0);
         last_clk_edge = $realtime;
-        if (!clk) cycle++;
+        if (!clk) begin
+          cycle++;
+          clk_period_ps = picoseconds(last_clk_edge) - clk_rise_ps;
+          clk_rise_ps = picoseconds(last_clk_edge);
+        end
         clk = ~clk;
       end
       begin
@@ -149,7 +162,10 @@
         forever begin
           #(PCLK_PERIOD / 2.0);
           last_pclk_edge = $realtime;
-          if (!pclk) pclk_edge++;
+          if (!pclk) begin
+            pclk_edge++;
+            pclk_rise_ps = picoseconds(last_pclk_edge);
+          end
           pclk = ~pclk;
         end
       end
@@ -246,9 +262,11 @@
   // OUTPUT SINK AND PASS-THROUGH SOURCE
   int sink_ready_percent = 100;
   int pass_valid_percent = 70;
+  bit hold_last_beat = 0;                    // keeps a line's last beat waiting at the port
 
   always @(negedge clk) begin
-    m_axis_tready = stim.chance(sink_ready_percent);
+    m_axis_tready = stim.chance(sink_ready_percent)
+                    && !(hold_last_beat && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1);
     pt_in_valid = stim.chance(pass_valid_percent);
     for (int w = 0; w < 16; w++) pt_in_data[32 * w +: 32] = stim.random32();
   end
@@ -267,6 +285,12 @@
   logic         held_last = 0;
   logic         held_user = 0;
 
+  // port cycles of the last record and of the last beat with a result clamped at the top
+  longint record_start_cycle = 0;
+  longint beat_presented_cycle = 0;
+  longint saturated_beat_cycle = 0;
+  int     saturated_beats = 0;
+
   int     padding_beats = 0;
   longint padding_end = 0;
   int     padding_low = 0;
@@ -411,6 +435,7 @@
     if (lp_valid && lp_ready === 1'b1) begin
       record_taken = 1;
       last_movement = cycle;
+      if (!lp_data[63]) record_start_cycle = cycle;
       model.accept_record_beat(lp_data);
     end
   endfunction
@@ -423,6 +448,7 @@
     bit line_begins;
     string problem;
 
+    if (m_axis_tvalid === 1'b1 && !output_held) beat_presented_cycle = cycle;
     if (output_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data
                         || m_axis_tlast !== held_last || m_axis_tuser !== held_user)) begin
       fail("output beat changed or withdrawn before m_axis_tready");
@@ -442,6 +468,10 @@
       return;
     end
     if (problem != "") fail(problem);
+    if (model.last_beat_saturated != 0) begin
+      saturated_beat_cycle = beat_presented_cycle;
+      saturated_beats++;
+    end
 
     if (line_begins) begin
       out_line_first[out_lines] = cycle;
@@ -476,6 +506,31 @@
     if (!apb_sync2) apb_checks = 1;
   end
 
+  // CORE VIEW OF APB REQUESTS
+  // The APB master raises the copy's input at each setup edge with a nonblocking
+  // assignment, as the bridge's request flop does, so a clk edge in the same time step
+  // sees the old value in both.
+  logic   request_raised = 1'b0;
+  logic   request_sync1 = 1'b0;                // bench copy of the core's request synchronizer
+  logic   request_sync2 = 1'b0;
+  longint request_seen = 0;                    // cycle in which the copy's output rises
+
+  always @(posedge clk) begin
+    if (request_sync1 && !request_sync2) request_seen = cycle;
+    request_sync2 = request_sync1;
+    request_sync1 = request_raised;
+  end
+
+  // Cycle in which the copy will show a request raised at a later pclk edge, from the
+  // clocks' edges in picoseconds. It is -1 where a clk edge falls on that pclk edge or
+  // where the edge is not ahead.
+  function automatic longint request_seen_cycle(longint edge_number);
+    longint since;
+    since = pclk_rise_ps + (edge_number - pclk_edge) * picoseconds(PCLK_PERIOD) - clk_rise_ps;
+    if (clk_period_ps <= 0 || since <= 0 || since % clk_period_ps == 0) return -1;
+    return cycle + since / clk_period_ps + 2;
+  endfunction
+
   // REGISTER MODEL
   function automatic logic [31:0] register_mask(int word);
     case (word)
@@ -513,7 +568,7 @@
     case (word)
       0:       return 32'h4D4C_4401;
       2:       return LANES << 4;
-      3:       return {28'b0, model.errors};
+      3:       return 32'(model.errors);
       4:       return 0;
       default: return staging[word];
     endcase
@@ -540,7 +595,7 @@
         run_known_zero = !value[0];
         staging[1] = value & 32'h1;
       end
-      3: model.errors &= ~value[3:0];
+      3: model.errors &= ~value[ERROR_BITS-1:0];
       4: begin
         committed = staged_settings();
         if (committed.line_samples / 4 + 64 > line_time) line_time = committed.line_samples / 4 + 64;
@@ -558,6 +613,9 @@
     logic [31:0] data;
     longint      setup_edge;
     longint      end_edge;
+    longint      setup_cycle;                // core cycles counted at those edges
+    longint      end_cycle;
+    longint      request_seen;               // the core's synchronizer shows the request
     int          core_epoch;
   } apb_result_t;
 
@@ -630,6 +688,9 @@
       result.error = 0;
       result.data = '0;
       result.end_edge = 0;
+      result.setup_cycle = 0;
+      result.end_cycle = 0;
+      result.request_seen = 0;
       result.core_epoch = core_reset_epoch;
       psel = 1'b1;
       penable = 1'b0;
@@ -638,12 +699,15 @@
       pwdata = operation.write ? operation.value : stim.random32();
       @(posedge pclk);
       result.setup_edge = pclk_edge;
+      result.setup_cycle = cycle;
       apb_setup_edge = pclk_edge;
       apb_setup_seen = 1;
       if (!presetn) begin
         result.aborted = 1;
         result.end_edge = pclk_edge;
       end else begin
+        request_raised <= 1'b1;
+        request_seen = 0;
         @(negedge pclk);
         penable = 1'b1;
         forever begin
@@ -653,6 +717,7 @@
             result.error = pslverr;
             result.data = prdata;
             result.end_edge = pclk_edge;
+            result.end_cycle = cycle;
             break;
           end
           if (!presetn) begin
@@ -665,6 +730,8 @@
             break;
           end
         end
+        request_raised <= 1'b0;
+        result.request_seen = request_seen;
       end
       @(negedge pclk);
       psel = 1'b0;
@@ -747,17 +814,21 @@
   endtask
 
   task automatic clear_errors();
-    apb.write(12'h00C, 32'hF);
+    apb.write(12'h00C, 32'h1F);
     apb.check(12'h00C, 0);
     apb_sync();
   endtask
 
-  // ERRORS against the model, and the model against what the test expects.
-  task automatic check_errors(bit [3:0] expected, string where);
+  // ERRORS against the model, and the model against what the test expects in the bits
+  // of mask. Tests on random data leave SATURATION to the model alone.
+  localparam bit [ERROR_BITS-1:0] NOT_SATURATION = ~(ERROR_BITS'(1) << ERROR_SATURATION);
+
+  task automatic check_errors(bit [ERROR_BITS-1:0] expected, string where, bit [ERROR_BITS-1:0] mask = '1);
     apb.check_model(12'h00C);
     apb_sync();
-    if (model.errors !== expected) begin
-      fail($sformatf("%s: the model's errors are %h, the test expects %h", where, model.errors, expected));
+    if ((model.errors & mask) !== (expected & mask)) begin
+      fail($sformatf("%s: the model's errors are %h, the test expects %h under mask %h", where, model.errors,
+                     expected, mask));
     end
   endtask
 
@@ -851,10 +922,11 @@
     real lowest;
 
     // 896 outputs at two lanes leave 64 of the 512 cycles of an input line to the
-    // resampler's start-up, whose length the specification does not give.
+    // resampler's start-up, whose length the specification does not give. An output
+    // shift of 15 keeps the largest result near half of 65535, as software would set it.
     start_block();
     lines = 8;
-    s = stim.make_settings(2048, 2, 3, 896, 20.0, 1.05, 2.0e-7, 3, 14);
+    s = stim.make_settings(2048, 2, 3, 896, 20.0, 1.05, 2.0e-7, 3, 15);
     configure(s);
     stim.push_records(lines - s.looks + 1, stim.random_range(0, 255));
     stim.push_frame(s, lines);
@@ -873,6 +945,8 @@
     if (in_rate < 4.0) fail($sformatf("input rate %0.4f samples a cycle, below 4", in_rate));
     if (lowest < 1.0) fail($sformatf("output rate %0.4f samples a lane cycle, below 1", lowest));
     finish_test();
+    if (model.errors != 0) fail($sformatf("the workload ends with errors %h, among them %0d results over 65535",
+                                          model.errors, model.saturated_results));
   endtask
 
   // Output count above the full-rate condition: the input is held at line starts.
@@ -1106,7 +1180,7 @@
       sequence_number += 3;
       stim.push_frame(s, 3);
       wait_drained();
-      check_errors(cases[c].error ? 4'b0100 : 4'b0000, $sformatf("step case %0d", c));
+      check_errors(cases[c].error ? 5'b00100 : 5'b00000, $sformatf("step case %0d", c), NOT_SATURATION);
       clear_errors();
     end
     finish_test();
@@ -1128,14 +1202,14 @@
     stim.push_records(3, 10);
     stim.push_frame(s, 3);
     wait_drained();
-    check_errors(4'b1000, "record ahead of FIRST");
+    check_errors(5'b01000, "record ahead of FIRST", NOT_SATURATION);
     clear_errors();
 
     // a clean frame across the wrap of the sequence number
     stim.push_records(4, 254);
     stim.push_frame(s, 4);
     wait_drained();
-    check_errors(4'b0000, "sequence wrap");
+    check_errors(5'b00000, "sequence wrap", NOT_SATURATION);
 
     // a skipped number: the line reuses the previous terms
     stim.push_record(stim.random_record(1, 30));
@@ -1144,7 +1218,7 @@
     stim.push_record(stim.random_record(0, 34));
     stim.push_frame(s, 5);
     wait_drained();
-    check_errors(4'b1000, "skipped sequence number");
+    check_errors(5'b01000, "skipped sequence number", NOT_SATURATION);
     clear_errors();
 
     // an older number is dropped
@@ -1154,7 +1228,7 @@
     stim.push_record(stim.random_record(0, 52));
     stim.push_frame(s, 3);
     wait_drained();
-    check_errors(4'b1000, "older sequence number");
+    check_errors(5'b01000, "older sequence number", NOT_SATURATION);
     clear_errors();
 
     // a second beat 0 replaces the first
@@ -1164,7 +1238,7 @@
     stim.push_record(r);
     stim.push_frame(s, 2);
     wait_drained();
-    check_errors(4'b1000, "second beat 0");
+    check_errors(5'b01000, "second beat 0", NOT_SATURATION);
     clear_errors();
 
     // a beat 1 without its beat 0 is dropped
@@ -1173,7 +1247,7 @@
     stim.push_record(stim.random_record(0, 81));
     stim.push_frame(s, 2);
     wait_drained();
-    check_errors(4'b1000, "lone beat 1");
+    check_errors(5'b01000, "lone beat 1", NOT_SATURATION);
     clear_errors();
 
     // a beat 1 with another number drops both
@@ -1183,7 +1257,7 @@
     stim.push_record(stim.random_record(0, 91));
     stim.push_frame(s, 2);
     wait_drained();
-    check_errors(4'b1000, "beat 1 of another record");
+    check_errors(5'b01000, "beat 1 of another record", NOT_SATURATION);
     clear_errors();
 
     // a lost beat 1: the next record is ahead and waits
@@ -1192,7 +1266,7 @@
     stim.push_record(stim.random_record(0, 112));
     stim.push_frame(s, 3);
     wait_drained();
-    check_errors(4'b1000, "lost beat 1");
+    check_errors(5'b01000, "lost beat 1", NOT_SATURATION);
     clear_errors();
 
     // distances at the limits: 128 behind is dropped, 127 ahead is kept
@@ -1202,12 +1276,12 @@
     stim.push_record(stim.random_record(0, 202 + 127));
     stim.push_frame(s, 3);
     wait_drained();
-    check_errors(4'b1000, "sequence distances at the limits");
+    check_errors(5'b01000, "sequence distances at the limits", NOT_SATURATION);
     clear_errors();
     stim.push_records(2, 90);
     stim.push_frame(s, 2);
     wait_drained();
-    check_errors(4'b1000, "record kept from the frame before");
+    check_errors(5'b01000, "record kept from the frame before", NOT_SATURATION);
     clear_errors();
 
     // FIRST inside a frame is kept for the next frame
@@ -1217,11 +1291,11 @@
     stim.push_record(stim.random_record(0, 122));
     stim.push_frame(s, 4);
     wait_drained();
-    check_errors(4'b1000, "FIRST inside a frame");
+    check_errors(5'b01000, "FIRST inside a frame", NOT_SATURATION);
     clear_errors();
     stim.push_frame(s, 3);
     wait_drained();
-    check_errors(4'b0000, "frame after a kept FIRST");
+    check_errors(5'b00000, "frame after a kept FIRST", NOT_SATURATION);
 
     // rst_n alone between the two beats of a record
     r = stim.random_record(1, 130);
@@ -1244,7 +1318,7 @@
     set_run(1);
     stim.push_frame(s, 3);
     wait_drained();
-    check_errors(4'b1000, "reset between record beats");
+    check_errors(5'b01000, "reset between record beats", NOT_SATURATION);
     clear_errors();
 
     // a leftover record after a core reset
@@ -1259,7 +1333,7 @@
     set_run(1);
     stim.push_frame(s, 3);
     wait_drained();
-    check_errors(4'b1000, "leftover record after reset");
+    check_errors(5'b01000, "leftover record after reset", NOT_SATURATION);
     finish_test();
   endtask
 
@@ -1280,7 +1354,7 @@
     stim.push_records(4, 1);
     stim.push_frame(s, 5);
     wait_drained();
-    check_errors(4'b0001, "beats before the first frame");
+    check_errors(5'b00001, "beats before the first frame", NOT_SATURATION);
     clear_errors();
 
     // tuser inside a line is ignored
@@ -1291,7 +1365,7 @@
     stim.push_line(s, 0);
     stim.push_line(s, 0);
     wait_drained();
-    check_errors(4'b0001, "tuser inside a line");
+    check_errors(5'b00001, "tuser inside a line", NOT_SATURATION);
     clear_errors();
 
     // short and long lines
@@ -1302,7 +1376,7 @@
     stim.push_line(s, 0, 0, -1, 5);
     stim.push_line(s, 0, 0, 0);
     wait_drained();
-    check_errors(4'b0010, "short and long lines");
+    check_errors(5'b00010, "short and long lines", NOT_SATURATION);
     clear_errors();
 
     // a frame shorter than the window gives no output line
@@ -1310,7 +1384,7 @@
     stim.push_records(3, 60);
     stim.push_frame(s, 4);
     wait_drained();
-    check_errors(4'b0000, "frame shorter than the window");
+    check_errors(5'b00000, "frame shorter than the window", NOT_SATURATION);
 
     // CTRL.RUN stops the input at a line boundary
     stim.push_records(5, 80);
@@ -1405,16 +1479,23 @@
     apb_sync();
 
     // one frame with every error: dropped beats, a short line, a clamped step and a dropped record
+    // The samples drawn here depend on how many core cycles the accesses above took, so they
+    // change with the clock ratio. Seven-bit samples and no full-scale ones keep every result
+    // below 18,500, so SATURATION stays clear at any ratio.
     set_run(1);
+    stim.amplitude = 7;
+    stim.full_scale_percent = 0;
     stim.push_line(s, 0, 0, 2);
     stim.push_record(stim.random_record(0, 3));
     stim.push_records(3, 4);
     stim.push_line(s, 1);
     stim.push_line(s, 0, 0, 10);
     stim.push_line(s, 0);
+    stim.amplitude = 8;
+    stim.full_scale_percent = 1;
     wait_drained();
     check_register(12'h008, LANES << 4);
-    check_errors(4'b1111, "every error");
+    check_errors(5'b01111, "every error");
     write_register(12'h00C, 32'hFFFF_FFF5);
     check_register(12'h00C, 32'hA);
     write_register(12'h00C, 0);
@@ -1615,7 +1696,7 @@
     staging[12] = value;
     check_all_registers(0, 0);
     wait_drained();
-    check_errors(4'b0000, "after the APB reset in traffic");
+    check_errors(5'b00000, "after the APB reset in traffic", NOT_SATURATION);
 
     // both together
     stim.push_records(5, 140);
@@ -1655,6 +1736,458 @@
     finish_test();
   endtask
 
+  // SATURATION
+  // The frames below have a range shift of 0, and most start on whole columns with a
+  // step of 1.0, so that phase 0 of the cubic kernel, which is the identity, gives every
+  // result as its column. Each output line runs alone: its record is held back until its
+  // input has reached a line buffer.
+  typedef longint unsigned column_list_t [$];
+
+  localparam bit [ERROR_BITS-1:0] SATURATION_ONLY = ERROR_BITS'(1) << ERROR_SATURATION;
+  localparam int SWEEP_PERIOD = 111;         // pclk cycles from one step's reference edge to the next
+  localparam int SWEEP_APB_START = 8;        // pclk cycles from a step's reference edge to its read
+  localparam int SWEEP_FIRST_OFFSET = -80;   // core cycles from the read's request to the first release
+  localparam int SWEEP_CLEAR_LAST = SWEEP_APB_START + APB_NORMAL_LIMIT + 3;   // latest setup edge of a clearing write
+
+  int probe_sequence = 0;
+
+  function automatic column_list_t quiet_columns(int columns);
+    column_list_t values;
+    for (int c = 0; c < columns; c++) values.push_back(stim.random_range(0, 60000));
+    return values;
+  endfunction
+
+  function automatic longint largest_column(column_list_t values);
+    longint largest;
+    largest = 0;
+    foreach (values[c]) if (values[c] > largest) largest = values[c];
+    return largest;
+  endfunction
+
+  // Every third column at level, so that half-column positions see both lobes.
+  function automatic column_list_t spike_columns(int columns, longint unsigned level);
+    column_list_t values;
+    for (int c = 0; c < columns; c++) values.push_back((c % 3 == 0) ? level : 0);
+    return values;
+  endfunction
+
+  function automatic record_t next_record(bit first, longint dp = 0);
+    record_t r;
+    r = stim.make_record(first, probe_sequence, dp);
+    probe_sequence++;
+    return r;
+  endfunction
+
+  task automatic wait_line_in();
+    while (stim.source_queue.size() > 0 || s_axis_tvalid) @(posedge clk);
+    wait_cycles(40);
+  endtask
+
+  task automatic release_record(record_t r);
+    stim.push_record(r);
+    record_hold = 0;
+    while (stim.record_queue.size() > 0) @(posedge clk);
+    record_hold = 1;
+  endtask
+
+  task automatic wait_last_beat_held();
+    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)) @(posedge clk);
+    wait_cycles(4);
+  endtask
+
+  task automatic clear_saturation();
+    write_register(12'h00C, SATURATION_ONLY);
+    check_register(12'h00C, 0);
+  endtask
+
+  // Runs the lines and the output line of one record, then checks ERRORS.
+  task automatic probe(settings_t s, bit first, column_list_t values, longint dp, bit saturates,
+                       longint largest, string what);
+    stim.push_columns(s, first, values);
+    wait_line_in();
+    release_record(next_record(first, dp));
+    wait_drained();
+    if ((model.line_saturated > 0) != saturates || model.line_largest != largest) begin
+      fail($sformatf("%s: the model gives %0d results over 65535 and %0d as the largest, the test intends %0d",
+                     what, model.line_saturated, model.line_largest, largest));
+    end
+    check_errors(saturates ? SATURATION_ONLY : 0, what);
+  endtask
+
+  // SWEEP
+  // Each step holds a line with one clamped result in its buffer, then reads ERRORS and
+  // clears it from fixed pclk edges after a reference edge. The record is released a chosen
+  // number of core cycles before or after the cycle in which the core sees the request of
+  // one of the two accesses, worked out from the clocks before the release. So from step
+  // to step the event moves by one core cycle against that access, at any ratio of the
+  // clocks, and the record, the beat and the accesses keep their places otherwise.
+  typedef struct {
+    int     offset;
+    longint record_start;                    // this and the next seven in core cycles from the release
+    longint presented;                       // tvalid rises in this cycle
+    longint read_setup;
+    longint read_seen;
+    longint read_end;
+    longint clear_setup;
+    longint clear_seen;
+    longint clear_end;
+    longint read_setup_edge;                 // this and the next three in pclk edges from the reference
+    longint read_end_edge;
+    longint clear_setup_edge;
+    longint clear_end_edge;
+    bit     read_set;
+    bit     kept;
+  } saturation_step_t;
+
+  longint sweep_edge = 0;
+
+  // True where no clk edge falls on the read's setup edge or on any edge that the clearing
+  // write can start on: the given one, or while that is 0, any within the APB time limit.
+  function automatic bit edges_apart(longint clear_edge);
+    if (request_seen_cycle(sweep_edge + SWEEP_APB_START + 1) < 0) return 0;
+    if (clear_edge > 0) return request_seen_cycle(sweep_edge + clear_edge) >= 0;
+    for (longint e = sweep_edge + SWEEP_APB_START + 3; e <= sweep_edge + SWEEP_CLEAR_LAST; e++) begin
+      if (request_seen_cycle(e) < 0) return 0;
+    end
+    return 1;
+  endfunction
+
+  // One step, with the record released offset core cycles from the request of the clearing
+  // write where on_clear is set, else of the read. The clearing write starts on clear_edge,
+  // or right after the read where that is 0.
+  task automatic saturation_step(settings_t s, column_list_t values, bit on_clear, int offset,
+                                 longint clear_edge, output saturation_step_t step);
+    longint read_seen;
+    longint clear_seen;
+    longint release_cycle;
+    int beats_before;
+    apb_result_t read_result;
+    apb_result_t clear_result;
+    logic [31:0] value;
+    string where;
+
+    stim.push_columns(s, 0, values);
+    wait_line_in();
+
+    // A clk edge on a setup edge would leave the core cycle of its request to the order of
+    // events in one time step, so a reference edge is passed over where that can happen.
+    while (sweep_edge <= pclk_edge + 1) sweep_edge += SWEEP_PERIOD;
+    for (int tries = 0; tries < SWEEP_PERIOD; tries++) begin
+      if (edges_apart(clear_edge)) break;
+      sweep_edge++;
+    end
+    if (!edges_apart(clear_edge)) begin
+      fail($sformatf("sweep at offset %0d: no reference edge up to pclk edge %0d keeps clk edges off the setup edges",
+                     offset, sweep_edge));
+      end_run();
+    end
+    read_seen = request_seen_cycle(sweep_edge + SWEEP_APB_START + 1);
+    clear_seen = (clear_edge > 0) ? request_seen_cycle(sweep_edge + clear_edge) : 0;
+    release_cycle = (on_clear ? clear_seen : read_seen) + offset;
+
+    wait_pclk_edge(sweep_edge);
+    beats_before = saturated_beats;
+    stim.push_record(next_record(0));
+    fork
+      begin
+        do @(posedge clk); while (cycle < release_cycle);
+        release_cycle = cycle;
+        #0.1;
+        record_hold = 0;
+      end
+      begin
+        wait_pclk_edge(sweep_edge + SWEEP_APB_START);
+        apb.push(12'h00C, 1'b0, 0, EXPECT_OKAY);
+        apb_sync();
+        read_result = apb_last;
+        if (clear_edge > 0) wait_pclk_edge(sweep_edge + clear_edge - 1);
+        else clear_seen = request_seen_cycle(pclk_edge + 2);   // the master's setup edge for it
+        apb.write(12'h00C, SATURATION_ONLY);
+        apb_sync();
+        clear_result = apb_last;
+      end
+    join
+    wait_drained();
+    record_hold = 1;
+    read_register(12'h00C, value);
+    clear_saturation();
+
+    step.offset = offset;
+    step.record_start = record_start_cycle - release_cycle;
+    step.presented = saturated_beat_cycle - 1 - release_cycle;
+    step.read_setup = read_result.setup_cycle - release_cycle;
+    step.read_seen = read_result.request_seen - release_cycle;
+    step.read_end = read_result.end_cycle - release_cycle;
+    step.clear_setup = clear_result.setup_cycle - release_cycle;
+    step.clear_seen = clear_result.request_seen - release_cycle;
+    step.clear_end = clear_result.end_cycle - release_cycle;
+    step.read_setup_edge = read_result.setup_edge - sweep_edge;
+    step.read_end_edge = read_result.end_edge - sweep_edge;
+    step.clear_setup_edge = clear_result.setup_edge - sweep_edge;
+    step.clear_end_edge = clear_result.end_edge - sweep_edge;
+    step.read_set = read_result.data[ERROR_SATURATION];
+    step.kept = value[ERROR_SATURATION];
+    where = on_clear ? "clearing write" : "read";
+    $display("sweep: %0s offset %0d, record %0d, beat %0d, read %0d to %0d seen %0d gives %b, clear %0d to %0d seen %0d leaves %b",
+             where, offset, step.record_start, step.presented, step.read_setup, step.read_end, step.read_seen,
+             step.read_set, step.clear_setup, step.clear_end, step.clear_seen, step.kept);
+
+    // The copy of the synchronizer showed each request in the cycle worked out for it, and
+    // the record left its hold at the offset asked for.
+    if (read_result.request_seen != read_seen || clear_result.request_seen != clear_seen) begin
+      fail($sformatf("sweep at offset %0d: requests seen in cycles %0d and %0d, worked out as %0d and %0d", offset,
+                     read_result.request_seen, clear_result.request_seen, read_seen, clear_seen));
+    end
+    if ((on_clear ? step.clear_seen : step.read_seen) != -offset) begin
+      fail($sformatf("sweep at offset %0d: the record was released at offset %0d from the %0s's request",
+                     offset, -(on_clear ? step.clear_seen : step.read_seen), where));
+    end
+
+    // The bit is set once the beat is presented, and can't be set before the record arrives.
+    if (saturated_beats != beats_before + 1) begin
+      fail($sformatf("sweep at offset %0d: %0d beats with a clamped result, expected 1", offset,
+                     saturated_beats - beats_before));
+    end
+    if (step.presented <= step.read_setup && !step.read_set) begin
+      fail($sformatf("sweep at offset %0d: SATURATION reads 0 from a read that starts %0d cycles after the clamped beat",
+                     offset, step.read_setup - step.presented));
+    end
+    if (step.record_start >= step.read_end && step.read_set) begin
+      fail($sformatf("sweep at offset %0d: SATURATION reads 1 before the record of the clamped line", offset));
+    end
+    if (step.presented <= step.clear_setup && step.kept) begin
+      fail($sformatf("sweep at offset %0d: a clearing write that starts after the clamped beat leaves the bit set",
+                     offset));
+    end
+    if (step.record_start >= step.clear_end && !step.kept) begin
+      fail($sformatf("sweep at offset %0d: a clamp after the clearing write leaves the bit clear", offset));
+    end
+  endtask
+
+  // The record and the beat keep their core cycles from the release, the accesses their
+  // pclk edges, and the core sees each request as many core cycles after its setup edge.
+  function automatic bit same_timing(saturation_step_t step, saturation_step_t first);
+    return step.record_start == first.record_start && step.presented == first.presented
+        && step.read_setup_edge == first.read_setup_edge && step.read_end_edge == first.read_end_edge
+        && step.clear_setup_edge == first.clear_setup_edge && step.clear_end_edge == first.clear_end_edge
+        && step.read_seen - step.read_setup == first.read_seen - first.read_setup
+        && step.clear_seen - step.clear_setup == first.clear_seen - first.clear_setup;
+  endfunction
+
+  task automatic timed_saturation_step(settings_t s, column_list_t values, bit on_clear, int offset,
+                                       saturation_step_t first, output saturation_step_t step);
+    saturation_step(s, values, on_clear, offset, first.clear_setup_edge, step);
+    if (!same_timing(step, first)) begin
+      fail($sformatf("sweep at offset %0d: the record, the beat or the accesses moved against the first step",
+                     offset));
+    end
+  endtask
+
+  // Finds two releases one core cycle apart, the first cleared and the second kept. The
+  // event then met the clearing write in one core cycle in one of the two.
+  task automatic sweep_collision(settings_t s, int columns);
+    column_list_t values;
+    saturation_step_t first;
+    saturation_step_t step;
+    int delay;
+    int arrival;
+    int offset;
+    int cleared;
+    int kept;
+
+    values = quiet_columns(columns);
+    values[1] = 65536;
+    sweep_edge = pclk_edge;
+    saturation_step(s, values, 0, SWEEP_FIRST_OFFSET, 0, first);
+    delay = first.presented;
+    arrival = first.record_start;
+    if (first.presented > first.read_setup) begin
+      fail($sformatf("sweep: the clamped beat came %0d cycles after its record, too late for the first read",
+                     first.presented - first.record_start));
+      return;
+    end
+
+    // the read at the latency bound, and one cycle later
+    offset = first.read_setup - first.read_seen - delay;
+    timed_saturation_step(s, values, 0, offset, first, step);
+    timed_saturation_step(s, values, 0, offset + 1, first, step);
+
+    // The clearing write: surely after the event, surely before it, and between. The write
+    // ends on a pclk edge, which lies one core cycle later against the core's view of its
+    // request at some ratios of the clocks, so the kept step has one cycle in hand.
+    cleared = first.clear_setup - first.clear_seen - delay;
+    kept = first.clear_end - first.clear_seen + 1 - arrival;
+    timed_saturation_step(s, values, 1, cleared, first, step);
+    timed_saturation_step(s, values, 1, kept, first, step);
+    if (step.kept != 1) return;
+    while (kept - cleared > 1) begin
+      offset = (cleared + kept) / 2;
+      timed_saturation_step(s, values, 1, offset, first, step);
+      if (step.kept) kept = offset;
+      else cleared = offset;
+    end
+
+    // two steps either side, and the pair again
+    for (offset = cleared - 2; offset <= kept + 2; offset++) begin
+      timed_saturation_step(s, values, 1, offset, first, step);
+      if (step.kept != (offset >= kept)) begin
+        fail($sformatf("sweep at offset %0d: the bit is %0s, against the steps before", offset,
+                       step.kept ? "kept" : "cleared"));
+      end
+    end
+    $display("sweep: against the clearing write's request, the write wins at offset %0d and the bit stays set at %0d",
+             cleared, kept);
+  endtask
+
+  task automatic test_saturation();
+    settings_t a;
+    settings_t b;
+    settings_t c;
+    column_list_t values;
+    logic [31:0] value;
+    int columns;
+    int polls;
+    longint unsigned column_ten [7] = '{COLUMN_MAX, COLUMN_MAX, COLUMN_MAX, COLUMN_MAX, 4, 0, COLUMN_MAX};
+    longint unsigned column_eleven [7] = '{0, COLUMN_MAX, COLUMN_MAX, COLUMN_MAX, COLUMN_MAX, 4, 0};
+
+    start_block();
+    write_kernel_phase(8, kernel_word(0, 1024, 1024, 0), EXPECT_OKAY);
+    columns = 24;
+    a = stim.make_settings(2 * columns, 2, 1, columns, 0.0, 1.0, 0.0, 0, 0);
+    configure(a);
+    set_run(1);
+    record_hold = 1;
+    probe_sequence = stim.random_range(0, 255);
+
+    // the largest result that is not clamped, in every slot of both lanes
+    values = quiet_columns(columns);
+    for (int j = 0; j < columns; j += 3) values[j] = 65535;
+    probe(a, 1, values, 0, 0, 65535, "results of 65535");
+
+    // one clamped result in each lane, and writes that leave the bit
+    for (int lane = 0; lane < LANES; lane++) begin
+      values = quiet_columns(columns);
+      values[LANES * (3 + lane) + lane] = 65536;
+      probe(a, 0, values, 0, 1, 65536, $sformatf("result of 65536 in lane %0d", lane));
+      write_register(12'h00C, 32'h0F);
+      check_register(12'h00C, SATURATION_ONLY);
+      write_register(12'h00C, ~32'(SATURATION_ONLY));
+      check_register(12'h00C, SATURATION_ONLY);
+      clear_saturation();
+    end
+
+    // far over the top, in the first and in the last slot of a line
+    values = quiet_columns(columns);
+    values[0] = 64'h2_0000;
+    probe(a, 0, values, 0, 1, 64'h2_0000, "result of 2^17");
+    clear_saturation();
+    values = quiet_columns(columns);
+    values[columns - 1] = COLUMN_MAX;
+    probe(a, 0, values, 0, 1, COLUMN_MAX, "result of 2^29 - 1");
+    clear_saturation();
+
+    // half-column positions take the kernel's negative lobes, so results are also clamped at 0
+    probe(a, 0, spike_columns(columns, 116506), ONE_COLUMN / 2, 0, 65535, "results below 0 and up to 65535");
+    if (model.line_floored == 0) fail("no result below 0 with half-column positions");
+    probe(a, 0, spike_columns(columns, 116508), ONE_COLUMN / 2, 1, 65536, "results below 0 and up to 65536");
+
+    // presetn alone keeps the bit, and rst_n alone clears it
+    pulse_resets(0, 1, RESET_MIN);
+    while (pclk_edge < apb_rise_edge + 2) @(posedge pclk);
+    check_errors(SATURATION_ONLY, "after the APB reset");
+    pulse_resets(1, 0, RESET_MIN);
+    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
+    check_all_registers(1, 1);
+    check_errors(0, "after the core reset");
+
+    // a clearing write over the event
+    configure(a);
+    set_run(1);
+    values = quiet_columns(columns);
+    probe(a, 1, values, 0, 0, largest_column(values), "first line after the core reset");
+    sweep_collision(a, columns);
+
+    // a clamp in the last beat before idle, with the beat held at the port and without
+    values = quiet_columns(columns);
+    values[columns - 1] = 65536;
+    stim.push_columns(a, 0, values);
+    wait_line_in();
+    set_run(0);
+    hold_last_beat = 1;
+    release_record(next_record(0));
+    wait_last_beat_held();
+    check_register(12'h008, LANES << 4);
+    check_errors(SATURATION_ONLY, "clamped last beat waiting at the port");
+    hold_last_beat = 0;
+    wait_idle();
+    check_errors(SATURATION_ONLY, "clamped last beat once idle");
+    clear_saturation();
+
+    set_run(1);
+    stim.push_columns(a, 0, values);
+    wait_line_in();
+    set_run(0);
+    release_record(next_record(0));
+    polls = 0;
+    do begin
+      read_register(12'h008, value);
+      polls++;
+    end while (!value[0] && polls < 200);
+    if (!value[0]) fail("STATUS.IDLE never rose");
+    read_register(12'h00C, value);
+    if (!value[ERROR_SATURATION]) fail("SATURATION reads 0 after STATUS.IDLE rose behind a clamped last beat");
+    $display("STATUS.IDLE rose on read %0d after the record of a clamped last beat", polls);
+    wait_drained();
+    clear_saturation();
+
+    // rst_n alone with a clamped beat waiting at the port
+    set_run(1);
+    stim.push_columns(a, 0, values);
+    wait_line_in();
+    hold_last_beat = 1;
+    release_record(next_record(0));
+    wait_last_beat_held();
+    check_errors(SATURATION_ONLY, "clamped beat waiting before the core reset");
+    pulse_resets(1, 0, RESET_MIN);
+    hold_last_beat = 0;
+    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
+    check_all_registers(1, 1);
+    wait_cycles(200);
+    check_errors(0, "after the core reset with a clamped beat in flight");
+
+    // rounding before the clamp
+    b = stim.make_settings(2 * columns, 2, 1, columns, 0.0, 1.0, 0.0, 0, 1);
+    configure(b);
+    set_run(1);
+    values = quiet_columns(columns);
+    values[2] = 131070;
+    values[13] = 131070;
+    probe(b, 1, values, 0, 0, 65535, "x of 131070 at an output shift of 1");
+    values[7] = 131071;
+    probe(b, 0, values, 0, 1, 65536, "x of 131071 at an output shift of 1");
+    clear_saturation();
+
+    // results of 2^31 and 2^32, with nothing in bits 30 to 16: six looks of 2^29 - 1
+    // columns, two steps apart, and phase 8 set to add the two middle taps
+    c = stim.make_settings(2 * columns, 2, 6, 12, 0.25, 2.0, 0.0, 0, 0);
+    configure(c);
+    values.delete();
+    for (int line = 0; line < 6; line++) begin
+      for (int column = 0; column < columns; column++) begin
+        values.push_back((column == 10) ? column_ten[line] : (column == 11) ? column_eleven[line] : 0);
+      end
+    end
+    probe(c, 1, values, -ONE_COLUMN / 4, 1, 64'h8000_0000, "result of 2^31");
+    clear_saturation();
+    values.delete();
+    for (int column = 0; column < columns; column++) begin
+      values.push_back((column == 10) ? column_ten[6] : (column == 11) ? column_eleven[6] : 0);
+    end
+    probe(c, 0, values, 0, 1, 64'h1_0000_0000, "result of 2^32");
+    clear_saturation();
+    finish_test();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1678,6 +2211,7 @@
       "registers":     test_registers();
       "reset_sweep":   test_reset_sweep();
       "resets":        test_resets();
+      "saturation":    test_saturation();
       default:         fail($sformatf("unknown test '%s'", test_name));
     endcase
     end_run();
