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
  logic         sum_step;
  logic         clamp_step;
  logic         product_step;
  logic         check_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_step <= 1'b0;
      clamp_step <= 1'b0;
      product_step <= 1'b0;
      check_step <= 1'b0;
    end else begin
      sum_step <= line_go;
      clamp_step <= sum_step;
      product_step <= clamp_step;
      check_step <= product_step;
    end
  end

  // RECURSION CLOCK GATE
  logic         issue;
  logic         recursion_clk;

  mld_clock_gate u_gate (
    .clk       (clk),
    .enable    (sum_step || clamp_step || product_step || check_step || issue),
    .scan_en   (scan_en),
    .gated_clk (recursion_clk)
  );

  // START VALUES AND STEP CHECKS
  logic [POS_BITS-1:0]  position;
  logic [POS_BITS-1:0]  step;
  logic [POS_BITS-1:0]  accel;
  logic [15:0]          last_index;           // OUT_COUNT - 1
  logic                 step_low;
  logic                 step_high;
  logic [1:0][23:0]     partial_low;          // a[15:0] by each byte of last_index
  logic [1:0][23:0]     partial_mid;
  logic [1:0][24:0]     partial_high;         // signed
  logic signed [63:0]   last_change;          // (OUT_COUNT - 1) * a, exact
  logic signed [64:0]   last_step;
  logic                 last_step_bad;

  assign step_low = step[47] || step == '0;
  assign step_high = !step[47] && (|step[46:35] || (step[34] && |step[33:0]));

  assign last_step = $signed({17'd0, step}) + last_change;
  assign last_step_bad = last_step[64] || last_step == '0 || last_step > 65'sh4_0000_0000;

  always_ff @(posedge recursion_clk) begin
    last_index <= line_cfg.out_count - 16'd1;
    for (int b = 0; b < 2; b++) begin
      partial_low[b] <= accel[15:0] * last_index[8 * b +: 8];
      partial_mid[b] <= accel[31:16] * last_index[8 * b +: 8];
      partial_high[b] <= $signed(accel[47:32]) * $signed({1'b0, last_index[8 * b +: 8]});
    end
    last_change <= (64'($signed(partial_high[1])) <<< 40) + (64'($signed(partial_high[0])) <<< 32)
                 + (64'(partial_mid[1]) << 24) + (64'(partial_mid[0]) << 16)
                 + (64'(partial_low[1]) << 8) + 64'(partial_low[0]);
  end

  // RECURSION
  logic         running;                      // positions of the line left to issue
  logic [15:0]  remaining;                    // outputs of the line not yet issued

  assign issue = running && (!pos_valid || pos_ready);

  always_ff @(posedge recursion_clk) begin
    if (sum_step) begin
      position <= line_cfg.base_pos + term_dp;
      step <= line_cfg.base_step + {{16{term_dv[23]}}, term_dv, 8'd0};
      accel <= line_cfg.base_accel + {{24{term_da[23]}}, term_da};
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

  assign busy = line_waiting || sum_step || clamp_step || product_step || check_step || running || pos_valid;

endmodule
