// Resampler beside its addr_low mutant on the same inputs, memories and lanes, for the proof that no output differs.
module resample_mutant_check
  import mld_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            in_valid,
  input  logic [7:0]                      in_addr,
  input  logic [3:0][31:0]                in_word,
  input  logic                            in_sof,
  input  logic                            in_eol,
  input  mld_config_t                     in_cfg,
  input  logic                            kw_en,
  input  logic [4:0]                      kw_addr,
  input  logic [KERNEL_BITS-1:0]          kw_data,
  input  logic                            pos_valid,
  input  logic [LANES-1:0][POS_BITS-1:0]  pos,
  input  logic                            pos_last,
  input  logic                            res_ready
);

  if (LANES != 2) begin : lane_count
    $error("the step rule below is written for two lanes");
  end

  // OUTPUTS
  typedef struct packed {
    logic                               buf_release;
    logic                               line_start;
    logic                               line_first;
    mld_config_t                        line_cfg;
    logic                               pos_ready;
    logic [LANES-1:0]                   res_valid;
    logic [LANES-1:0][RESULT_BITS-1:0]  res_data;
    logic                               res_sof;
    logic                               res_eol;
    logic                               err_saturation;
    logic                               busy;
  } outputs_t;

  outputs_t  real_out;
  outputs_t  mutant_out;

  // UNITS
  mld_resample u_real (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_addr     (in_addr),
    .in_word     (in_word),
    .in_sof      (in_sof),
    .in_eol      (in_eol),
    .in_cfg      (in_cfg),
    .buf_release (real_out.buf_release),
    .kw_en       (kw_en),
    .kw_addr     (kw_addr),
    .kw_data     (kw_data),
    .line_start  (real_out.line_start),
    .line_first  (real_out.line_first),
    .line_cfg    (real_out.line_cfg),
    .pos_valid   (pos_valid),
    .pos         (pos),
    .pos_last    (pos_last),
    .pos_ready   (real_out.pos_ready),
    .res_valid   (real_out.res_valid),
    .res_data    (real_out.res_data),
    .res_sof     (real_out.res_sof),
    .res_eol     (real_out.res_eol),
    .res_ready   (res_ready),
`ifdef SATURATION_FLAG
    .err_saturation (real_out.err_saturation),
`endif
    .busy        (real_out.busy)
  );

  mld_resample_mutant u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_addr     (in_addr),
    .in_word     (in_word),
    .in_sof      (in_sof),
    .in_eol      (in_eol),
    .in_cfg      (in_cfg),
    .buf_release (mutant_out.buf_release),
    .kw_en       (kw_en),
    .kw_addr     (kw_addr),
    .kw_data     (kw_data),
    .line_start  (mutant_out.line_start),
    .line_first  (mutant_out.line_first),
    .line_cfg    (mutant_out.line_cfg),
    .pos_valid   (pos_valid),
    .pos         (pos),
    .pos_last    (pos_last),
    .pos_ready   (mutant_out.pos_ready),
    .res_valid   (mutant_out.res_valid),
    .res_data    (mutant_out.res_data),
    .res_sof     (mutant_out.res_sof),
    .res_eol     (mutant_out.res_eol),
    .res_ready   (res_ready),
`ifdef SATURATION_FLAG
    .err_saturation (mutant_out.err_saturation),
`endif
    .busy        (mutant_out.busy)
  );

`ifndef SATURATION_FLAG
  assign real_out.err_saturation = 1'b0;
  assign mutant_out.err_saturation = 1'b0;
`endif

  // STEP RULE
  // The geometry unit keeps every step above 0 and at most 4 columns, and
  // the two lanes of a group are consecutive outputs.
  localparam logic [POS_BITS-1:0] STEP_MAX = POS_BITS'(64'h4_0000_0000);

  logic [POS_BITS-1:0]  lane_step;

  assign lane_step = pos[1] - pos[0];

  always_comb begin
    step_rule: assume (!pos_valid || (lane_step != '0 && lane_step <= STEP_MAX));
  end

  // SHARED MEMORIES AND LANES
  // The mutant's macros and lanes are cut out in the script and read those of
  // the real unit, which is sound only while every pin that drives them is
  // the same in both units. A macro ignores its address while idle and its
  // write data while reading, so those pins are compared only where they count.
  for (genvar b = 0; b < 2; b++) begin : line_buffer
    always_comb begin
      same_buffer_requests: assert ({u_real.u_line_buf[b].u_sram.rd_en, u_real.u_line_buf[b].u_sram.wr_en}
                                    == {u_mutant.u_line_buf[b].u_sram.rd_en, u_mutant.u_line_buf[b].u_sram.wr_en});
      same_buffer_read: assert (!u_real.u_line_buf[b].u_sram.rd_en
                                || u_real.u_line_buf[b].u_sram.rd_addr == u_mutant.u_line_buf[b].u_sram.rd_addr);
      same_buffer_write: assert (!u_real.u_line_buf[b].u_sram.wr_en
                                 || {u_real.u_line_buf[b].u_sram.wr_addr, u_real.u_line_buf[b].u_sram.wr_data}
                                    == {u_mutant.u_line_buf[b].u_sram.wr_addr, u_mutant.u_line_buf[b].u_sram.wr_data});
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : lane
    always_comb begin
      same_kernel_requests: assert ({u_real.u_lane[i].u_kernel.rd_en, u_real.u_lane[i].u_kernel.wr_en}
                                    == {u_mutant.u_lane[i].u_kernel.rd_en, u_mutant.u_lane[i].u_kernel.wr_en});
      same_kernel_read: assert (!u_real.u_lane[i].u_kernel.rd_en
                                || u_real.u_lane[i].u_kernel.rd_addr == u_mutant.u_lane[i].u_kernel.rd_addr);
      same_kernel_write: assert (!u_real.u_lane[i].u_kernel.wr_en
                                 || {u_real.u_lane[i].u_kernel.wr_addr, u_real.u_lane[i].u_kernel.wr_data}
                                    == {u_mutant.u_lane[i].u_kernel.wr_addr, u_mutant.u_lane[i].u_kernel.wr_data});
      same_lane_clock: assert (u_real.u_lane[i].lane_clk == u_mutant.u_lane[i].lane_clk);
    end
  end

  // The lanes are black boxes, so their pins are named by the unit's signals
  // that drive them, each compared whole. A new lane input must be added here.
  always_comb begin
    same_lane_pins: assert ({u_real.window, u_real.select_work, u_real.select_edge, u_real.kernel_data, u_real.round_tag}
                            == {u_mutant.window, u_mutant.select_work, u_mutant.select_edge, u_mutant.kernel_data,
                                u_mutant.round_tag});
  end

  // HELD GROUP
  // The mutant differs from the second cycle of a group held in the address
  // stage. Under the step rule a group spans at most three words, so its
  // lowest word stays inside the window and neither unit restarts there.
  logic  held;                              // the group in the address stage was also there last cycle

  always_ff @(posedge clk) begin
    held <= u_real.addr_lanes[0] && !u_real.addr_take;
  end

  always_comb begin
    word_count_range: assert (u_real.word_count <= 3'd4 && u_real.next_word <= 9'd256);
  end

  // The control drops every property named step_*, as these rest on the rule.
  for (genvar k = 0; k < 2; k++) begin : entry
    always_comb begin
      step_queued: assert (u_real.queue[k].column[1] - u_real.queue[k].column[0] <= 16'd4);
    end
  end

  always_comb begin
    step_head_span: assert (u_real.queue_count == '0 || !(|u_real.head_window)
                            || (u_real.head_low <= u_real.head_high && u_real.head_high - u_real.head_low <= 8'd2));
    step_group_span: assert (!(u_real.addr_lanes[0] && u_real.addr_window)
                             || (u_real.addr_low <= u_real.addr_high && u_real.addr_high - u_real.addr_low <= 8'd2));
    step_low_in_window: assert (!(held && u_real.addr_lanes[0] && u_real.addr_window)
                                || {1'b0, u_real.addr_low} + 9'(u_real.word_count) >= u_real.next_word);
  end

  // CLAIMS
  // Every register of the mutant matches, except addr_low while a group is
  // held and landing_slot while no read lands. Outputs count in every cycle,
  // valid or not.
`define RESAMPLE_STATE(unit) { \
    unit.buf_full, unit.fill_buf, unit.fill_first, unit.filling, unit.buf_info[0], unit.buf_info[1], \
    unit.line_head, unit.line_next, unit.line_count, unit.line_buf, unit.issuing, unit.first_group, \
    unit.queue[0], unit.queue[1], unit.queue_wr, unit.queue_rd, unit.queue_count, \
    unit.addr_lanes, unit.addr_open, unit.addr_work, unit.addr_phase, unit.addr_window, unit.addr_high, \
    unit.next_word, unit.word_count, unit.landing, unit.landing_buf, unit.window, \
    unit.fetch_lanes, unit.select_lanes, unit.buf_release, unit.fetch_work, unit.fetch_phase, unit.select_work, \
    unit.product_lanes, unit.partial_lanes, unit.sum_lanes, unit.total_lanes, unit.round_lanes, \
    unit.product_tag, unit.partial_tag, unit.sum_tag, unit.total_tag, unit.round_tag, \
    unit.results[0], unit.results[1], unit.results[2], unit.results[3], unit.results[4], \
    unit.results[5], unit.results[6], unit.results[7], unit.results[8], \
    unit.result_wr, unit.result_rd, unit.result_count, unit.credits}

  always_comb begin
    same_state: assert (`RESAMPLE_STATE(u_mutant) == `RESAMPLE_STATE(u_real));
    same_low: assert (u_mutant.addr_low[7:1] == u_real.addr_low[7:1] && (held || u_mutant.addr_low[0] == u_real.addr_low[0]));
    same_landing: assert (!u_real.landing || u_mutant.landing_slot == u_real.landing_slot);
    same_outputs: assert (mutant_out == real_out);
  end

  // REACHED STATES
  always_comb begin
    mutant_differs: cover (held && u_real.read_needed && u_mutant.addr_low != u_real.addr_low);
  end

`undef RESAMPLE_STATE

endmodule
