// Shift bench that passes constants and a random pattern through every scan chain of a netlist.
`timescale 1ns/1ps

module tb_scan_flush;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int  MARGIN = 16;                  // cycles past the longest chain in each phase

  // SHIFT CLOCK
  // Shift mode runs both clocks from one tester clock, in phase.
  logic shift_clock = 1'b0;
  always #(PERIOD / 2.0) shift_clock = ~shift_clock;

  // DUT PORTS
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_en = 1'b1;
  logic         s_axis_tready;
  logic         lp_ready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // Shift ignores the functional inputs, so they rest at 0 and both resets stay released.
  mld_top dut (
    .clk           (shift_clock),
    .rst_n         (1'b1),
    .pclk          (shift_clock),
    .presetn       (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .lp_data       ('0),
    .lp_valid      (1'b0),
    .lp_ready      (lp_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pt_in_data    ('0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .paddr         ('0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        ('0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS FROM THE NETLIST
  int chain_count;
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_chains();
    if (!$value$plusargs("chains=%d", chain_count)) begin
      $fatal(1, "no +chains: the chain file was not given");
    end
    if (chain_count != CHAINS) begin
      $fatal(1, "the netlist has %0d chains, the bench expects %0d", chain_count, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), flag)) begin
        $fatal(1, "chain %0d is missing from the chain file", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has %0d flops", chain, length[chain]);
      end
      inverted[chain] = flag[0];
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // PATTERN
  // Three phases of equal length (all zeros, all ones, random bits) and then
  // zeros until the last random bit has left every chain. Each bit is
  // counted in the phase that shifted it in, and put on scan_in before the
  // rising edge that takes it.
  int  phase_length;
  bit  pattern [CHAINS][$];
  int  errors [CHAINS][3];
  int  checked [CHAINS][3];

  function automatic bit pattern_bit(int chain, int cycle);
    if (cycle < phase_length) return 1'b0;
    if (cycle < 2 * phase_length) return 1'b1;
    if (cycle < 3 * phase_length) return pattern[chain][cycle];
    return 1'b0;
  endfunction

  initial begin
    int seed;
    int cycles;
    int failed_chains;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    phase_length = longest + MARGIN;
    cycles = 3 * phase_length + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < 3 * phase_length; cycle++) begin
        pattern[chain].push_back(cycle < 2 * phase_length ? 1'b0 : 1'($urandom));
      end
    end
    $display("shifting %0d cycles through chains of up to %0d flops", cycles, longest);

    // SHIFT AND COMPARE
    // The bit taken at rising edge k shows on scan_out after edge k + L - 1
    // of a chain of L flops, inverted when the chain holds an odd count of
    // inversions.
    @(negedge shift_clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        int phase;
        logic expected;
        source = cycle - length[chain] + 1;
        if (source < 0 || source >= 3 * phase_length) continue;
        phase = source / phase_length;
        expected = pattern_bit(chain, source) ^ inverted[chain];
        checked[chain][phase]++;
        if (scan_out[chain] !== expected) begin
          errors[chain][phase]++;
          if (errors[chain][phase] <= 3) begin
            $display("ERROR chain %0d, shift cycle %0d: scan_out is %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
        end
      end
    end

    // SUMMARY
    failed_chains = 0;
    $display("chain  flops  inverted  zeros         ones          pattern");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string cells [3];
      for (int phase = 0; phase < 3; phase++) begin
        cells[phase] = errors[chain][phase] == 0 ? $sformatf("%0d ok", checked[chain][phase])
                                                 : $sformatf("%0d bad", errors[chain][phase]);
      end
      $display("%5d  %5d  %8s  %12s  %12s  %12s", chain, length[chain], inverted[chain] ? "yes" : "no",
               cells[0], cells[1], cells[2]);
      if (errors[chain][0] + errors[chain][1] + errors[chain][2] > 0) failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
