// SLC input stream with line and frame framing and line-buffer credits.
module mld_slc_in
  import mld_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [127:0]     s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tuser,
  input  logic             run,
  input  mld_config_t      committed,
  input  logic             buf_release,
  output logic             beat_valid,
  output logic [3:0][31:0] beat_data,
  output logic             beat_sof,
  output logic             beat_eol,
  output mld_config_t      frame_cfg,
  output logic             busy,
  output logic             err_framing,
  output logic             err_length
);

  typedef enum logic [1:0] {
    LINE_START,
    LINE_BODY,
    LINE_PAD,
    LINE_DROP
  } line_state_t;

  line_state_t state;
  line_state_t state_next;
  logic        ready;
  logic        frame_open;
  logic [2:0]  line_index;                // saturates at 5, enough for six looks
  logic [10:0] beat_count;                // beats of the line taken so far
  logic [10:0] frame_last;                // index of the last beat of the frame's lines
  logic [1:0]  credits;

  logic accept;
  logic last_beat;
  logic credit_free;

  // Inside the unit a beat is taken without the reset gate of the port,
  // because the reset clears every register that it steers or they are
  // loaded again before use.
  assign accept = s_axis_tvalid && ready;
  assign last_beat = beat_count == frame_last;
  assign credit_free = credits != 2'd0 || buf_release;

  // LINE START
  // Ready at a line start waits for a free credit, even for a line that
  // needs none. Every line from L-1 on takes a credit, so credits run out
  // only while the frame's next line needs one anyway, and only a frame
  // start with more than one look can wait longer than it must.
  logic [2:0]  next_index;
  logic        new_frame;
  logic        line_opens;
  logic        line_needs;

  assign next_index = (line_index == 3'd5) ? 3'd5 : line_index + 3'd1;
  assign new_frame = s_axis_tuser;
  assign line_opens = new_frame || frame_open;
  assign line_needs = new_frame ? committed.looks <= 3'd1 : next_index >= frame_cfg.looks - 3'd1;

  // FRAMING
  logic take_credit;
  logic emit;
  logic emit_sof;
  logic emit_eol;
  logic framing_error;
  logic length_error;

  always_comb begin
    state_next = state;
    take_credit = 1'b0;
    emit = 1'b0;
    emit_sof = 1'b0;
    emit_eol = 1'b0;
    framing_error = 1'b0;
    length_error = 1'b0;

    case (state)
      LINE_START: begin
        if (accept && !line_opens) begin
          framing_error = 1'b1;
        end else if (accept) begin
          take_credit = line_needs;
          emit = 1'b1;
          emit_sof = new_frame;
          length_error = s_axis_tlast;
          state_next = s_axis_tlast ? LINE_PAD : LINE_BODY;
        end
      end

      LINE_BODY: begin
        if (accept) begin
          emit = 1'b1;
          framing_error = s_axis_tuser;
          if (last_beat) begin
            emit_eol = 1'b1;
            length_error = !s_axis_tlast;
            state_next = s_axis_tlast ? LINE_START : LINE_DROP;
          end else if (s_axis_tlast) begin
            length_error = 1'b1;
            state_next = LINE_PAD;
          end
        end
      end

      LINE_PAD: begin
        emit = 1'b1;
        if (last_beat) begin
          emit_eol = 1'b1;
          state_next = LINE_START;
        end
      end

      default: begin
        if (accept) begin
          framing_error = s_axis_tuser;
          if (s_axis_tlast) begin
            state_next = LINE_START;
          end
        end
      end
    endcase
  end

  // READY
  // The port is closed in the first reset cycle too, before the ready
  // register has cleared.
  logic ready_next;

  assign s_axis_tready = ready && !rst;

  always_comb begin
    case (state_next)
      LINE_START: ready_next = run && credit_free;
      LINE_PAD: ready_next = 1'b0;
      default: ready_next = 1'b1;
    endcase
  end

  // STATE
  // Both credit counts are worked out from registers, so that the late port
  // signals only choose between them.
  logic [1:0] credits_kept;
  logic [1:0] credits_taken;

  assign credits_kept = credits + 2'(buf_release);
  assign credits_taken = credits_kept - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LINE_START;
      ready <= 1'b0;
      frame_open <= 1'b0;
      line_index <= 3'd0;
      credits <= 2'd2;
      err_framing <= 1'b0;
      err_length <= 1'b0;
    end else begin
      state <= state_next;
      ready <= ready_next;
      credits <= take_credit ? credits_taken : credits_kept;
      err_framing <= framing_error;
      err_length <= length_error;
      if (state == LINE_START && accept && new_frame) begin
        frame_open <= 1'b1;
        line_index <= 3'd0;
      end else if (state == LINE_START && accept && frame_open) begin
        line_index <= next_index;
      end
    end
  end

  // LINE COUNTERS
  // The beats count up to the last index of the frame's lines. The first
  // beat of a frame loads that index together with the settings, and the
  // comparison is first needed on the beat after it.
  always_ff @(posedge clk) begin
    if (state == LINE_START && accept) begin
      beat_count <= 11'd1;
    end else if ((state == LINE_BODY && accept) || state == LINE_PAD) begin
      beat_count <= beat_count + 11'd1;
    end
  end

  // FRAME SETTINGS
  // The settings load through a clock gate, so that the late port signals
  // reach one enable pin and not the load enables of every settings flop.
  logic cfg_load;
  logic cfg_clk;

  assign cfg_load = state == LINE_START && accept && new_frame;

  mld_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_load),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    frame_cfg <= committed;
    frame_last <= 11'(committed.line_samples[13:2] - 12'd1);
  end

  // BEAT OUT
  // The data register follows the port while ready is high. Padding
  // beats are zero samples.
  logic [127:0] data;

  always_ff @(posedge clk) begin
    if (ready) begin
      data <= s_axis_tdata;
    end else if (state == LINE_PAD) begin
      data <= '0;
    end
  end

  assign beat_data = data;

  logic [DETECT_LATENCY-1:0] recent;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
      beat_eol <= 1'b0;
      recent <= '0;
    end else begin
      beat_valid <= emit;
      beat_sof <= emit_sof;
      beat_eol <= emit_eol;
      recent <= {recent[DETECT_LATENCY-2:0], beat_valid};
    end
  end

  // BUSY
  // A beat stays in the detectors for DETECT_LATENCY cycles after it leaves.
  assign busy = state != LINE_START || beat_valid || recent != '0;

  // CHECKS
  // The checks also wait out the unknown reset of a four-state start.
  credit_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(take_credit && credits == 2'd0));
  credit_returned: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(buf_release && !take_credit && credits == 2'd2));

endmodule
