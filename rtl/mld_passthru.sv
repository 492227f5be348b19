// Two register stages carrying the raw-echo bus across the block.
module mld_passthru (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic         out_valid
);

  // STAGE 1
  logic         stage1_clk;
  logic [511:0] stage1_data;
  logic         stage1_valid;

  mld_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  // STAGE 2
  logic stage2_clk;
  logic stage2_valid;

  mld_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // The output is cleared in the first reset cycle too.
  assign out_valid = stage2_valid && !rst;

endmodule
