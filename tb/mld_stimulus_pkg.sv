package mld_stimulus_pkg;
  import mld_ref_pkg::*;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic         user;
  } input_beat_t;

  // Beats for the input and record ports, and the settings that go with them.
  // One generator for the whole bench keeps a run repeatable from its seed.
  class stimulus;
    longint unsigned state;
    int              amplitude;              // bits of I and Q in new frames
    input_beat_t     source_queue [$];
    logic [63:0]     record_queue [$];

    function new();
      state = 64'h2545_F491_4F6C_DD1D;
      amplitude = 16;
    endfunction

    function void seed(int value);
      state = 64'h2545_F491_4F6C_DD1D ^ (longint'(value) * 64'h9E37_79B9_7F4A_7C15);
      if (state == 0) state = 1;
    endfunction

    // RANDOM NUMBERS
    function logic [31:0] random32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random32() % 100 < percent;
    endfunction

    function logic [31:0] random_sample(int amplitude_bits);
      logic [15:0] i;
      logic [15:0] q;
      if (chance(1)) return 32'h8000_8000;
      i = 16'($signed(random32()) >>> (32 - amplitude_bits));
      q = 16'($signed(random32()) >>> (32 - amplitude_bits));
      return {q, i};
    endfunction

    // SETTINGS
    // Shifts default to values that put a typical result at the current amplitude near 30,000.
    function settings_t make_settings(int line_samples, int decim, int looks, int out_count,
                                      real start, real step, real accel = 0.0,
                                      int range_shift = -1, int out_shift = -1);
      settings_t s;
      real mean_column;
      s.line_samples = line_samples;
      s.decim = decim;
      s.looks = looks;
      s.out_count = out_count;
      s.range_shift = (range_shift >= 0) ? range_shift : 2;
      mean_column = decim * (2.0 ** (2 * amplitude - 1)) / 3.0 / (2.0 ** s.range_shift);
      if (mean_column > 5.0e8) mean_column = 5.0e8;
      s.out_shift = (out_shift >= 0) ? out_shift : $clog2(int'(looks * mean_column / 30000.0));
      s.base_pos = longint'(start * 4294967296.0) & MASK48;
      s.base_step = longint'(step * 4294967296.0) & MASK48;
      s.base_accel = longint'(accel * 4294967296.0) & MASK48;
      return s;
    endfunction

    // INPUT LINES
    // An early tlast ends the line at beat early_last, and extra beats make it long.
    function void push_line(settings_t s, bit user, int amplitude_bits = 0, int early_last = -1,
                            int extra = 0, int user_inside = -1);
      int beats;
      input_beat_t beat;
      if (amplitude_bits == 0) amplitude_bits = amplitude;
      beats = s.line_samples / 4;
      if (early_last >= 0) beats = early_last + 1;
      beats += extra;
      for (int b = 0; b < beats; b++) begin
        for (int slot = 0; slot < 4; slot++) beat.data[32 * slot +: 32] = random_sample(amplitude_bits);
        beat.user = (b == 0 && user) || b == user_inside;
        beat.last = (b == beats - 1);
        source_queue.push_back(beat);
      end
    endfunction

    // Lines at the current amplitude, or at a level drawn per line when spread is set.
    function void push_frame(settings_t s, int lines, bit spread = 0);
      for (int n = 0; n < lines; n++) begin
        push_line(s, n == 0, spread ? random_range(6, 16) : amplitude);
      end
    endfunction

    // RECORDS
    function record_t make_record(bit first, int sequence_number, longint dp = 0, int dv = 0, int da = 0);
      record_t r;
      r.first = first;
      r.sequence_number = 8'(sequence_number);
      r.dp = 48'(dp);
      r.dv = 24'(dv);
      r.da = 24'(da);
      return r;
    endfunction

    // Offsets of up to two columns, and small step terms.
    function record_t random_record(bit first, int sequence_number);
      return make_record(first, sequence_number, longint'($signed(random32())) <<< 2,
                         random_range(-131072, 131072), random_range(-4096, 4096));
    endfunction

    function void push_record(record_t r);
      record_queue.push_back(record_beat0(r));
      record_queue.push_back(record_beat1(r));
    endfunction

    function void push_records(int count, int first_sequence);
      for (int r = 0; r < count; r++) push_record(random_record(r == 0, first_sequence + r));
    endfunction

  endclass

  // APB OPERATIONS
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_COMMIT = 2;          // PSLVERR if the staging set is illegal when it lands
  localparam int EXPECT_RAW = 3;             // no check, for accesses that meet a reset

  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [31:0] value;
    int          response;
    bit          compare;                    // a read, compared under mask
    bit          compare_model;              // ... with the model's value when it lands
    logic [31:0] expected;
    logic [31:0] mask;
  } apb_operation_t;

  // Accesses waiting for the bench's APB master, in order.
  class apb_operations;
    apb_operation_t queue [$];
    int             pushed;
    int             commits_pending;         // a frame must not start while one is queued
    int             run_writes_pending;      // writes that may set CTRL.RUN

    function new();
      pushed = 0;
      commits_pending = 0;
      run_writes_pending = 0;
    endfunction

    function void push(logic [11:0] address, bit write, logic [31:0] value, int response,
                       bit compare = 0, bit compare_model = 0, logic [31:0] expected = 0,
                       logic [31:0] mask = '1);
      apb_operation_t operation;
      operation.address = address;
      operation.write = write;
      operation.value = value;
      operation.response = response;
      operation.compare = compare;
      operation.compare_model = compare_model;
      operation.expected = expected;
      operation.mask = mask;
      if (write && address[11:2] == 1 && value[0]) run_writes_pending++;
      if (write && address[11:2] == 4) commits_pending++;
      queue.push_back(operation);
      pushed++;
    endfunction

    function void landed(apb_operation_t operation);
      if (operation.write && operation.address[11:2] == 1 && operation.value[0]) run_writes_pending--;
      if (operation.write && operation.address[11:2] == 4) commits_pending--;
    endfunction

    function void write(logic [11:0] address, logic [31:0] value, int response = EXPECT_OKAY);
      push(address, 1'b1, value, response);
    endfunction

    function void check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      push(address, 1'b0, 0, EXPECT_OKAY, 1, 0, expected, mask);
    endfunction

    function void check_model(logic [11:0] address);
      push(address, 1'b0, 0, EXPECT_OKAY, 1, 1);
    endfunction

    function void configuration(settings_t s, int commit_value);
      write(12'h014, s.line_samples);
      write(12'h018, s.decim);
      write(12'h01C, s.range_shift);
      write(12'h020, s.looks);
      write(12'h024, s.out_count);
      write(12'h028, s.out_shift);
      write(12'h030, s.base_pos[31:0]);
      write(12'h034, 32'(s.base_pos[47:32]));
      write(12'h038, s.base_step[31:0]);
      write(12'h03C, 32'(s.base_step[47:32]));
      write(12'h040, s.base_accel[31:0]);
      write(12'h044, 32'(s.base_accel[47:32]));
      write(12'h010, commit_value, EXPECT_COMMIT);
    endfunction

    function void kernel_phase(int phase, longint unsigned word, int response);
      write(12'h800 + 12'(8 * phase), kernel_low(word));
      write(12'h804 + 12'(8 * phase), kernel_high(word), response);
    endfunction

  endclass

endpackage
