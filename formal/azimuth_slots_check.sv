// Azimuth unit on free inputs, limited only by the input rules, for the bank slot proof.
module azimuth_slots_check
  import mld_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [3:0][31:0]  in_word,
  input  logic              in_sof,
  input  logic              in_eol,
  input  mld_config_t       cfg_in
);

  logic              out_valid;
  logic [7:0]        out_addr;
  logic [3:0][31:0]  out_word;
  logic              out_sof;
  logic              out_eol;
  mld_config_t       out_cfg;
  logic              busy;

  mld_azimuth u_azimuth (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_word   (in_word),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .cfg_in    (cfg_in),
    .out_valid (out_valid),
    .out_addr  (out_addr),
    .out_word  (out_word),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_cfg   (out_cfg),
    .busy      (busy)
  );

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  reset_first: assume property (@(posedge clk) started || rst);

  // INPUT RULES
  // Resets may come at any time after the first, and nothing else limits
  // the frame and line flags.
  rate_rule: assume property (@(posedge clk) !(in_valid && $past(in_valid)));
  looks_legal: assume property (@(posedge clk) !(in_valid && in_sof)
                                || (cfg_in.looks >= 3'd1 && cfg_in.looks <= 3'd6));

  for (genvar lane = 0; lane < 4; lane++) begin : column_width
    spare_bits_zero: assume property (@(posedge clk) in_word[lane][31:COLUMN_BITS] == '0);
  end

  // REACHED STATES
  // Settled is high from the second cycle after the first reset on, so these
  // covers can't be met by the unknown start state.
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    settled <= started;
  end

  first_output: cover property (@(posedge clk) settled && out_valid && out_sof);
  sum_bank_turns: cover property (@(posedge clk) settled && u_azimuth.u_sum_bank[0].write_request
                                   && $past(u_azimuth.u_sum_bank[0].read_request));
  drained: cover property (@(posedge clk) settled && !rst && $past(out_valid) && !busy);

endmodule
