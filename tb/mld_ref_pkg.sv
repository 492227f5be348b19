package mld_ref_pkg;

  // FORMATS
  localparam longint unsigned MASK48 = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint unsigned COLUMN_MAX = 64'h1FFF_FFFF;
  localparam longint STEP_MAX = 64'sh4_0000_0000;   // 4.0 columns
  localparam longint ONE_COLUMN = 64'sh1_0000_0000;

  localparam int ERROR_FRAMING = 0;
  localparam int ERROR_LENGTH = 1;
  localparam int ERROR_STEP = 2;
  localparam int ERROR_RECORD = 3;

  typedef struct {
    int unsigned     line_samples;
    int unsigned     decim;
    int unsigned     range_shift;
    int unsigned     looks;
    int unsigned     out_count;
    int unsigned     out_shift;
    longint unsigned base_pos;
    longint unsigned base_step;
    longint unsigned base_accel;
  } settings_t;

  typedef struct packed {
    logic        first;
    logic [7:0]  sequence_number;
    logic [47:0] dp;
    logic [23:0] dv;
    logic [23:0] da;
  } record_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.line_samples = 2048;
    s.decim = 2;
    s.range_shift = 0;
    s.looks = 1;
    s.out_count = 1024;
    s.out_shift = 0;
    s.base_pos = 0;
    s.base_step = 64'h1_0000_0000;
    s.base_accel = 0;
    return s;
  endfunction

  function automatic bit settings_valid(settings_t s);
    if (s.decim < 2 || s.decim > 8) return 0;
    if (s.looks < 1 || s.looks > 6) return 0;
    if (s.line_samples % (4 * s.decim) != 0) return 0;
    if (s.line_samples / s.decim < 24 || s.line_samples / s.decim > 1024) return 0;
    if (s.out_count == 0 || s.out_count % 4 != 0) return 0;
    return 1;
  endfunction

  // ARITHMETIC
  function automatic longint sign_extend(longint unsigned value, int bits);
    return longint'(value << (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint unsigned detect(logic [31:0] sample);
    longint i;
    longint q;
    i = longint'($signed(sample[15:0]));
    q = longint'($signed(sample[31:16]));
    return longint'(i * i + q * q);
  endfunction

  function automatic longint unsigned range_column(longint unsigned sum, int unsigned shift);
    longint unsigned half;
    longint unsigned value;
    half = (shift > 0) ? (64'd1 << (shift - 1)) : 64'd0;
    value = (sum + half) >> shift;
    return (value > COLUMN_MAX) ? COLUMN_MAX : value;
  endfunction

  // Works out p0, v0 and a of one line with both step checks.
  function automatic void line_start(input settings_t s, input record_t terms,
                                     output longint unsigned p0, output longint unsigned v0,
                                     output longint unsigned accel, output bit step_error);
    longint unsigned raw_step;
    longint unsigned raw_accel;
    longint step;
    longint change;
    logic signed [95:0] wide_step;
    logic signed [95:0] wide_change;
    logic signed [95:0] wide_count;
    logic signed [95:0] last_step;

    p0 = (s.base_pos + longint'(terms.dp)) & MASK48;
    raw_step = (s.base_step + ((longint'(sign_extend(terms.dv, 24)) << 8) & MASK48)) & MASK48;
    raw_accel = (s.base_accel + (longint'(sign_extend(terms.da, 24)) & MASK48)) & MASK48;
    step_error = 0;

    step = sign_extend(raw_step, 48);
    if (step <= 0) begin
      step = 1;
      step_error = 1;
    end else if (step > STEP_MAX) begin
      step = STEP_MAX;
      step_error = 1;
    end

    change = sign_extend(raw_accel, 48);
    wide_step = step;
    wide_change = change;
    wide_count = s.out_count - 1;
    last_step = wide_step + wide_count * wide_change;
    if (last_step <= 0 || last_step > STEP_MAX) begin
      change = 0;
      step_error = 1;
    end

    v0 = longint'(step) & MASK48;
    accel = longint'(change) & MASK48;
  endfunction

  function automatic int unsigned edge_column(longint index, int columns);
    if (index < 0) return 0;
    if (index > columns - 1) return columns - 1;
    return int'(index);
  endfunction

  // One output of the cubic convolution, rounded and saturated.
  function automatic int unsigned convolve(longint unsigned kernel_word, longint unsigned column_values [4],
                                           int unsigned out_shift);
    longint taps [4];
    longint acc;
    longint rounded;
    int shift;

    taps[0] = sign_extend(kernel_word & 64'h7FF, 11);
    taps[1] = sign_extend((kernel_word >> 11) & 64'hFFF, 12);
    taps[2] = sign_extend((kernel_word >> 23) & 64'hFFF, 12);
    taps[3] = sign_extend((kernel_word >> 35) & 64'h7FF, 11);
    acc = 0;
    for (int t = 0; t < 4; t++) begin
      acc += taps[t] * longint'(column_values[t]);
    end
    shift = 10 + out_shift;
    rounded = (acc + (64'sd1 <<< (shift - 1))) >>> shift;
    if (rounded < 0) return 0;
    if (rounded > 65535) return 65535;
    return int'(rounded);
  endfunction

  // KERNELS
  function automatic real cubic_weight(real distance, real a);
    real d;
    d = (distance < 0.0) ? -distance : distance;
    if (d <= 1.0) return (a + 2.0) * d * d * d - (a + 3.0) * d * d + 1.0;
    if (d < 2.0) return a * d * d * d - 5.0 * a * d * d + 8.0 * a * d - 4.0 * a;
    return 0.0;
  endfunction

  function automatic int round_to_int(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic longint unsigned kernel_word(int t0, int t1, int t2, int t3);
    return (longint'(t0) & 64'h7FF)
         | ((longint'(t1) & 64'hFFF) << 11)
         | ((longint'(t2) & 64'hFFF) << 23)
         | ((longint'(t3) & 64'h7FF) << 35);
  endfunction

  // Phase f stands for the fraction f/32 between columns k and k+1.
  function automatic longint unsigned cubic_kernel(int phase, real a);
    real u;
    u = phase / 32.0;
    return kernel_word(round_to_int(cubic_weight(1.0 + u, a) * 1024.0),
                       round_to_int(cubic_weight(u, a) * 1024.0),
                       round_to_int(cubic_weight(1.0 - u, a) * 1024.0),
                       round_to_int(cubic_weight(2.0 - u, a) * 1024.0));
  endfunction

  function automatic logic [31:0] kernel_low(longint unsigned word);
    return 32'(word & 64'h7F_FFFF);
  endfunction

  function automatic logic [31:0] kernel_high(longint unsigned word);
    return 32'((word >> 23) & 64'h7F_FFFF);
  endfunction

  // RECORDS
  function automatic logic [63:0] record_beat0(record_t r);
    return {1'b0, r.first, 6'b0, r.sequence_number, r.dp};
  endfunction

  function automatic logic [63:0] record_beat1(record_t r);
    return {1'b1, 1'b0, 6'b0, r.sequence_number, r.dv, r.da};
  endfunction

  // OUTPUT LINE
  class output_line;
    settings_t       settings;
    longint unsigned x [];
    int              index;        // output line within its frame
    int              frame;
    int              input_line;
  endclass

  // PORT-LEVEL MODEL
  // Takes the beats accepted at the input and record ports and predicts
  // every output beat and error bit of the block.
  class mld_model;

    // KERNEL MEMORY
    longint unsigned kernel [32];
    bit              kernel_written [32];

    // ERRORS
    bit [3:0] errors;

    // INPUT FRAMING
    bit              frame_open;
    settings_t       frame_settings;
    int              frame_count;
    int              beat_count;
    bit              discarding;
    int              line_count;
    longint unsigned power [];
    bit              beat_taken;         // last beat went into a line
    bit              beat_started_line;  // last beat was the first of a line
    int              lines_finished;     // over the whole run

    // AZIMUTH WINDOW
    longint unsigned history [6][1024];
    longint unsigned sums [1024];

    // OUTPUT
    output_line      lines [$];
    logic [63:0]     beat_data [$];
    bit              beat_last [$];
    bit              beat_user [$];
    output_line      current;

    // RECORDS
    bit              beat0_held;
    logic [63:0]     held_beat0;
    record_t         records [$];
    record_t         previous;
    int              base_sequence;
    int              record_count;

    // STATISTICS
    int              clamped_lines;
    int              reused_lines;

    function new();
      for (int p = 0; p < 32; p++) begin
        kernel[p] = 0;
        kernel_written[p] = 0;
      end
      power = new[16384];
      clamped_lines = 0;
      reused_lines = 0;
      frame_count = 0;
      lines_finished = 0;
      record_count = 0;
      reset_core();
    endfunction

    // Everything but the kernel memories goes with a core reset.
    function void reset_core();
      errors = 0;
      frame_open = 0;
      beat_count = 0;
      discarding = 0;
      line_count = 0;
      beat_taken = 0;
      beat_started_line = 0;
      lines.delete();
      beat_data.delete();
      beat_last.delete();
      beat_user.delete();
      current = null;
      beat0_held = 0;
      held_beat0 = 0;
      records.delete();
      previous = '0;
      base_sequence = 0;
    endfunction

    function void write_kernel(int phase, longint unsigned word);
      kernel[phase] = word;
      kernel_written[phase] = 1;
    endfunction

    // Nothing accepted is still on its way to the output.
    function bit drained();
      return lines.size() == 0 && beat_data.size() == 0 && !(frame_open && beat_count > 0);
    endfunction

    function bit inside_line();
      return frame_open && beat_count > 0 && !discarding;
    endfunction

    // Before the first frame every beat counts as a line start.
    function bit at_line_start();
      return !frame_open || (beat_count == 0 && !discarding);
    endfunction

    // INPUT BEAT
    // Returns the number of padding samples added after an early tlast.
    function int accept_beat(logic [127:0] data, bit last, bit user, settings_t committed);
      int padding;
      padding = 0;
      beat_taken = 0;
      beat_started_line = 0;

      if (discarding) begin
        if (last) discarding = 0;
        return 0;
      end

      if (beat_count == 0) begin
        if (user) begin
          start_frame(committed);
        end else if (!frame_open) begin
          errors[ERROR_FRAMING] = 1;
          return 0;
        end
      end else if (user) begin
        errors[ERROR_FRAMING] = 1;
      end

      beat_taken = 1;
      beat_started_line = beat_count == 0;
      for (int s = 0; s < 4; s++) begin
        power[beat_count * 4 + s] = detect(data[32 * s +: 32]);
      end
      beat_count++;

      if (beat_count == frame_settings.line_samples / 4) begin
        if (!last) begin
          discarding = 1;
          errors[ERROR_LENGTH] = 1;
        end
        finish_line();
      end else if (last) begin
        padding = frame_settings.line_samples - beat_count * 4;
        for (int s = beat_count * 4; s < frame_settings.line_samples; s++) begin
          power[s] = 0;
        end
        errors[ERROR_LENGTH] = 1;
        finish_line();
      end
      return padding;
    endfunction

    function void start_frame(settings_t committed);
      frame_open = 1;
      frame_settings = committed;
      frame_count++;
      line_count = 0;
      for (int c = 0; c < 1024; c++) sums[c] = 0;
    endfunction

    // RANGE AND AZIMUTH
    function void finish_line();
      int columns;
      int slot;
      longint unsigned column;
      longint unsigned sum;
      output_line line;

      columns = frame_settings.line_samples / frame_settings.decim;
      slot = line_count % 6;
      for (int c = 0; c < columns; c++) begin
        sum = 0;
        for (int d = 0; d < frame_settings.decim; d++) begin
          sum += power[c * frame_settings.decim + d];
        end
        column = range_column(sum, frame_settings.range_shift);
        sums[c] = sums[c] + column;
        if (line_count >= frame_settings.looks) begin
          sums[c] = sums[c] - history[(line_count - frame_settings.looks) % 6][c];
        end
        sums[c] &= 64'hFFFF_FFFF;
        history[slot][c] = column;
      end

      if (line_count >= frame_settings.looks - 1) begin
        line = new();
        line.settings = frame_settings;
        line.x = new[columns];
        for (int c = 0; c < columns; c++) line.x[c] = sums[c];
        line.index = line_count - (frame_settings.looks - 1);
        line.frame = frame_count;
        line.input_line = line_count;
        lines.push_back(line);
      end
      line_count++;
      lines_finished++;
      beat_count = 0;
    endfunction

    // RECORD PORT
    function void accept_record_beat(logic [63:0] beat);
      record_t r;
      if (!beat[63]) begin
        if (beat0_held) errors[ERROR_RECORD] = 1;
        beat0_held = 1;
        held_beat0 = beat;
      end else if (!beat0_held) begin
        errors[ERROR_RECORD] = 1;
      end else if (beat[55:48] != held_beat0[55:48]) begin
        errors[ERROR_RECORD] = 1;
        beat0_held = 0;
      end else begin
        r.first = held_beat0[62];
        r.sequence_number = held_beat0[55:48];
        r.dp = held_beat0[47:0];
        r.dv = beat[47:24];
        r.da = beat[23:0];
        records.push_back(r);
        record_count++;
        beat0_held = 0;
      end
    endfunction

    // Matches held records to an output line as the resampler starts it.
    // Returns 0 if the line needed a record that was never accepted.
    function bit match_record(int index, output record_t terms, output bit reused);
      int expected;
      int distance;
      reused = 0;
      if (index == 0) begin
        forever begin
          if (records.size() == 0) return 0;
          terms = records.pop_front();
          if (terms.first) begin
            base_sequence = terms.sequence_number;
            previous = terms;
            return 1;
          end
          errors[ERROR_RECORD] = 1;
        end
      end
      expected = (base_sequence + index) % 256;
      forever begin
        if (records.size() == 0) return 0;
        distance = (int'(records[0].sequence_number) - expected + 256) % 256;
        if (records[0].first || (distance >= 1 && distance <= 127)) begin
          errors[ERROR_RECORD] = 1;
          terms = previous;
          reused = 1;
          return 1;
        end
        if (distance == 0) begin
          terms = records.pop_front();
          previous = terms;
          return 1;
        end
        void'(records.pop_front());
        errors[ERROR_RECORD] = 1;
      end
    endfunction

    // RESAMPLER AND PACKING
    function bit compute_line(output_line line, output string problem);
      record_t terms;
      bit reused;
      bit step_error;
      longint unsigned position;
      longint unsigned step;
      longint unsigned accel;
      int unsigned results [];
      longint unsigned column_values [4];
      longint k;
      int columns;

      problem = "";
      if (!match_record(line.index, terms, reused)) begin
        problem = $sformatf("output line %0d of frame %0d started without a usable record",
                            line.index, line.frame);
        return 0;
      end
      if (reused) reused_lines++;

      line_start(line.settings, terms, position, step, accel, step_error);
      if (step_error) begin
        errors[ERROR_STEP] = 1;
        clamped_lines++;
      end

      columns = line.settings.line_samples / line.settings.decim;
      results = new[line.settings.out_count];
      for (int j = 0; j < line.settings.out_count; j++) begin
        int phase;
        phase = int'((position >> 27) & 31);
        if (!kernel_written[phase]) begin
          problem = $sformatf("output line %0d of frame %0d uses kernel phase %0d, never written",
                              line.index, line.frame, phase);
        end
        k = sign_extend(position, 48) >>> 32;
        for (int t = 0; t < 4; t++) begin
          column_values[t] = line.x[edge_column(k - 1 + t, columns)];
        end
        results[j] = convolve(kernel[phase], column_values, line.settings.out_shift);
        position = (position + step) & MASK48;
        step = (step + accel) & MASK48;
      end

      for (int b = 0; b < line.settings.out_count / 4; b++) begin
        beat_data.push_back({results[4 * b + 3][15:0], results[4 * b + 2][15:0],
                             results[4 * b + 1][15:0], results[4 * b][15:0]});
        beat_last.push_back(b == line.settings.out_count / 4 - 1);
        beat_user.push_back(line.index == 0 && b == 0);
      end
      return problem == "";
    endfunction

    // Gives the next expected output beat, working out its line when the line begins.
    function bit next_beat(output logic [63:0] data, output bit last, output bit user,
                           output bit line_begins, output string problem);
      problem = "";
      line_begins = 0;
      if (beat_data.size() == 0) begin
        if (lines.size() == 0) begin
          problem = "no output beat is expected";
          return 0;
        end
        current = lines.pop_front();
        line_begins = 1;
        if (!compute_line(current, problem)) begin
          if (beat_data.size() == 0) return 0;
        end
      end
      data = beat_data.pop_front();
      last = beat_last.pop_front();
      user = beat_user.pop_front();
      return 1;
    endfunction

  endclass

endpackage
