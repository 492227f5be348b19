// Four-state bench that fails when a control output is unknown after the resets have acted.
`timescale 1ns/1ps

module tb_xcheck;

  localparam real CLK_PERIOD = 0.888;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_START = 1.37;            // keeps the two clocks' edges apart
  localparam real RESET_LENGTH = 40.0;          // minimum length of both resets
  localparam int  RESET_EDGES = 3;              // two synchronizer stages, then the registers
  localparam real WATCHDOG = 100000.0;

  // REGISTERS
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00C;
  localparam logic [11:0] COMMIT = 12'h010;
  localparam logic [11:0] LINE_SAMPLES = 12'h014;
  localparam logic [11:0] DECIM = 12'h018;
  localparam logic [11:0] LOOKS = 12'h020;
  localparam logic [11:0] OUT_COUNT = 12'h024;
  localparam logic [11:0] KERNEL = 12'h800;

  // FRAME
  // Two lines of 48 samples at D = 2 (24 columns), one look, and 8 outputs
  // per output line, so the frame gives two output lines of two beats.
  localparam int SAMPLES = 48;
  localparam int LINES = 2;
  localparam int OUTPUTS = 8;
  localparam int OUT_BEATS = LINES * OUTPUTS / 4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #(PCLK_START);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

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
  logic         m_axis_tready = 1'b1;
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
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Each output is sampled at the falling edge of its own clock, once that
  // clock has taken RESET_EDGES rising edges with the reset pins low.
  int  core_edges = 0;
  int  apb_edges = 0;
  int  unknown_count = 0;
  bit  reported [string];
  bit  core_checked = 0;
  bit  apb_checked = 0;

  always @(posedge clk) if (!rst_n || core_edges > 0) core_edges++;
  always @(posedge pclk) if (!presetn || apb_edges > 0) apb_edges++;

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $display("ERROR at %0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_edges >= RESET_EDGES) begin
      core_checked = 1;
      check_known("s_axis_tready", s_axis_tready);
      check_known("lp_ready", lp_ready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast", m_axis_tlast);
      check_known("m_axis_tuser", m_axis_tuser);
      check_known("pt_out_valid", pt_out_valid);
      for (int chain = 0; chain < 8; chain++) begin
        check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges >= RESET_EDGES) begin
      apb_checked = 1;
      check_known("pready", pready);
      check_known("pslverr", pslverr);
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      if (wait_cycles == 99) $fatal(1, "APB access to 0x%03h never ends", address);
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) $fatal(1, "APB write to 0x%03h answered PSLVERR %b", address, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) $fatal(1, "APB read of 0x%03h answered PSLVERR %b", address, error);
  endtask

  // LINE PARAMETERS
  // One record per output line, with zero offsets, so every line keeps the
  // frame's base position and step.
  task automatic send_records();
    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < 2; beat++) begin
        lp_data <= {1'(beat), 1'(beat == 0 && line == 0), 6'd0, 8'(line), 48'd0};
        lp_valid <= 1'b1;
        do @(posedge clk); while (lp_ready !== 1'b1);
        lp_valid <= 1'b0;
      end
    end
  endtask

  // INPUT FRAME
  task automatic send_frame();
    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < SAMPLES / 4; beat++) begin
        for (int slot = 0; slot < 4; slot++) begin
          s_axis_tdata[32 * slot +: 32] <= {16'(line + slot + 1), 16'(beat + 3)};
        end
        s_axis_tuser <= line == 0 && beat == 0;
        s_axis_tlast <= beat == SAMPLES / 4 - 1;
        s_axis_tvalid <= 1'b1;
        do @(posedge clk); while (s_axis_tready !== 1'b1);
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    s_axis_tuser <= 1'b0;
  endtask

  // PASS-THROUGH
  task automatic send_passthrough();
    for (int beat = 0; beat < 16; beat++) begin
      pt_in_data <= {16{32'(beat * 32'h01010101)}};
      pt_in_valid <= beat % 3 != 2;
      @(posedge clk);
    end
    pt_in_valid <= 1'b0;
  endtask

  // OUTPUT
  // The result stream is held off in about one cycle in four.
  int out_beats = 0;
  int out_lines = 0;
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      out_beats++;
      if (m_axis_tlast === 1'b1) out_lines++;
    end
    m_axis_tready <= ($urandom % 4) != 0;
  end

  // SEQUENCE
  initial begin
    logic [31:0] status;
    logic [31:0] errors;

    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Configuration
    apb_write(LINE_SAMPLES, SAMPLES);
    apb_write(DECIM, 2);
    apb_write(LOOKS, 1);
    apb_write(OUT_COUNT, OUTPUTS);
    apb_write(COMMIT, 0);
    for (int phase = 0; phase < 32; phase++) begin
      apb_write(KERNEL + 8 * phase, 32'd1024 << 11);
      apb_write(KERNEL + 8 * phase + 4, 32'd0);
    end
    apb_write(CTRL, 1);

    // Traffic
    fork
      send_records();
      send_frame();
      send_passthrough();
    join
    wait (out_beats == OUT_BEATS);
    repeat (20) @(posedge clk);
    apb_read(STATUS, status);
    apb_read(ERRORS, errors);
    repeat (4) @(posedge pclk);

    // VERDICT
    $display("%0d output beats in %0d lines, STATUS 0x%08h, ERRORS 0x%08h", out_beats, out_lines, status,
             errors);
    if (!core_checked || !apb_checked) begin
      $error("XCHECK FAIL: the outputs were never sampled");
    end else if (out_lines != LINES) begin
      $error("XCHECK FAIL: the frame gave %0d beats in %0d lines, expected %0d in %0d", out_beats, out_lines,
             OUT_BEATS, LINES);
    end else if (unknown_count > 0) begin
      $error("XCHECK FAIL: %0d unknown samples on %0d outputs", unknown_count, reported.num());
    end else begin
      $display("XCHECK PASS: no control output unknown after reset");
    end
    $finish;
  end

  // A hung handshake or a frame that never leaves ends the run as a failure.
  initial begin
    #(WATCHDOG);
    $display("%0d output beats in %0d lines by the watchdog", out_beats, out_lines);
    $error("XCHECK FAIL: no end after %0.0f ns", WATCHDOG);
    $finish;
  end

endmodule
