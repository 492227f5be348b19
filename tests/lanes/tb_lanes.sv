`timescale 1ns/1ps

// Bench of the resampler lanes' share of the position curvature, at the
// block's ports, for any lane count that the package allows. Lane i of LANES
// takes output LANES*m + i at p + i*v + i*(i-1)/2*a (specification, section
// Geometry), so the curvature term reaches a lane's position only from lane 2
// on, and only where the step change a is large enough to move the kernel
// phase. Each case is a curved line whose step change moves a position by a
// third of a phase or more against its neighbour, with a start, step and
// step change that keep every step of the line in (0, 4] columns, so that no
// line is clamped and no step change is cleared. Results are compared beat
// by beat with the reference model of the block's bench.
module tb_lanes;
  import mld_ref_pkg::*;
  import mld_stimulus_pkg::*;

  localparam int LANES = mld_pkg::LANES;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_START = 1.37;
  localparam int APB_LIMIT = 24;

  real clk_period = 0.8;
  int  seed = 1;

  // CLOCKS
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  longint cycle = 0;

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

  // MODEL AND STIMULUS
  mld_model      model = new();
  stimulus       stim = new();
  apb_operations apb = new();
  settings_t     committed = reset_settings();

  int error_count = 0;
  int output_beats = 0;
  int expected_beats = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic end_run();
    $display("checked %0d output beats of %0d expected, %0d frames, %0d lines with a clamped step",
             output_beats, expected_beats, model.frame_count, model.clamped_lines);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("%0d errors in the lane bench", error_count);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    fork
      forever begin
        #(clk_period / 2.0);
        if (!clk) cycle++;
        clk = ~clk;
      end
      begin
        #(PCLK_START);
        forever begin
          #(PCLK_PERIOD / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  end

  // INPUT AND RECORD SOURCES
  // A beat is taken at the rising edge where valid meets ready, and the next
  // one goes up at the falling edge after it.
  bit source_taken = 0;
  bit record_taken = 0;

  always @(negedge clk) begin
    if (source_taken) begin
      void'(stim.source_queue.pop_front());
      source_taken = 0;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && stim.source_queue.size() > 0) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = stim.source_queue[0].data;
      s_axis_tlast = stim.source_queue[0].last;
      s_axis_tuser = stim.source_queue[0].user;
    end
    if (record_taken) begin
      void'(stim.record_queue.pop_front());
      record_taken = 0;
      lp_valid = 1'b0;
    end
    if (!lp_valid && stim.record_queue.size() > 0) begin
      lp_valid = 1'b1;
      lp_data = stim.record_queue[0];
    end
    m_axis_tready = stim.chance(80);
  end

  // MONITOR
  // The model takes every accepted input and record beat and predicts every
  // output beat.
  always @(posedge clk) begin
    logic [63:0] data;
    bit last;
    bit user;
    bit line_begins;
    string problem;

    if (rst_n) begin
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        source_taken = 1;
        void'(model.accept_beat(s_axis_tdata, s_axis_tlast, s_axis_tuser, committed));
      end
      if (lp_valid && lp_ready === 1'b1) begin
        record_taken = 1;
        model.accept_record_beat(lp_data);
      end
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        output_beats++;
        if (!model.next_beat(data, last, user, line_begins, problem)) begin
          fail($sformatf("output beat %h: %s", m_axis_tdata, problem));
        end else begin
          if (problem != "") fail(problem);
          if (m_axis_tdata !== data || m_axis_tlast !== last || m_axis_tuser !== user) begin
            fail($sformatf("output beat of line %0d (frame %0d): tdata %h tlast %b tuser %b, expected %h %b %b",
                           model.current.index, model.current.frame, m_axis_tdata, m_axis_tlast,
                           m_axis_tuser, data, last, user));
          end
        end
      end
    end
    if (cycle > 200000) begin
      fail("run exceeded 200,000 cycles");
      end_run();
    end
  end

  // APB MASTER
  task automatic transfer(logic [11:0] address, bit write, logic [31:0] value, bit expect_error,
                          output logic [31:0] data);
    int edges;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = value;
    @(negedge pclk);
    penable = 1'b1;
    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
    end while (pready !== 1'b1 && edges < APB_LIMIT);
    if (pready !== 1'b1) begin
      fail($sformatf("APB access to %h: no response after %0d pclk cycles", address, APB_LIMIT));
    end else if (pslverr !== expect_error) begin
      fail($sformatf("APB access to %h: pslverr %b, expected %b", address, pslverr, expect_error));
    end
    data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Runs the queued accesses of the register map's package in order.
  task automatic run_queue();
    apb_operation_t operation;
    logic [31:0] data;
    while (apb.queue.size() > 0) begin
      operation = apb.queue.pop_front();
      transfer(operation.address, operation.write, operation.value,
               operation.response == EXPECT_ERROR, data);
      apb.landed(operation);
    end
  endtask

  task automatic configure(settings_t s);
    if (!settings_valid(s)) fail("a case's settings are not legal");
    apb.configuration(s, 1);
    run_queue();
    committed = s;
  endtask

  task automatic program_cubic_kernels(real a);
    for (int phase = 0; phase < 32; phase++) begin
      apb.kernel_phase(phase, cubic_kernel(phase, a), EXPECT_OKAY);
      run_queue();
      model.write_kernel(phase, cubic_kernel(phase, a) & 64'h3FFF_FFFF_FFFF);
    end
  endtask

  task automatic wait_drained();
    while (stim.source_queue.size() > 0 || s_axis_tvalid || stim.record_queue.size() > 0
           || !model.drained()) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
  endtask

  // CASES
  typedef struct {
    int  columns;
    int  out_count;
    real start;
    real step;
    real accel;
  } curve_case_t;

  initial begin : run
    curve_case_t cases [$];
    settings_t s;
    logic [31:0] data;
    int sequence_number;

    // step changes from a third of a phase (1/96 column) up, both signs, at
    // starts that place the first lanes at unlike fractions of a column
    cases.push_back('{128, 64, 0.3, 0.5, 3.0 / 128.0});
    cases.push_back('{192, 64, 1.7, 3.5, -5.0 / 128.0});
    cases.push_back('{256, 128, 2.1, 1.2, 0.0107});
    cases.push_back('{256, 96, 0.05, 2.9, -0.0171});

    stim.seed(seed);
    stim.amplitude = 12;
    #100.13;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    transfer(12'h008, 1'b0, 0, 1'b0, data);
    if (data[5:4] !== 2'(LANES)) fail($sformatf("STATUS gives %0d lanes, the package %0d", data[5:4], LANES));
    program_cubic_kernels(-0.5);
    sequence_number = stim.random_range(0, 255);
    foreach (cases[c]) begin
      s = stim.make_settings(2 * cases[c].columns, 2, 1, cases[c].out_count, cases[c].start,
                             cases[c].step, cases[c].accel);
      configure(s);
      if (c == 0) begin
        apb.write(12'h004, 1);
        run_queue();
      end
      stim.push_records(3, sequence_number);
      sequence_number += 3;
      stim.push_frame(s, 3);
      expected_beats += 3 * cases[c].out_count / 4;
      wait_drained();
    end

    // ERRORS as the model has it, with no framing, length, step or record
    // error: a clamped step would clear the step change. A result may clamp,
    // since one sample in a hundred is at full scale.
    transfer(12'h00C, 1'b0, 0, 1'b0, data);
    if (data !== 32'(model.errors)) fail($sformatf("ERRORS reads %h, the model %h", data, model.errors));
    if (model.errors[3:0] != 0) fail($sformatf("the model's errors are %b", model.errors));
    if (model.clamped_lines != 0) fail($sformatf("%0d lines clamped", model.clamped_lines));
    if (output_beats != expected_beats) fail($sformatf("%0d output beats, expected %0d", output_beats, expected_beats));
    $display("lane bench, seed %0d, clk period %0.3f ns, %0d lanes", seed, clk_period, LANES);
    end_run();
  end

endmodule
