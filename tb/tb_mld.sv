`timescale 1ns/1ps

module tb_mld;
  import mld_ref_pkg::*;
  import mld_stimulus_pkg::*;

  localparam int LANES = mld_pkg::LANES;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_START = 1.37;
  localparam real RESET_MIN = 40.0;
  localparam int APB_NORMAL_LIMIT = 8;
  localparam int APB_RESET_LIMIT = 4;
  localparam int COLUMN_CHOICES [2] = '{24, 1024};

  // RUN OPTIONS
  string test_name = "";
  int    seed = 1;
  real   clk_period = 0.888;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  longint cycle = 0;
  longint pclk_edge = 0;
  real    last_clk_edge = 0.0;
  real    last_pclk_edge = 0.0;

  // DUT PORTS
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic [63:0]  lp_data = '0;
  logic         lp_valid = 1'b0;
  logic         lp_ready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [511:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mld_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .lp_data       (lp_data),
    .lp_valid      (lp_valid),
    .lp_ready      (lp_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REFERENCE MODEL AND BENCH STATE
  mld_model      model = new();
  stimulus       stim = new();
  apb_operations apb = new();
  settings_t   committed = reset_settings();
  logic [31:0] staging [0:17];
  logic [31:0] kernel_low_written [32];
  bit          run_on = 0;
  bit          run_known_zero = 1;
  int          core_reset_epoch = 0;
  int          apb_reset_epoch = 0;
  int          line_time = 1088;

  // ERRORS AND END OF RUN
  int error_count = 0;
  int input_beats = 0;
  int output_beats = 0;
  int out_lines = 0;
  int apb_longest = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  task automatic end_run();
    $display("checked %0d input beats, %0d output beats in %0d lines, %0d records, %0d APB accesses",
             input_beats, output_beats, out_lines, model.record_count, apb.pushed);
    $display("%0d frames, %0d lines with a clamped step, %0d lines that reused terms",
             model.frame_count, model.clamped_lines, model.reused_lines);
    $display("longest APB access %0d pclk cycles", apb_longest);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("%0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // CLOCK GENERATION
  task automatic start_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        last_clk_edge = $realtime;
        if (!clk) cycle++;
        clk = ~clk;
      end
      begin
        #(PCLK_START);
        forever begin
          #(PCLK_PERIOD / 2.0);
          last_pclk_edge = $realtime;
          if (!pclk) pclk_edge++;
          pclk = ~pclk;
        end
      end
    join_none
  endtask

  // Moves a reset edge off both clocks' edges, so that no simulator race decides it.
  task automatic clear_of_edges();
    for (int tries = 0; tries < 40; tries++) begin
      real now;
      now = $realtime;
      if (now - last_clk_edge > 0.03 && last_clk_edge + clk_period / 2.0 - now > 0.03
          && now - last_pclk_edge > 0.03 && last_pclk_edge + PCLK_PERIOD / 2.0 - now > 0.03) begin
        return;
      end
      #0.041;
    end
  endtask

  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  longint apb_rise_edge = 0;

  task automatic pulse_resets(bit core, bit apb, real length);
    clear_of_edges();
    if (core) begin
      rst_n = 1'b0;
      core_reset_epoch++;
      core_fall_edge = pclk_edge;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_reset_epoch++;
    end
    #(length);
    clear_of_edges();
    if (core) begin
      rst_n = 1'b1;
      core_rise_edge = pclk_edge;
    end
    if (apb) begin
      presetn = 1'b1;
      apb_rise_edge = pclk_edge;
    end
  endtask

  // INPUT SOURCE
  // Frame-start beats wait while a commit is queued, so that the frame's settings are known.
  int source_bubble_percent = 0;
  bit source_taken = 0;

  always @(negedge clk) begin
    if (source_taken) begin
      if (stim.source_queue.size() > 0) void'(stim.source_queue.pop_front());
      source_taken = 0;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid) begin
      if (stim.source_queue.size() > 0 && !stim.chance(source_bubble_percent)
          && !(stim.source_queue[0].user && apb.commits_pending > 0)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stim.source_queue[0].data;
        s_axis_tlast = stim.source_queue[0].last;
        s_axis_tuser = stim.source_queue[0].user;
      end else begin
        s_axis_tdata = {stim.random32(), stim.random32(), stim.random32(), stim.random32()};
        s_axis_tlast = stim.chance(50);
        s_axis_tuser = stim.chance(50);
      end
    end
  end

  // RECORD SOURCE
  int record_bubble_percent = 0;
  bit record_taken = 0;
  bit record_hold = 0;

  always @(negedge clk) begin
    if (record_taken) begin
      if (stim.record_queue.size() > 0) void'(stim.record_queue.pop_front());
      record_taken = 0;
      lp_valid = 1'b0;
    end
    if (!lp_valid) begin
      if (stim.record_queue.size() > 0 && !record_hold && !stim.chance(record_bubble_percent)) begin
        lp_valid = 1'b1;
        lp_data = stim.record_queue[0];
      end else begin
        lp_data = {stim.random32(), stim.random32()};
      end
    end
  end

  // OUTPUT SINK AND PASS-THROUGH SOURCE
  int sink_ready_percent = 100;
  int pass_valid_percent = 70;

  always @(negedge clk) begin
    m_axis_tready = stim.chance(sink_ready_percent);
    pt_in_valid = stim.chance(pass_valid_percent);
    for (int w = 0; w < 16; w++) pt_in_data[32 * w +: 32] = stim.random32();
  end

  // CORE-DOMAIN MONITOR
  logic   core_sync1 = 1'b1;                 // bench copy of the core's reset synchronizer
  logic   core_sync2 = 1'b1;
  bit     core_checks = 0;
  longint last_movement = 0;

  logic [512:0] pass_stage1 = '0;
  logic [512:0] pass_stage2 = '0;

  logic         output_held = 0;
  logic [63:0]  held_data = '0;
  logic         held_last = 0;
  logic         held_user = 0;

  int     padding_beats = 0;
  longint padding_end = 0;
  int     padding_low = 0;

  // throughput records, by frame, by input line and by output line
  longint frame_first_beat [int];
  longint frame_last_beat [int];
  longint frame_beats [int];
  longint line_first_beat [int];
  int     input_lines = 0;
  longint out_line_first [int];
  longint out_line_last [int];
  int     out_beat_in_line = 0;

  always @(posedge clk) begin
    bit in_reset;
    in_reset = !core_sync2;

    if (core_checks) begin
      check_core_outputs(in_reset);
      if (!in_reset) begin
        monitor_input();
        monitor_records();
        monitor_output();
      end
      check_pass_through(in_reset);
    end

    if (in_reset) begin
      pass_stage1 = '0;
      pass_stage2 = '0;
      output_held = 0;
      padding_beats = 0;
      if (core_checks) reset_bench_core();
    end else begin
      pass_stage2 = pass_stage1;
      pass_stage1 = {pt_in_valid, pt_in_data};
    end

    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    if (!core_sync2) core_checks = 1;
  end

  function automatic void reset_bench_core();
    model.reset_core();
    committed = reset_settings();
    reset_staging();
    run_on = 0;
    run_known_zero = 1;
  endfunction

  function automatic void reset_staging();
    for (int w = 0; w < 18; w++) staging[w] = 0;
    staging[5] = 2048;
    staging[6] = 2;
    staging[8] = 1;
    staging[9] = 1024;
    staging[15] = 1;
  endfunction

  function automatic void check_core_outputs(bit in_reset);
    if ($isunknown({s_axis_tready, lp_ready, m_axis_tvalid, pt_out_valid})) begin
      fail($sformatf("unknown control output: s_axis_tready %b lp_ready %b m_axis_tvalid %b pt_out_valid %b",
                     s_axis_tready, lp_ready, m_axis_tvalid, pt_out_valid));
    end
    if (in_reset && (s_axis_tready !== 1'b0 || lp_ready !== 1'b0 || m_axis_tvalid !== 1'b0
                     || pt_out_valid !== 1'b0)) begin
      fail($sformatf("port active in core reset: s_axis_tready %b lp_ready %b m_axis_tvalid %b pt_out_valid %b",
                     s_axis_tready, lp_ready, m_axis_tvalid, pt_out_valid));
    end
  endfunction

  function automatic void check_pass_through(bit in_reset);
    logic expected_valid;
    string words;
    expected_valid = in_reset ? 1'b0 : pass_stage2[512];
    if (pt_out_valid !== expected_valid) begin
      fail($sformatf("pt_out_valid %b, expected %b", pt_out_valid, expected_valid));
    end else if (expected_valid && pt_out_data !== pass_stage2[511:0]) begin
      words = "";
      for (int w = 0; w < 16; w++) begin
        if (pt_out_data[32 * w +: 32] !== pass_stage2[32 * w +: 32]) words = {words, $sformatf(" %0d", w)};
      end
      fail($sformatf("pt_out_data differs from the bus two cycles earlier in word(s)%s", words));
    end
  endfunction

  // INPUT MONITOR
  function automatic void monitor_input();
    int padding;

    // tready rules, judged on the state before this edge's beat
    if (rst_n && model.inside_line() && s_axis_tready !== 1'b1) begin
      fail("s_axis_tready low inside a line");
    end
    if (rst_n && run_known_zero && apb.run_writes_pending == 0 && model.at_line_start()
        && s_axis_tready === 1'b1) begin
      fail("s_axis_tready high at a line start while CTRL.RUN is 0");
    end
    if (padding_beats > 0) begin
      if (s_axis_tready !== 1'b1) padding_low++;
      if (cycle >= padding_end) begin
        if (padding_low < padding_beats) begin
          fail($sformatf("short line padded with %0d beats, but s_axis_tready was low for only %0d cycles",
                         padding_beats, padding_low));
        end
        padding_beats = 0;
      end
    end

    if (!(s_axis_tvalid && s_axis_tready === 1'b1)) return;
    source_taken = 1;
    last_movement = cycle;
    input_beats++;

    padding = model.accept_beat(s_axis_tdata, s_axis_tlast, s_axis_tuser, committed);
    if (model.beat_taken) begin
      if (!frame_first_beat.exists(model.frame_count)) begin
        frame_first_beat[model.frame_count] = cycle;
        frame_beats[model.frame_count] = 0;
      end
      frame_last_beat[model.frame_count] = cycle;
      frame_beats[model.frame_count] += 1;
    end
    if (model.beat_started_line) begin
      line_first_beat[input_lines] = cycle;
      input_lines++;
    end
    if (padding > 0) begin
      padding_beats = padding / 4;
      padding_end = cycle + padding_beats + 4;
      padding_low = 0;
    end
  endfunction

  // RECORD MONITOR
  function automatic void monitor_records();
    if (rst_n && model.records.size() > 0 && model.drained() && lp_ready === 1'b1) begin
      fail("lp_ready high while a complete record is held and no line can take it");
    end
    if (lp_valid && lp_ready === 1'b1) begin
      record_taken = 1;
      last_movement = cycle;
      model.accept_record_beat(lp_data);
    end
  endfunction

  // OUTPUT MONITOR
  function automatic void monitor_output();
    logic [63:0] data;
    bit last;
    bit user;
    bit line_begins;
    string problem;

    if (output_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data
                        || m_axis_tlast !== held_last || m_axis_tuser !== held_user)) begin
      fail("output beat changed or withdrawn before m_axis_tready");
    end
    output_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    held_user = m_axis_tuser;

    if (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)) return;
    last_movement = cycle;
    output_beats++;

    if (!model.next_beat(data, last, user, line_begins, problem)) begin
      fail($sformatf("output beat %h (tlast %b, tuser %b): %s", m_axis_tdata, m_axis_tlast,
                     m_axis_tuser, problem));
      return;
    end
    if (problem != "") fail(problem);

    if (line_begins) begin
      out_line_first[out_lines] = cycle;
      out_beat_in_line = 0;
    end
    if (m_axis_tdata !== data || m_axis_tlast !== last || m_axis_tuser !== user) begin
      fail($sformatf("output beat %0d of line %0d (frame %0d, input line %0d): tdata %h tlast %b tuser %b, expected %h %b %b",
                     out_beat_in_line, model.current.index, model.current.frame,
                     model.current.input_line, m_axis_tdata, m_axis_tlast, m_axis_tuser,
                     data, last, user));
    end
    out_beat_in_line++;
    if (last) begin
      out_line_last[out_lines] = cycle;
      out_lines++;
    end
  endfunction

  // APB-DOMAIN MONITOR
  logic apb_sync1 = 1'b1;                    // bench copy of the bridge's reset synchronizer
  logic apb_sync2 = 1'b1;
  bit   apb_checks = 0;

  always @(posedge pclk) begin
    if (apb_checks) begin
      if ($isunknown(pready)) fail("pready unknown");
      if (!apb_sync2 && pready !== 1'b0) fail("pready high while the APB reset is in effect");
      if (psel && penable && pready === 1'b1 && $isunknown(pslverr)) fail("pslverr unknown");
    end
    apb_sync2 = apb_sync1;
    apb_sync1 = presetn;
    if (!apb_sync2) apb_checks = 1;
  end

  // REGISTER MODEL
  function automatic logic [31:0] register_mask(int word);
    case (word)
      1:          return 32'h1;
      5:          return 32'h3FFF;
      6, 7:       return 32'hF;
      8:          return 32'h7;
      9:          return 32'hFFFF;
      10:         return 32'h1F;
      12, 14, 16: return 32'hFFFF_FFFF;
      13, 15, 17: return 32'hFFFF;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic settings_t staged_settings();
    settings_t s;
    s.line_samples = staging[5];
    s.decim = staging[6];
    s.range_shift = staging[7];
    s.looks = staging[8];
    s.out_count = staging[9];
    s.out_shift = staging[10];
    s.base_pos = {16'b0, staging[13][15:0], staging[12]};
    s.base_step = {16'b0, staging[15][15:0], staging[14]};
    s.base_accel = {16'b0, staging[17][15:0], staging[16]};
    return s;
  endfunction

  // Value of a register as the model knows it, for a read that completes now.
  function automatic logic [31:0] model_register(logic [11:0] address);
    int word;
    word = address[11:2];
    if (address >= 12'h800) return 0;
    case (word)
      0:       return 32'h4D4C_4401;
      2:       return LANES << 4;
      3:       return {28'b0, model.errors};
      4:       return 0;
      default: return staging[word];
    endcase
  endfunction

  // Applies a write that completed without error and without a core reset in between.
  function automatic void note_write(logic [11:0] address, logic [31:0] value);
    int word;
    word = address[11:2];
    if (address >= 12'h800 && address <= 12'h8FF) begin
      if (!address[2]) begin
        kernel_low_written[address[7:3]] = value;
      end else begin
        if (!model.drained() || run_on) begin
          fail($sformatf("kernel write of phase %0d accepted while lines are in flight", address[7:3]));
        end
        model.write_kernel(address[7:3], {18'b0, value[22:0], kernel_low_written[address[7:3]][22:0]});
      end
      return;
    end
    case (word)
      1: begin
        run_on = value[0];
        run_known_zero = !value[0];
        staging[1] = value & 32'h1;
      end
      3: model.errors &= ~value[3:0];
      4: begin
        committed = staged_settings();
        if (committed.line_samples / 4 + 64 > line_time) line_time = committed.line_samples / 4 + 64;
        if (2 * committed.out_count / LANES + 64 > line_time) line_time = 2 * committed.out_count / LANES + 64;
      end
      default: if (register_mask(word) != 0) staging[word] = value & register_mask(word);
    endcase
  endfunction

  // APB MASTER
  typedef struct {
    bit          done;
    bit          aborted;
    bit          error;
    logic [31:0] data;
    longint      setup_edge;
    longint      end_edge;
    int          core_epoch;
  } apb_result_t;

  apb_result_t    apb_last;
  int             apb_completed = 0;
  event           apb_done;
  bit             apb_setup_seen = 0;
  longint         apb_setup_edge = 0;

  // Checks a transfer made with both resets inactive.
  function automatic bit apb_normal(apb_result_t result, int expect_error, string what);
    if (!result.done) begin
      fail($sformatf("%s: no response after %0d pclk cycles", what, result.end_edge - result.setup_edge));
      return 0;
    end
    if (result.end_edge - result.setup_edge > apb_longest) apb_longest = result.end_edge - result.setup_edge;
    if (result.end_edge - result.setup_edge > APB_NORMAL_LIMIT) begin
      fail($sformatf("%s: response after %0d pclk cycles, more than %0d", what,
                     result.end_edge - result.setup_edge, APB_NORMAL_LIMIT));
    end
    if (result.error != expect_error) begin
      fail($sformatf("%s: pslverr %b, expected %0d", what, result.error, expect_error));
    end
    return 1;
  endfunction

  function automatic void apb_complete(apb_operation_t operation, apb_result_t result);
    string what;
    int expect_error;
    logic [31:0] expected;

    apb.landed(operation);
    if (operation.response == EXPECT_RAW) return;
    what = operation.write ? $sformatf("write of %h to %h", operation.value, operation.address)
                           : $sformatf("read of %h", operation.address);
    expect_error = operation.response;
    if (operation.response == EXPECT_COMMIT) expect_error = !settings_valid(staged_settings());
    if (!apb_normal(result, expect_error, what)) return;
    if (operation.write) begin
      if (!result.error && result.core_epoch == core_reset_epoch) note_write(operation.address, operation.value);
    end else if (operation.compare) begin
      expected = operation.compare_model ? model_register(operation.address) : operation.expected;
      if ((result.data & operation.mask) !== (expected & operation.mask)) begin
        fail($sformatf("register %h reads %h, expected %h under mask %h", operation.address,
                       result.data, expected, operation.mask));
      end
    end
  endfunction

  // One master process serves the queue in order. It drops a transfer when
  // its own reset, presetn, is low at an edge.
  initial begin : apb_master
    apb_operation_t operation;
    apb_result_t result;
    forever begin
      @(negedge pclk);
      if (apb.queue.size() == 0) continue;
      operation = apb.queue.pop_front();

      // a commit lets a frame-start beat already on the port go first
      if (operation.write && operation.address == 12'h010) begin
        for (int waited = 0; s_axis_tvalid && s_axis_tuser; waited++) begin
          @(negedge pclk);
          if (waited == 2 * line_time) fail("commit held back by a frame-start beat that is never taken");
        end
      end

      result.done = 0;
      result.aborted = 0;
      result.error = 0;
      result.data = '0;
      result.end_edge = 0;
      result.core_epoch = core_reset_epoch;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = operation.write;
      paddr = operation.address;
      pwdata = operation.write ? operation.value : stim.random32();
      @(posedge pclk);
      result.setup_edge = pclk_edge;
      apb_setup_edge = pclk_edge;
      apb_setup_seen = 1;
      if (!presetn) begin
        result.aborted = 1;
        result.end_edge = pclk_edge;
      end else begin
        @(negedge pclk);
        penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (pready === 1'b1) begin
            result.done = 1;
            result.error = pslverr;
            result.data = prdata;
            result.end_edge = pclk_edge;
            break;
          end
          if (!presetn) begin
            result.aborted = 1;
            result.end_edge = pclk_edge;
            break;
          end
          if (pclk_edge - result.setup_edge >= 24) begin
            result.end_edge = pclk_edge;
            break;
          end
        end
      end
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = stim.chance(50);
      paddr = stim.random32();
      pwdata = stim.random32();
      apb_setup_seen = 0;
      last_movement = cycle;
      apb_last = result;
      apb_complete(operation, result);
      apb_completed++;
      -> apb_done;
    end
  end

  task automatic apb_sync();
    while (apb_completed < apb.pushed) @(apb_done);
  endtask

  // REGISTER ACCESS
  task automatic write_register(logic [11:0] address, logic [31:0] value, int response = EXPECT_OKAY);
    apb.write(address, value, response);
    apb_sync();
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input int response = EXPECT_OKAY);
    apb.push(address, 1'b0, 0, response);
    apb_sync();
    value = apb_last.data;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    apb.check(address, expected, mask);
    apb_sync();
  endtask

  task automatic raw_transfer(logic [11:0] address, bit write, logic [31:0] value, output apb_result_t result);
    apb.push(address, write, value, EXPECT_RAW);
    apb_sync();
    result = apb_last;
  endtask

  // Every readable register against the model. STATUS.IDLE is checked where idle is
  // 0 or 1, and ERRORS only where the caller knows that no event is on its way.
  task automatic check_all_registers(int idle = -1, bit errors_known = 0);
    for (int word = 0; word <= 17; word++) begin
      if (word == 11 || (word == 3 && !errors_known)) continue;
      if (word == 2) begin
        apb.check(12'h008, (LANES << 4) | (idle == 1), (idle < 0) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
      end else begin
        apb.check_model(12'(4 * word));
      end
    end
    apb_sync();
  endtask

  task automatic set_run(bit on);
    write_register(12'h004, on);
  endtask

  task automatic configure(settings_t s);
    apb.configuration(s, stim.random32());
    apb_sync();
  endtask

  task automatic commit();
    apb.write(12'h010, stim.random32(), EXPECT_COMMIT);
    apb_sync();
  endtask

  task automatic write_kernel_phase(int phase, longint unsigned word, int response);
    apb.kernel_phase(phase, word, response);
    apb_sync();
  endtask

  task automatic program_cubic_kernels(real a);
    for (int phase = 0; phase < 32; phase++) apb.kernel_phase(phase, cubic_kernel(phase, a), EXPECT_OKAY);
    apb_sync();
  endtask

  task automatic clear_errors();
    apb.write(12'h00C, 32'hF);
    apb.check(12'h00C, 0);
    apb_sync();
  endtask

  // ERRORS against the model, and the model against what the test expects.
  task automatic check_errors(bit [3:0] expected, string where);
    apb.check_model(12'h00C);
    apb_sync();
    if (model.errors !== expected) begin
      fail($sformatf("%s: the model's errors are %h, the test expects %h", where, model.errors, expected));
    end
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk_edge(longint edge_number);
    while (pclk_edge < edge_number) @(posedge pclk);
  endtask

  // Returns just after the pclk edge that lies offset edges after the setup phase of the access under way.
  task automatic wait_setup_edge(int offset);
    while (!apb_setup_seen) begin
      @(posedge pclk);
      #0.1;
    end
    wait_pclk_edge(apb_setup_edge + offset);
  endtask

  task automatic wait_frame_started(int frame);
    while (model.frame_count < frame) @(posedge clk);
  endtask

  task automatic wait_lines_accepted(int count);
    while (model.lines_finished < count) @(posedge clk);
  endtask

  task automatic wait_drained();
    while (stim.source_queue.size() > 0 || s_axis_tvalid || !model.drained()) @(posedge clk);
    wait_cycles(40);
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(12'h008, value);
      if (value[0]) return;
    end
    fail("STATUS.IDLE never rose");
  endtask

  // End of every test: stop, drain, and compare the status and error bits.
  task automatic finish_test();
    wait_drained();
    set_run(0);
    wait_idle();
    check_register(12'h008, (LANES << 4) | 1);
    check_errors(model.errors, "end of test");
  endtask

  // WATCHDOG
  longint cycle_limit = 400000;

  always @(posedge clk) begin
    if (stim.source_queue.size() == 0 && model.drained()) last_movement = cycle;
    if (cycle - last_movement > 10 * line_time) begin
      fail($sformatf("nothing moved for ten line times (%0d cycles)", 10 * line_time));
      end_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      end_run();
    end
    if (error_count > 25) end_run();
  end

  // COMMON START
  // Both resets from time 0, then the register reset values and the kernels.
  task automatic start_block(real reset_length = 100.0, bit kernels = 1);
    #(reset_length);
    clear_of_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    core_rise_edge = pclk_edge;
    apb_rise_edge = pclk_edge;
    wait_pclk_edge(pclk_edge + 4);
    check_all_registers(1, 1);
    if (kernels) program_cubic_kernels(-0.5);
  endtask

  // TESTS

  // Full-rate workload: real data on full-length lines, also the activity for power.
  task automatic test_workload();
    settings_t s;
    int lines;
    real in_rate;
    real out_rate;
    real lowest;

    // 896 outputs at two lanes leave 64 of the 512 cycles of an input line to the
    // resampler's start-up, whose length the specification does not give.
    start_block();
    lines = 8;
    s = stim.make_settings(2048, 2, 3, 896, 20.0, 1.05, 2.0e-7, 3, 14);
    configure(s);
    stim.push_records(lines - s.looks + 1, stim.random_range(0, 255));
    stim.push_frame(s, lines);
    set_run(1);
    wait_drained();

    in_rate = 4.0 * frame_beats[1] / (frame_last_beat[1] - frame_first_beat[1] + 1);
    lowest = 1.0e9;
    for (int line = 0; line < out_lines; line++) begin
      out_rate = real'(s.out_count) / (LANES * (out_line_last[line] - out_line_first[line] + 1));
      if (out_rate < lowest) lowest = out_rate;
    end
    $display("FIGURE in_samples_per_cycle %0.4f", in_rate);
    $display("FIGURE out_samples_per_lane_cycle %0.4f", lowest);
    if (out_lines != lines - s.looks + 1) fail($sformatf("%0d output lines, expected %0d", out_lines, lines - s.looks + 1));
    if (in_rate < 4.0) fail($sformatf("input rate %0.4f samples a cycle, below 4", in_rate));
    if (lowest < 1.0) fail($sformatf("output rate %0.4f samples a lane cycle, below 1", lowest));
    finish_test();
  endtask

  // Output count above the full-rate condition: the input is held at line starts.
  task automatic test_slow_output();
    settings_t s;
    int lines;
    int resampler_cycles;
    real rate;
    real highest;
    real lowest;

    start_block();
    lines = 7;
    s = stim.make_settings(2048, 2, 1, 1536, 10.0, 0.6, 0.0, 3, 13);
    configure(s);
    stim.push_records(lines, stim.random_range(0, 255));
    stim.push_frame(s, lines);
    set_run(1);
    wait_drained();

    // Line 2 onward waits for a line buffer, so the rate is taken from line 2 to line 6.
    // The lower bound allows the same 64 cycles of start-up as the workload.
    rate = 4.0 * (s.line_samples / 4) * 4 / (line_first_beat[6] - line_first_beat[2]);
    resampler_cycles = (s.out_count + LANES - 1) / LANES;
    highest = 4.0 * (s.line_samples / 4) / resampler_cycles;
    lowest = 4.0 * (s.line_samples / 4) / (resampler_cycles + 64);
    $display("FIGURE slow_output_in_samples_per_cycle %0.4f", rate);
    if (rate > highest * 1.001 || rate < lowest) begin
      fail($sformatf("input rate %0.4f samples a cycle, expected %0.3f to %0.3f", rate, lowest, highest));
    end
    finish_test();
  endtask

  // Azimuth slots with the shortest and longest lines and one and six looks, each
  // shape back to back and then with gaps, at D of 2 or of 3 and 4, the latter also
  // with short lines at D of 5 to 8.
  task automatic test_azimuth(int first_decim, int last_decim);
    settings_t s;
    int sequence_number;
    int frame;
    int shapes [$];                            // D, columns, L and gaps of each frame in turn

    for (int gaps = 0; gaps < 2; gaps++) begin
      for (int decim = first_decim; decim <= last_decim; decim++) begin
        foreach (COLUMN_CHOICES[w]) begin
          shapes.push_back(decim);
          shapes.push_back(COLUMN_CHOICES[w]);
          shapes.push_back(1);
          shapes.push_back(gaps);
          shapes.push_back(decim);
          shapes.push_back(COLUMN_CHOICES[w]);
          shapes.push_back(6);
          shapes.push_back(gaps);
        end
      end
    end
    if (last_decim > 2) begin
      for (int decim = 5; decim <= 8; decim++) begin
        shapes.push_back(decim);
        shapes.push_back(24);
        shapes.push_back(decim - 3);
        shapes.push_back(1);
      end
    end

    start_block();
    sequence_number = stim.random_range(0, 255);
    frame = 0;
    for (int f = 0; f < shapes.size(); f += 4) begin
      int decim;
      int columns;
      int looks;
      int lines;
      int range_shift;
      decim = shapes[f];
      columns = shapes[f + 1];
      looks = shapes[f + 2];

      // full scale with range saturation, and small levels that keep every low bit
      stim.amplitude = (frame % 2 == 0) ? 16 : 7;
      range_shift = (frame % 2 == 0) ? 2 : frame / 2 % 2;
      if (columns == 24) begin
        s = stim.make_settings(24 * decim, decim, looks, 32, 0.5, 0.7, 0.0, range_shift);
        lines = looks + 12;
      end else begin
        s = stim.make_settings(1024 * decim, decim, looks, 512, 0.5, 1.9, 0.0, range_shift);
        lines = looks + 1;
      end
      wait_frame_started(frame);
      source_bubble_percent = shapes[f + 3] ? 30 : 0;
      record_bubble_percent = shapes[f + 3] ? 30 : 0;
      sink_ready_percent = shapes[f + 3] ? 80 : 100;
      configure(s);
      stim.push_records(lines - looks + 1, sequence_number);
      sequence_number += lines - looks + 1;
      stim.push_frame(s, lines);
      frame++;
      if (frame == 1) set_run(1);
    end
    finish_test();
  endtask

  // Settings per frame, commits in flight, and kernel writes against the engine state.
  task automatic test_frames();
    settings_t a;
    settings_t b;
    settings_t d;
    int lines_before;

    start_block();
    a = stim.make_settings(2048, 2, 2, 512, 10.25, 1.5, 2.0e-6, 2);
    stim.amplitude = 9;
    b = stim.make_settings(2048, 4, 3, 384, 3.5, 1.25, -4.0e-6, 0);
    stim.amplitude = 16;
    configure(a);
    set_run(1);
    stim.push_records(2, 5);
    stim.push_frame(a, 3);
    stim.amplitude = 9;

    // commit during frame 1, frame 2 right behind it
    wait_lines_accepted(1);
    configure(b);
    stim.push_records(2, 200);
    stim.push_frame(b, 4);

    // a 48-bit field written in two halves around the start of frame 3
    wait_frame_started(2);
    d = b;
    d.base_pos = longint'(-2.25 * 4294967296.0) & MASK48;
    write_register(12'h030, d.base_pos[31:0]);
    stim.push_records(1, 40);
    stim.push_frame(b, 3);
    wait_frame_started(3);
    write_register(12'h034, d.base_pos[47:32]);
    commit();
    stim.push_records(1, 41);
    stim.push_frame(d, 3);

    // kernels can't change while the engine runs
    wait_frame_started(4);
    write_kernel_phase(5, cubic_kernel(5, -0.75), 1);
    check_register(12'h004, 1);
    check_register(12'h008, LANES << 4);

    // a kernel write just before and just after the start of frame 5
    wait_drained();
    set_run(0);
    wait_idle();
    stim.push_records(1, 60);
    stim.push_frame(d, 3);
    wait_cycles(30);
    if (model.frame_count != 4) fail("frame 5 began with CTRL.RUN at 0");
    write_kernel_phase(9, cubic_kernel(9, -0.75), 0);
    lines_before = model.lines_finished;
    set_run(1);
    write_kernel_phase(10, cubic_kernel(10, -0.75), 1);

    // stopped, but the last line is still held at the output
    while (model.lines_finished < lines_before + 3) @(posedge clk);
    sink_ready_percent = 0;
    set_run(0);
    write_kernel_phase(11, cubic_kernel(11, -0.75), 1);
    check_register(12'h008, LANES << 4);
    sink_ready_percent = 100;
    wait_drained();
    wait_idle();
    write_kernel_phase(11, cubic_kernel(11, -0.75), 0);

    // frame 6 runs on the changed kernels
    stim.push_records(1, 70);
    stim.push_frame(d, 3, 1);
    set_run(1);
    finish_test();
  endtask

  // Steps at and beyond the limits, start positions at both edges.
  typedef struct {
    real step;
    real accel;
    int  special;        // 1: DA pulls the last step below 0, 2: DV over 4, 3: DV below 0, 4: wrap
    bit  error;
  } step_case_t;

  task automatic test_steps();
    step_case_t cases [$];
    settings_t s;
    int sequence_number;
    longint edge_start [3];

    cases.push_back('{2.0, 0.0, 0, 0});
    cases.push_back('{2.01, 0.0, 0, 0});
    cases.push_back('{4.0, 0.0, 0, 0});
    cases.push_back('{6.0, 0.0, 0, 1});
    cases.push_back('{0.0, 0.0, 0, 1});
    cases.push_back('{-1.5, 0.0, 0, 1});
    cases.push_back('{1.0, -1.0 / 32.0, 0, 1});
    cases.push_back('{1.0, 1.0 / 16.0, 0, 1});
    cases.push_back('{4.0 - 63.0 / 4096.0, 1.0 / 4096.0, 0, 0});
    cases.push_back('{63.0 / 4096.0, -1.0 / 4096.0, 0, 1});
    cases.push_back('{0.1, 0.0, 1, 1});
    cases.push_back('{3.9, 0.0, 2, 1});
    cases.push_back('{0.25, 0.0, 3, 1});
    cases.push_back('{4.0, 0.0, 4, 0});

    start_block();
    set_run(1);
    stim.amplitude = 8;
    sequence_number = stim.random_range(0, 255);
    foreach (cases[c]) begin
      int columns;

      // the line length changes with every commit, so that the edge column does too
      columns = (c % 2 == 0) ? 64 : 40;
      s = stim.make_settings(2 * columns, 2, 1, 64, 0.0, cases[c].step, cases[c].accel, 1);
      configure(s);
      edge_start[0] = 0;
      edge_start[1] = (columns - 1) * ONE_COLUMN;
      edge_start[2] = (c % 3 == 0) ? -3 * ONE_COLUMN - ONE_COLUMN / 2
                    : (c % 3 == 1) ? (columns + 2) * ONE_COLUMN + ONE_COLUMN / 5
                    : (columns / 2) * ONE_COLUMN - ONE_COLUMN / 2;
      for (int line = 0; line < 3; line++) begin
        record_t r;
        r = stim.make_record(line == 0, sequence_number + line, edge_start[line]);
        if (cases[c].special == 1 && line == 1) r.da = 24'h80_0000;
        if (cases[c].special == 2 && line == 0) r.dv = 24'(int'(0.2 * 16777216.0));
        if (cases[c].special == 3 && line == 0) r.dv = 24'(-int'(0.375 * 16777216.0));
        if (cases[c].special == 4) r.dp = 48'h7FFF_0000_0000 - 48'(line * 20 * ONE_COLUMN);
        stim.push_record(r);
      end
      sequence_number += 3;
      stim.push_frame(s, 3);
      wait_drained();
      check_errors(cases[c].error ? 4'b0100 : 4'b0000, $sformatf("step case %0d", c));
      clear_errors();
    end
    finish_test();
  endtask

  // Line-parameter records: framing, sequence rules and resets.
  task automatic test_records();
    settings_t s;
    record_t r;

    start_block();
    stim.amplitude = 8;
    s = stim.make_settings(48, 2, 1, 16, 1.0, 1.3, 0.0, 1);
    configure(s);
    set_run(1);

    // a record without FIRST ahead of the frame is dropped
    stim.push_record(stim.random_record(0, 7));
    stim.push_records(3, 10);
    stim.push_frame(s, 3);
    wait_drained();
    check_errors(4'b1000, "record ahead of FIRST");
    clear_errors();

    // a clean frame across the wrap of the sequence number
    stim.push_records(4, 254);
    stim.push_frame(s, 4);
    wait_drained();
    check_errors(4'b0000, "sequence wrap");

    // a skipped number: the line reuses the previous terms
    stim.push_record(stim.random_record(1, 30));
    stim.push_record(stim.random_record(0, 31));
    stim.push_record(stim.random_record(0, 33));
    stim.push_record(stim.random_record(0, 34));
    stim.push_frame(s, 5);
    wait_drained();
    check_errors(4'b1000, "skipped sequence number");
    clear_errors();

    // an older number is dropped
    stim.push_record(stim.random_record(1, 50));
    stim.push_record(stim.random_record(0, 51));
    stim.push_record(stim.random_record(0, 50));
    stim.push_record(stim.random_record(0, 52));
    stim.push_frame(s, 3);
    wait_drained();
    check_errors(4'b1000, "older sequence number");
    clear_errors();

    // a second beat 0 replaces the first
    stim.push_record(stim.random_record(1, 70));
    r = stim.random_record(0, 71);
    stim.record_queue.push_back(record_beat0(stim.random_record(0, 71)));
    stim.push_record(r);
    stim.push_frame(s, 2);
    wait_drained();
    check_errors(4'b1000, "second beat 0");
    clear_errors();

    // a beat 1 without its beat 0 is dropped
    stim.push_record(stim.random_record(1, 80));
    stim.record_queue.push_back(record_beat1(stim.random_record(0, 81)));
    stim.push_record(stim.random_record(0, 81));
    stim.push_frame(s, 2);
    wait_drained();
    check_errors(4'b1000, "lone beat 1");
    clear_errors();

    // a beat 1 with another number drops both
    stim.push_record(stim.random_record(1, 90));
    stim.record_queue.push_back(record_beat0(stim.random_record(0, 91)));
    stim.record_queue.push_back(record_beat1(stim.random_record(0, 92)));
    stim.push_record(stim.random_record(0, 91));
    stim.push_frame(s, 2);
    wait_drained();
    check_errors(4'b1000, "beat 1 of another record");
    clear_errors();

    // a lost beat 1: the next record is ahead and waits
    stim.push_record(stim.random_record(1, 110));
    stim.record_queue.push_back(record_beat0(stim.random_record(0, 111)));
    stim.push_record(stim.random_record(0, 112));
    stim.push_frame(s, 3);
    wait_drained();
    check_errors(4'b1000, "lost beat 1");
    clear_errors();

    // distances at the limits: 128 behind is dropped, 127 ahead is kept
    stim.push_record(stim.random_record(1, 200));
    stim.push_record(stim.random_record(0, 201 + 128));
    stim.push_record(stim.random_record(0, 201));
    stim.push_record(stim.random_record(0, 202 + 127));
    stim.push_frame(s, 3);
    wait_drained();
    check_errors(4'b1000, "sequence distances at the limits");
    clear_errors();
    stim.push_records(2, 90);
    stim.push_frame(s, 2);
    wait_drained();
    check_errors(4'b1000, "record kept from the frame before");
    clear_errors();

    // FIRST inside a frame is kept for the next frame
    stim.push_records(2, 100);
    stim.push_record(stim.random_record(1, 120));
    stim.push_record(stim.random_record(0, 121));
    stim.push_record(stim.random_record(0, 122));
    stim.push_frame(s, 4);
    wait_drained();
    check_errors(4'b1000, "FIRST inside a frame");
    clear_errors();
    stim.push_frame(s, 3);
    wait_drained();
    check_errors(4'b0000, "frame after a kept FIRST");

    // rst_n alone between the two beats of a record
    r = stim.random_record(1, 130);
    stim.record_queue.push_back(record_beat0(r));
    while (!model.beat0_held) @(posedge clk);
    record_hold = 1;
    stim.record_queue.push_back(record_beat1(r));
    wait_cycles(5);
    fork
      pulse_resets(1, 0, RESET_MIN);
      begin
        wait_cycles(8);
        record_hold = 0;
      end
    join
    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
    check_all_registers(1, 1);
    stim.push_records(3, 131);
    configure(s);
    set_run(1);
    stim.push_frame(s, 3);
    wait_drained();
    check_errors(4'b1000, "reset between record beats");
    clear_errors();

    // a leftover record after a core reset
    stim.push_record(stim.random_record(1, 140));
    stim.push_record(stim.random_record(0, 141));
    while (model.records.size() == 0 || lp_valid !== 1'b1) @(posedge clk);
    wait_cycles(20);
    pulse_resets(1, 0, RESET_MIN);
    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
    stim.push_records(3, 150);
    configure(s);
    set_run(1);
    stim.push_frame(s, 3);
    wait_drained();
    check_errors(4'b1000, "leftover record after reset");
    finish_test();
  endtask

  // Input framing rules and output back-pressure.
  task automatic test_stream();
    settings_t s;
    int lines_before;

    start_block();
    stim.amplitude = 9;
    s = stim.make_settings(128, 2, 2, 48, 0.8, 1.2, 0.0, 1);
    configure(s);
    sink_ready_percent = 40;
    set_run(1);

    // beats ahead of the first frame are dropped
    stim.push_line(s, 0, 0, 5);
    stim.push_records(4, 1);
    stim.push_frame(s, 5);
    wait_drained();
    check_errors(4'b0001, "beats before the first frame");
    clear_errors();

    // tuser inside a line is ignored
    stim.push_records(4, 20);
    stim.push_line(s, 1);
    stim.push_line(s, 0);
    stim.push_line(s, 0, 0, -1, 0, 7);
    stim.push_line(s, 0);
    stim.push_line(s, 0);
    wait_drained();
    check_errors(4'b0001, "tuser inside a line");
    clear_errors();

    // short and long lines
    stim.push_records(4, 40);
    stim.push_line(s, 1);
    stim.push_line(s, 0, 0, 20);
    stim.push_line(s, 0);
    stim.push_line(s, 0, 0, -1, 5);
    stim.push_line(s, 0, 0, 0);
    wait_drained();
    check_errors(4'b0010, "short and long lines");
    clear_errors();

    // a frame shorter than the window gives no output line
    stim.push_frame(s, 1);
    stim.push_records(3, 60);
    stim.push_frame(s, 4);
    wait_drained();
    check_errors(4'b0000, "frame shorter than the window");

    // CTRL.RUN stops the input at a line boundary
    stim.push_records(5, 80);
    stim.push_frame(s, 6);
    lines_before = model.lines_finished;
    while (model.lines_finished < lines_before + 2 || !model.inside_line()) @(posedge clk);
    set_run(0);
    wait_cycles(400);
    set_run(1);
    sink_ready_percent = 100;
    finish_test();
  endtask

  // Register map, APB errors, commit checks and ERRORS.
  task automatic test_registers();
    settings_t s;
    logic [11:0] unmapped [$] = '{12'h02C, 12'h048, 12'h04C, 12'h100, 12'h7FC, 12'h900, 12'hFFC};
    logic [31:0] value;

    start_block();

    // kernel addresses read 0, and address bits 1:0 are ignored
    check_register(12'h800, 0);
    check_register(12'h804, 0);
    check_register(12'h8FC, 0);
    check_register(12'h017, 2048);
    write_register(12'h01A, 5);
    check_register(12'h018, 5);

    // every field
    for (int word = 1; word <= 17; word++) begin
      if (register_mask(word) == 0 || word == 3) continue;
      write_register(12'(4 * word), 32'hFFFF_FFFF);
      check_register(12'(4 * word), register_mask(word));
      write_register(12'(4 * word), 0);
      check_register(12'(4 * word), 0);
      write_register(12'(4 * word), stim.random32());
      check_register(12'(4 * word), staging[word]);
    end
    write_register(12'h004, 0);

    // read-only and write-only registers
    write_register(12'h000, 32'h1234_5678);
    write_register(12'h008, 32'hFFFF_FFFF);
    check_register(12'h000, 32'h4D4C_4401);
    check_register(12'h008, (LANES << 4) | 1);
    check_register(12'h010, 0);

    // unmapped addresses
    foreach (unmapped[u]) begin
      read_register(unmapped[u], value, 1);
      write_register(unmapped[u], stim.random32(), 1);
    end
    check_all_registers(1, 1);

    // commit: the edges of the legal set
    s = stim.make_settings(192, 8, 6, 4, 0.0, 1.0);
    configure(s);
    s = stim.make_settings(8192, 8, 1, 65532, 0.0, 1.0);
    configure(s);

    // commit: each illegal setting alone, none of which may reach the committed set
    stim.amplitude = 8;
    s = stim.make_settings(96, 4, 1, 16, 2.0, -0.5, 0.0, 1);
    configure(s);
    commit_illegal(6, 1);
    commit_illegal(6, 9);
    commit_illegal(6, 0);
    commit_illegal(8, 0);
    commit_illegal(8, 7);
    commit_illegal(5, 100);
    commit_illegal(5, 80);
    commit_illegal(5, 4160);
    commit_illegal(5, 0);
    commit_illegal(9, 0);
    commit_illegal(9, 6);
    commit_illegal(9, 18);

    // commits right behind the writes they check, legal and illegal in turn
    apb.write(12'h014, 100);
    apb.write(12'h010, 0, EXPECT_COMMIT);
    apb.write(12'h014, 96);
    apb.write(12'h018, 3);
    apb.write(12'h010, 0, EXPECT_COMMIT);
    apb.write(12'h018, 5);
    apb.write(12'h010, 0, EXPECT_COMMIT);
    apb.write(12'h014, 4080);
    apb.write(12'h018, 4);
    apb.write(12'h010, 0, EXPECT_COMMIT);
    apb.write(12'h014, 96);
    apb.write(12'h010, 0, EXPECT_COMMIT);
    apb_sync();

    // one frame with every error: dropped beats, a short line, a clamped step and a dropped record
    set_run(1);
    stim.push_line(s, 0, 0, 2);
    stim.push_record(stim.random_record(0, 3));
    stim.push_records(3, 4);
    stim.push_line(s, 1);
    stim.push_line(s, 0, 0, 10);
    stim.push_line(s, 0);
    wait_drained();
    check_register(12'h008, LANES << 4);
    check_errors(4'b1111, "every error");
    write_register(12'h00C, 32'hFFFF_FFF5);
    check_register(12'h00C, 32'hA);
    write_register(12'h00C, 0);
    check_register(12'h00C, 32'hA);
    write_register(12'h00C, 32'hA);
    check_register(12'h00C, 0);

    // a kernel write while running fails, and its low half never does
    write_kernel_phase(3, cubic_kernel(3, -1.0), 1);
    write_register(12'h004, 32'hFFFF_FFFE);
    check_register(12'h004, 0);

    // the kernel is unchanged and the committed set is still the last legal one
    write_register(12'h004, 1);
    stim.push_records(3, 20);
    stim.push_frame(s, 3);
    finish_test();
  endtask

  task automatic commit_illegal(int word, logic [31:0] value);
    logic [31:0] kept;
    kept = staging[word];
    write_register(12'(4 * word), value);
    if (settings_valid(staged_settings())) fail($sformatf("illegal case %0d at word %0d is legal", value, word));
    commit();
    write_register(12'(4 * word), kept);
  endtask

  int sweep_outcomes [string];

  function automatic void count_outcome(string outcome);
    if (!sweep_outcomes.exists(outcome)) sweep_outcomes[outcome] = 0;
    sweep_outcomes[outcome]++;
  endfunction

  // Response to an access that a core reset meets.
  function automatic void check_core_reset_response(apb_result_t result, string what);
    if (result.done && result.end_edge <= core_fall_edge) begin
      count_outcome("completed before the core reset");
      void'(apb_normal(result, 0, what));
      return;
    end
    if (result.done) begin
      count_outcome(result.error ? $sformatf("PSLVERR %0d edges after the core reset", result.end_edge - core_fall_edge)
                                 : $sformatf("OKAY %0d edges after the core reset", result.end_edge - core_fall_edge));
    end
    if (!result.done) begin
      fail($sformatf("%s: no response after the core reset", what));
      return;
    end
    if (result.end_edge > core_fall_edge + 3 + APB_RESET_LIMIT) begin
      fail($sformatf("%s: PSLVERR came %0d pclk cycles after the core reset, later than %0d",
                     what, result.end_edge - core_fall_edge, 3 + APB_RESET_LIMIT));
    end
    if (!result.error && result.end_edge > core_fall_edge + 4) begin
      fail($sformatf("%s: completed without PSLVERR %0d pclk cycles after the core reset",
                     what, result.end_edge - core_fall_edge));
    end
  endfunction

  // Resets at their minimum length, with the edge swept over one APB access.
  task automatic sweep_step(int kind, int offset);
    apb_result_t result;
    apb_result_t probe;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    string what;

    what = $sformatf("%s reset at offset %0d", (kind == 0) ? "core" : (kind == 1) ? "APB" : "both", offset);
    write_register(12'h004, 1);
    previous = stim.random32();
    write_register(12'h030, previous);
    written = stim.random32();

    fork
      raw_transfer(12'h030, 1'b1, written, result);
      begin
        wait_setup_edge(offset);
        #(2.0 + 0.37 * (offset % 17) + (stim.random32() % 3000) / 1000.0);
        pulse_resets(kind != 1, kind != 0, RESET_MIN);
      end
    join

    if (kind == 0) begin
      check_core_reset_response(result, what);
    end else if (!result.aborted) begin
      count_outcome("completed before the APB reset");
      void'(apb_normal(result, 0, what));
    end else begin
      count_outcome("dropped by the APB reset");
    end

    if (kind == 1) begin
      // the bridge alone: the core keeps its registers, maybe with the interrupted write
      while (pclk_edge < apb_rise_edge + 2) @(posedge pclk);
      read_register(12'h030, value);
      if (result.done && value !== written) begin
        fail($sformatf("%s: BASE_POS_LO reads %h after a completed write of %h", what, value, written));
      end else if (value !== previous && value !== written) begin
        fail($sformatf("%s: BASE_POS_LO reads %h, neither %h nor %h", what, value, previous, written));
      end
      staging[12] = value;
      write_register(12'h034, stim.random32());
      check_register(12'h030, staging[12]);
      check_register(12'h004, 1);
    end else begin
      if (kind == 0 && offset % 2 == 0 && pclk_edge <= core_rise_edge + 1) begin
        while (pclk_edge < core_rise_edge + 1) @(posedge pclk);
        raw_transfer(12'h000, 1'b0, 0, probe);
        if (!probe.done || !probe.error || probe.end_edge - probe.setup_edge > APB_RESET_LIMIT) begin
          fail($sformatf("%s: access started before the bridge saw the core leave reset: done %b pslverr %b after %0d cycles",
                         what, probe.done, probe.error, probe.end_edge - probe.setup_edge));
        end
      end
      while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
      check_register(12'h030, 0);
      check_register(12'h004, 0);
      check_register(12'h03C, 1);
    end
  endtask

  task automatic test_reset_sweep();
    start_block(RESET_MIN, 0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) sweep_step(kind, offset);
    end
    check_all_registers(-1, 1);
    foreach (sweep_outcomes[outcome]) $display("%0d accesses %s", sweep_outcomes[outcome], outcome);
  endtask

  // Each reset alone and both together, in the middle of traffic on every port.
  task automatic interrupted_access(bit core, bit apb, int offset, logic [31:0] written,
                                    output apb_result_t result);
    fork
      raw_transfer(12'h030, 1'b1, written, result);
      begin
        wait_setup_edge(offset);
        #3.3;
        pulse_resets(core, apb, RESET_MIN);
      end
    join
  endtask

  task automatic wait_mid_traffic(int frame);
    int first_out;
    wait_frame_started(frame);
    first_out = out_lines;
    while (out_lines == first_out || !model.inside_line()) @(posedge clk);
  endtask

  task automatic test_resets();
    settings_t s;
    apb_result_t result;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;

    start_block();
    stim.amplitude = 11;
    s = stim.make_settings(512, 2, 2, 192, 3.0, 1.25, 0.0, 0);
    configure(s);
    set_run(1);

    // rst_n alone
    stim.push_records(5, 1);
    stim.push_frame(s, 6);
    wait_mid_traffic(1);
    interrupted_access(1, 0, 2, stim.random32(), result);
    check_core_reset_response(result, "core reset in traffic");
    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
    check_register(12'h004, 0);
    check_all_registers(1, 1);
    configure(s);
    set_run(1);
    stim.push_records(3, 100);
    stim.push_frame(s, 4);
    wait_drained();
    if (!model.errors[ERROR_FRAMING]) fail("the rest of the interrupted frame was not dropped");
    check_errors(model.errors, "after the core reset in traffic");
    clear_errors();

    // presetn alone: the data path carries on
    stim.push_records(5, 120);
    stim.push_frame(s, 6);
    wait_mid_traffic(model.frame_count + 1);
    previous = staging[12];
    written = stim.random32();
    interrupted_access(0, 1, 1, written, result);
    if (!result.aborted) void'(apb_normal(result, 0, "APB reset in traffic"));
    while (pclk_edge < apb_rise_edge + 2) @(posedge pclk);
    read_register(12'h030, value);
    if (result.done && !result.error && value !== written) begin
      fail($sformatf("BASE_POS_LO reads %h after a completed write of %h", value, written));
    end else if (value !== previous && value !== written) begin
      fail($sformatf("BASE_POS_LO reads %h, neither %h nor %h", value, previous, written));
    end
    staging[12] = value;
    check_all_registers(0, 0);
    wait_drained();
    check_errors(4'b0000, "after the APB reset in traffic");

    // both together
    stim.push_records(5, 140);
    stim.push_frame(s, 6);
    wait_mid_traffic(model.frame_count + 1);
    interrupted_access(1, 1, 2, stim.random32(), result);
    if (!result.aborted) void'(apb_normal(result, 0, "both resets in traffic"));
    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
    check_all_registers(1, 1);
    configure(s);
    set_run(1);
    stim.push_records(2, 160);
    stim.push_frame(s, 3);
    wait_drained();
    check_errors(model.errors, "after both resets in traffic");
    clear_errors();

    // an access that starts during a longer core reset
    fork
      pulse_resets(1, 0, 120.0);
      begin
        apb_result_t probe;
        while (rst_n) @(posedge pclk);
        while (pclk_edge < core_fall_edge + 4) @(posedge pclk);
        raw_transfer(12'h000, 1'b0, 0, probe);
        if (!probe.done || !probe.error || probe.end_edge - probe.setup_edge > APB_RESET_LIMIT) begin
          fail($sformatf("access during a core reset: done %b pslverr %b after %0d cycles",
                         probe.done, probe.error, probe.end_edge - probe.setup_edge));
        end
      end
    join
    // the reset values form a valid committed set
    while (pclk_edge < core_rise_edge + 3) @(posedge pclk);
    set_run(1);
    stim.push_records(2, 170);
    stim.push_frame(reset_settings(), 2);
    finish_test();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    stim.seed(seed);
    for (int p = 0; p < 32; p++) kernel_low_written[p] = 0;
    reset_staging();
    $display("test %s, seed %0d, clk period %0.3f ns, %0d lanes", test_name, seed, clk_period, LANES);
    start_clocks();

    case (test_name)
      "workload":      test_workload();
      "slow_output":   test_slow_output();
      "azimuth_d2":    test_azimuth(2, 2);
      "azimuth_d34":   test_azimuth(3, 4);
      "frames":        test_frames();
      "steps":         test_steps();
      "records":       test_records();
      "stream":        test_stream();
      "registers":     test_registers();
      "reset_sweep":   test_reset_sweep();
      "resets":        test_resets();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase
    end_run();
  end

endmodule
