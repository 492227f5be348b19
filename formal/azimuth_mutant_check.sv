// Azimuth unit beside its fetched_word mutant on the same inputs and banks, for the proof that no output differs.
module azimuth_mutant_check
  import mld_pkg::*;
#(
  parameter bit CLAIM_ODD = 1'b0            // 1 for the control
)
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [3:0][31:0]  in_word,
  input  logic              in_sof,
  input  logic              in_eol,
  input  mld_config_t       cfg_in
);

  localparam int LINE_BANKS = 7;
  localparam int SUM_BANKS = 2;

  // OUTPUTS
  typedef struct packed {
    logic              out_valid;
    logic [7:0]        out_addr;
    logic [3:0][31:0]  out_word;
    logic              out_sof;
    logic              out_eol;
    mld_config_t       out_cfg;
    logic              busy;
  } outputs_t;

  outputs_t  real_out;
  outputs_t  mutant_out;

  // UNITS
  mld_azimuth u_real (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_word   (in_word),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .cfg_in    (cfg_in),
    .out_valid (real_out.out_valid),
    .out_addr  (real_out.out_addr),
    .out_word  (real_out.out_word),
    .out_sof   (real_out.out_sof),
    .out_eol   (real_out.out_eol),
    .out_cfg   (real_out.out_cfg),
    .busy      (real_out.busy)
  );

  mld_azimuth_mutant u_mutant (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_word   (in_word),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .cfg_in    (cfg_in),
    .out_valid (mutant_out.out_valid),
    .out_addr  (mutant_out.out_addr),
    .out_word  (mutant_out.out_word),
    .out_sof   (mutant_out.out_sof),
    .out_eol   (mutant_out.out_eol),
    .out_cfg   (mutant_out.out_cfg),
    .busy      (mutant_out.busy)
  );

  // SHARED BANKS
  // The mutant's macros are cut out in the script and read those of the real
  // unit, which is sound only while every pin that drives them is the same in
  // both units.
  for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : line_bank
    always_comb begin
      same_line_bank_pins: assert ({u_real.u_line_bank[bank].u_sram.rd_en, u_real.u_line_bank[bank].u_sram.rd_addr,
                                    u_real.u_line_bank[bank].u_sram.wr_en, u_real.u_line_bank[bank].u_sram.wr_addr,
                                    u_real.u_line_bank[bank].u_sram.wr_data}
                                   == {u_mutant.u_line_bank[bank].u_sram.rd_en, u_mutant.u_line_bank[bank].u_sram.rd_addr,
                                       u_mutant.u_line_bank[bank].u_sram.wr_en, u_mutant.u_line_bank[bank].u_sram.wr_addr,
                                       u_mutant.u_line_bank[bank].u_sram.wr_data});
    end
  end

  for (genvar bank = 0; bank < SUM_BANKS; bank++) begin : sum_bank
    always_comb begin
      same_sum_bank_pins: assert ({u_real.u_sum_bank[bank].u_sram.rd_en, u_real.u_sum_bank[bank].u_sram.rd_addr,
                                   u_real.u_sum_bank[bank].u_sram.wr_en, u_real.u_sum_bank[bank].u_sram.wr_addr,
                                   u_real.u_sum_bank[bank].u_sram.wr_data}
                                  == {u_mutant.u_sum_bank[bank].u_sram.rd_en, u_mutant.u_sum_bank[bank].u_sram.rd_addr,
                                      u_mutant.u_sum_bank[bank].u_sram.wr_en, u_mutant.u_sum_bank[bank].u_sram.wr_addr,
                                      u_mutant.u_sum_bank[bank].u_sram.wr_data});
    end
  end

  // CLAIMS
  // Outputs count in every cycle, valid or not. The partial sum is the one
  // reader of fetched_word, and result_word takes it only at the end of an
  // even cycle.
  always_comb begin
    same_outputs: assert (mutant_out == real_out);
    same_partial_sum: assert (!(u_real.odd == CLAIM_ODD && u_real.result_valid)
                              || u_mutant.partial_sum == u_real.partial_sum);
  end

  // REACHED STATES
  always_comb begin
    mutant_differs: cover (u_real.fetched_valid && u_mutant.fetched_word != u_real.fetched_word);
  end

endmodule
