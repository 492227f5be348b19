// Line-parameter records, step checks and the slant-position recursion for each output line.
module mld_geometry
  import mld_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // LINE PARAMETERS
  input  logic [63:0]                     lp_data,
  input  logic                            lp_valid,
  output logic                            lp_ready,

  // LINE CONTROL
  input  logic                            line_start,
  input  logic                            line_first,  // held by the resampler for the whole line
  input  mld_config_t                     line_cfg,    // held by the resampler for the whole line

  // POSITIONS
  output logic                            pos_valid,
  output logic [LANES-1:0][POS_BITS-1:0]  pos,
  output logic                            pos_last,
  input  logic                            pos_ready,

  output logic                            err_step,
  output logic                            err_record,
  output logic                            busy
);

  localparam int CURVE = LANES * (LANES - 1) / 2;
  localparam logic [POS_BITS-1:0] STEP_MAX = POS_BITS'(64'h4_0000_0000);  // four columns

  // RECORD ASSEMBLY
  logic         half_held;                    // beat 0 waiting for its beat 1
  logic         record_held;
  logic         record_first;
  logic [7:0]   record_seq;
  logic [47:0]  record_dp;
  logic [23:0]  record_dv;
  logic [23:0]  record_da;

  logic         beat_taken;
  logic         beat_index;
  logic [7:0]   beat_seq;
  logic         beat_error;
  logic         record_use;
  logic         record_drop;

  assign lp_ready = !rst && !record_held;
  assign beat_taken = lp_valid && lp_ready;
  assign beat_index = lp_data[63];
  assign beat_seq = lp_data[55:48];

  always_comb begin
    if (beat_index) begin
      beat_error = beat_taken && !(half_held && beat_seq == record_seq);
    end else begin
      beat_error = beat_taken && half_held;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && !beat_index) begin
      record_first <= lp_data[62];
      record_seq <= beat_seq;
      record_dp <= lp_data[47:0];
    end
    if (beat_taken && beat_index) begin
      record_dv <= lp_data[47:24];
      record_da <= lp_data[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_held <= 1'b0;
      record_held <= 1'b0;
    end else if (beat_taken) begin
      half_held <= !beat_index;
      record_held <= beat_index && !beat_error;
    end else if (record_use || record_drop) begin
      record_held <= 1'b0;
    end
  end

  // RECORD MATCHING
  logic         line_waiting;                 // line started, no record taken yet
  logic [7:0]   expected_seq;
  logic [7:0]   seq_offset;
  logic         matching;
  logic         terms_reuse;
  logic         line_go;

  assign matching = (line_start || line_waiting) && record_held;
  assign seq_offset = record_seq - expected_seq;

  // A record behind the expected number is dropped. One ahead of it, or one
  // that opens a frame, is kept for a later line, and this line reuses the
  // previous terms.
  always_comb begin
    record_use = 1'b0;
    record_drop = 1'b0;
    terms_reuse = 1'b0;
    if (matching) begin
      if (line_first) begin
        record_use = record_first;
        record_drop = !record_first;
      end else if (record_first) begin
        terms_reuse = 1'b1;
      end else if (seq_offset == 8'd0) begin
        record_use = 1'b1;
      end else if (seq_offset[7]) begin
        record_drop = 1'b1;
      end else begin
        terms_reuse = 1'b1;
      end
    end
  end

  assign line_go = record_use || terms_reuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_waiting <= 1'b0;
      expected_seq <= 8'd0;
    end else begin
      if (line_start || line_go) begin
        line_waiting <= !line_go;
      end
      if (line_go) begin
        expected_seq <= (line_first ? record_seq : expected_seq) + 8'd1;
      end
    end
  end

  // LINE TERMS
  logic [47:0]  term_dp;
  logic [23:0]  term_dv;
  logic [23:0]  term_da;

  always_ff @(posedge clk) begin
    if (record_use) begin
      term_dp <= record_dp;
      term_dv <= record_dv;
      term_da <= record_da;
    end
  end

  // LINE SETUP STEPS
  logic         sum_step;                     // low halves of the start values
  logic         carry_step;                   // high halves
  logic         clamp_step;
  logic         part_step;
  logic         product_step;
  logic         check_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_step <= 1'b0;
      carry_step <= 1'b0;
      clamp_step <= 1'b0;
      part_step <= 1'b0;
      product_step <= 1'b0;
      check_step <= 1'b0;
    end else begin
      sum_step <= line_go;
      carry_step <= sum_step;
      clamp_step <= carry_step;
      part_step <= clamp_step;
      product_step <= part_step;
      check_step <= product_step;
    end
  end

  logic         setup;

  assign setup = sum_step || carry_step || clamp_step || part_step || product_step || check_step;

  // RECURSION CLOCK GATE
  logic         issue;
  logic         recursion_clk;

  mld_clock_gate u_gate (
    .clk       (clk),
    .enable    (setup || issue),
    .scan_en   (scan_en),
    .gated_clk (recursion_clk)
  );

  // START VALUES
  // Each 48-bit start value is summed in two cycles, the low 24 bits and
  // their carry first.
  logic [POS_BITS-1:0]  position;
  logic [POS_BITS-1:0]  step;
  logic [POS_BITS-1:0]  accel;
  logic [24:0]          start_position_low;
  logic [24:0]          start_step_low;
  logic [24:0]          start_accel_low;
  logic [23:0]          start_position_high;
  logic [23:0]          start_step_high;
  logic [23:0]          start_accel_high;
  logic                 position_carry;
  logic                 step_carry;
  logic                 accel_carry;

  assign start_position_low = {1'b0, line_cfg.base_pos[23:0]} + {1'b0, term_dp[23:0]};
  assign start_step_low = {1'b0, line_cfg.base_step[23:0]} + {1'b0, term_dv[15:0], 8'd0};
  assign start_accel_low = {1'b0, line_cfg.base_accel[23:0]} + {1'b0, term_da};
  assign start_position_high = line_cfg.base_pos[47:24] + term_dp[47:24] + 24'(position_carry);
  assign start_step_high = line_cfg.base_step[47:24] + {{16{term_dv[23]}}, term_dv[23:16]} + 24'(step_carry);
  assign start_accel_high = line_cfg.base_accel[47:24] + {24{term_da[23]}} + 24'(accel_carry);

  always_ff @(posedge recursion_clk) begin
    if (sum_step) begin
      position_carry <= start_position_low[24];
      step_carry <= start_step_low[24];
      accel_carry <= start_accel_low[24];
    end
  end

  // STEP CHECKS
  // With v0 clamped to (0, 2^34], the last step v0 + (OUT_COUNT - 1) * a
  // leaves that range whenever |a| >= 2^34. The product is therefore formed
  // for a 35-bit a only, from 18 by 4 bit pieces over three cycles.
  logic [15:0]          last_index;           // OUT_COUNT - 1
  logic                 step_low;
  logic                 step_high;
  logic [3:0][21:0]     piece_low;            // a[17:0] by each nibble of last_index
  logic [3:0][20:0]     piece_high;           // a[34:18] by each nibble, signed
  logic [33:0]          part_low;             // a[17:0] * last_index
  logic signed [32:0]   part_high;            // a[34:18] * last_index
  logic signed [50:0]   last_change;          // (OUT_COUNT - 1) * a for a 35-bit a
  logic signed [51:0]   last_step;
  logic                 accel_wide;
  logic                 last_step_bad;

  assign step_low = step[47] || step == '0;
  assign step_high = !step[47] && (|step[46:35] || (step[34] && |step[33:0]));

  assign accel_wide = !(&accel[47:34] || !(|accel[47:34]));
  assign last_step = $signed({17'd0, step[34:0]}) + 52'(last_change);
  assign last_step_bad = (accel_wide && last_index != '0) || last_step[51] || last_step == '0
                         || last_step > 52'sh4_0000_0000;

  always_ff @(posedge recursion_clk) begin
    last_index <= line_cfg.out_count - 16'd1;
    for (int k = 0; k < 4; k++) begin
      piece_low[k] <= accel[17:0] * last_index[4 * k +: 4];
      piece_high[k] <= $signed(accel[34:18]) * $signed({1'b0, last_index[4 * k +: 4]});
    end
    part_low <= 34'(piece_low[0]) + (34'(piece_low[1]) << 4) + (34'(piece_low[2]) << 8) + (34'(piece_low[3]) << 12);
    part_high <= 33'($signed(piece_high[0])) + (33'($signed(piece_high[1])) <<< 4)
               + (33'($signed(piece_high[2])) <<< 8) + (33'($signed(piece_high[3])) <<< 12);
    last_change <= (51'(part_high) <<< 18) + 51'(part_low);
  end

  // RECURSION
  logic         running;                      // positions of the line left to issue
  logic [15:0]  remaining;                    // outputs of the line not yet issued

  assign issue = running && (!pos_valid || pos_ready);

  always_ff @(posedge recursion_clk) begin
    if (sum_step) begin
      position[23:0] <= start_position_low[23:0];
      step[23:0] <= start_step_low[23:0];
      accel[23:0] <= start_accel_low[23:0];
    end else if (carry_step) begin
      position[47:24] <= start_position_high;
      step[47:24] <= start_step_high;
      accel[47:24] <= start_accel_high;
    end else if (clamp_step) begin
      if (step_low) begin
        step <= POS_BITS'(1);
      end else if (step_high) begin
        step <= STEP_MAX;
      end
    end else if (check_step) begin
      if (last_step_bad) begin
        accel <= '0;
      end
    end else if (issue) begin
      position <= position + POS_BITS'(LANES) * step + POS_BITS'(CURVE) * accel;
      step <= step + POS_BITS'(LANES) * accel;
    end
  end

  // LANE POSITIONS
  for (genvar i = 0; i < LANES; i++) begin : u_lane_pos
    localparam int LANE_CURVE = i * (i - 1) / 2;

    always_ff @(posedge recursion_clk) begin
      if (issue) begin
        pos[i] <= position + POS_BITS'(i) * step + POS_BITS'(LANE_CURVE) * accel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_step || issue) begin
      remaining <= check_step ? line_cfg.out_count : remaining - 16'(LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      pos_valid <= 1'b0;
      pos_last <= 1'b0;
    end else begin
      if (check_step) begin
        running <= 1'b1;
      end else if (issue && remaining <= 16'(LANES)) begin
        running <= 1'b0;
      end
      if (issue) begin
        pos_valid <= 1'b1;
        pos_last <= remaining <= 16'(LANES);
      end else if (pos_ready) begin
        pos_valid <= 1'b0;
      end
    end
  end

  // ERRORS AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      err_step <= 1'b0;
      err_record <= 1'b0;
    end else begin
      err_step <= (clamp_step && (step_low || step_high)) || (check_step && last_step_bad);
      err_record <= beat_error || record_drop || terms_reuse;
    end
  end

  assign busy = line_waiting || setup || running || pos_valid;

endmodule
