// Range box sum, rounding shift and saturation, four columns to a word.
module mld_range
  import mld_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [3:0][31:0] in_power,
  input  logic             in_sof,
  input  logic             in_eol,
  input  mld_config_t      cfg_in,
  output logic             out_valid,
  output logic [3:0][31:0] out_word,
  output logic             out_sof,
  output logic             out_eol,
  output mld_config_t      cfg_out,
  output logic             busy
);

  // FRAME SETTINGS
  mld_config_t cfg;

  always_ff @(posedge clk) begin
    if (in_valid && in_sof) begin
      cfg <= cfg_in;
    end
  end

  assign cfg_out = cfg;

  // COLUMN CUTS
  // A line holds a multiple of 4 * DECIM powers, so every line starts at
  // phase 0, and a beat ends at most two columns.
  logic [3:0] decim;
  logic [4:0] decim_twice;
  logic [2:0] phase;
  logic [4:0] phase_step;
  logic [3:0] cut_index;
  logic       cut_found;
  logic       cut_twice;
  logic       line_open;

  assign decim = in_sof ? cfg_in.decim : cfg.decim;
  assign decim_twice = {decim, 1'b0};
  assign phase_step = {2'b0, phase} + 5'd4;
  assign cut_index = decim - 4'd1 - {1'b0, phase};
  assign cut_found = cut_index <= 4'd3;
  assign cut_twice = cut_found && (cut_index + decim <= 4'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
      line_open <= 1'b0;
    end else if (in_valid) begin
      line_open <= !in_eol;
      if (phase_step >= decim_twice) begin
        phase <= 3'(phase_step - decim_twice);
      end else if (phase_step >= {1'b0, decim}) begin
        phase <= 3'(phase_step - {1'b0, decim});
      end else begin
        phase <= phase_step[2:0];
      end
    end
  end

  // PAIR SUMS
  logic [31:0] pair_p0;
  logic [31:0] pair_p3;
  logic [32:0] pair_s01;
  logic [32:0] pair_s12;
  logic [32:0] pair_s23;
  logic [1:0]  pair_cut;
  logic        pair_cut_found;
  logic        pair_cut_twice;
  logic [3:0]  pair_shift;
  logic        pair_valid;
  logic        pair_sof;
  logic        pair_eol;

  always_ff @(posedge clk) begin
    pair_p0 <= in_power[0];
    pair_p3 <= in_power[3];
    pair_s01 <= {1'b0, in_power[0]} + {1'b0, in_power[1]};
    pair_s12 <= {1'b0, in_power[1]} + {1'b0, in_power[2]};
    pair_s23 <= {1'b0, in_power[2]} + {1'b0, in_power[3]};
    pair_cut <= cut_index[1:0];
    pair_cut_found <= cut_found;
    pair_cut_twice <= cut_twice;
    pair_shift <= in_sof ? cfg_in.range_shift : cfg.range_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_sof <= 1'b0;
      pair_eol <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      pair_sof <= in_valid && in_sof;
      pair_eol <= in_valid && in_eol;
    end
  end

  // SEGMENT SUMS
  // The head closes the open column, the middle is a whole column inside
  // the beat, and the rest opens the next column or, with no cut, adds on.
  logic [33:0] sum_012;
  logic [33:0] sum_123;
  logic [33:0] sum_0123;
  logic [33:0] head;
  logic [33:0] middle;
  logic [33:0] rest;
  logic [1:0]  last_cut;

  assign sum_012 = {2'b0, pair_p0} + {1'b0, pair_s12};
  assign sum_123 = {1'b0, pair_s12} + {2'b0, pair_p3};
  assign sum_0123 = {1'b0, pair_s01} + {1'b0, pair_s23};
  assign last_cut = pair_cut_twice ? 2'd3 : pair_cut;

  always_comb begin
    case (pair_cut)
      2'd0: head = {2'b0, pair_p0};
      2'd1: head = {1'b0, pair_s01};
      2'd2: head = sum_012;
      default: head = sum_0123;
    endcase
  end

  assign middle = (pair_cut == 2'd1) ? {1'b0, pair_s23} : sum_123;

  always_comb begin
    if (!pair_cut_found) begin
      rest = sum_0123;
    end else begin
      case (last_cut)
        2'd0: rest = sum_123;
        2'd1: rest = {1'b0, pair_s23};
        2'd2: rest = {2'b0, pair_p3};
        default: rest = 34'd0;
      endcase
    end
  end

  logic [33:0] seg_head;
  logic [33:0] seg_middle;
  logic [33:0] seg_rest;
  logic        seg_cut_found;
  logic        seg_cut_twice;
  logic [3:0]  seg_shift;
  logic        seg_valid;
  logic        seg_sof;
  logic        seg_eol;

  always_ff @(posedge clk) begin
    seg_head <= head;
    seg_middle <= middle;
    seg_rest <= rest;
    seg_shift <= pair_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
      seg_cut_found <= 1'b0;
      seg_cut_twice <= 1'b0;
      seg_sof <= 1'b0;
      seg_eol <= 1'b0;
    end else begin
      seg_valid <= pair_valid;
      seg_cut_found <= pair_valid && pair_cut_found;
      seg_cut_twice <= pair_valid && pair_cut_twice;
      seg_sof <= pair_sof;
      seg_eol <= pair_eol;
    end
  end

  // COLUMN ACCUMULATOR
  // A partial column holds at most seven powers, so it fits in 34 bits.
  logic [33:0] partial;
  logic [34:0] total;
  logic        sof_pending;

  assign total = {1'b0, partial} + {1'b0, seg_cut_found ? seg_head : seg_rest};

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= 34'd0;
      sof_pending <= 1'b0;
    end else if (seg_valid) begin
      partial <= seg_cut_found ? seg_rest : total[33:0];
      sof_pending <= (sof_pending || seg_sof) && !seg_cut_found;
    end
  end

  logic [34:0] column_a;
  logic [33:0] column_b;
  logic [3:0]  column_shift;
  logic        column_a_valid;
  logic        column_b_valid;
  logic        column_a_sof;
  logic        column_a_eol;
  logic        column_b_eol;

  always_ff @(posedge clk) begin
    column_a <= total;
    column_b <= seg_middle;
    column_shift <= seg_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_a_valid <= 1'b0;
      column_b_valid <= 1'b0;
      column_a_sof <= 1'b0;
      column_a_eol <= 1'b0;
      column_b_eol <= 1'b0;
    end else begin
      column_a_valid <= seg_cut_found;
      column_b_valid <= seg_cut_twice;
      column_a_sof <= seg_cut_found && (sof_pending || seg_sof);
      column_a_eol <= seg_cut_found && !seg_cut_twice && seg_eol;
      column_b_eol <= seg_cut_twice && seg_eol;
    end
  end

  // ROUNDING AND SATURATION
  // Adding half before the shift equals adding the last bit shifted out,
  // which a spare zero bit below the column brings down to bit 0.
  logic [28:0] rounded_a;
  logic [28:0] rounded_b;

  function automatic logic [28:0] round_column(input logic [34:0] column, input logic [3:0] shift);
    logic [35:0] shifted;
    logic [34:0] value;
    shifted = {column, 1'b0} >> shift;
    value = shifted[35:1] + {34'd0, shifted[0]};
    return (value[34:29] != 6'd0) ? {29{1'b1}} : value[28:0];
  endfunction

  assign rounded_a = round_column(column_a, column_shift);
  assign rounded_b = round_column({1'b0, column_b}, column_shift);

  logic [28:0] result_a;
  logic [28:0] result_b;
  logic        result_a_valid;
  logic        result_b_valid;
  logic        result_a_sof;
  logic        result_eol;

  always_ff @(posedge clk) begin
    result_a <= rounded_a;
    result_b <= rounded_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_a_valid <= 1'b0;
      result_b_valid <= 1'b0;
      result_a_sof <= 1'b0;
      result_eol <= 1'b0;
    end else begin
      result_a_valid <= column_a_valid;
      result_b_valid <= column_b_valid;
      result_a_sof <= column_a_sof;
      result_eol <= column_a_eol || column_b_eol;
    end
  end

  // WORD PACKING
  // A line holds a multiple of four columns and two columns of one beat
  // never straddle a word, so a line's first column lands in slot 0.
  logic [1:0]       slot;
  logic [2:0]       slot_end;
  logic             word_done;
  logic             word_sof;
  logic [3:0][28:0] word;

  assign slot_end = {1'b0, slot} + {2'b0, result_a_valid} + {2'b0, result_b_valid};
  assign word_done = slot_end[2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (result_a_valid && slot == 2'(j)) begin
        word[j] <= result_a;
      end else if (result_b_valid && slot + 2'd1 == 2'(j)) begin
        word[j] <= result_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
      word_sof <= 1'b0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      slot <= slot_end[1:0];
      word_sof <= (word_sof || result_a_sof) && !word_done;
      out_valid <= word_done;
      out_sof <= word_done && (word_sof || result_a_sof);
      out_eol <= word_done && result_eol;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      out_word[j] = {3'b000, word[j]};
    end
  end

  // BUSY
  assign busy = line_open || pair_valid || seg_valid || column_a_valid || result_a_valid || slot != 2'd0 || out_valid;

endmodule
