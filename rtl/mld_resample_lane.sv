// One resampler lane: four tap columns, their kernel products, the sum, rounding and saturation.
module mld_resample_lane
  import mld_pkg::*;
(
  input  logic                    clk,           // gated, open while the lane holds a group
  input  logic [15:0][31:0]       window,
  input  logic [3:0][3:0]         select,        // window column of each tap
  input  logic                    right_edge,    // every tap takes the last column
  input  logic [31:0]             edge_column,
  input  logic [KERNEL_BITS-1:0]  kernel,
  input  logic [4:0]              out_shift,
  output logic [RESULT_BITS-1:0]  result
);

  // TAP COLUMNS AND WEIGHTS
  logic [3:0][31:0]          column;
  logic [KERNEL_BITS-1:0]    weights;
  logic signed [11:0]        tap [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      column[j] <= right_edge ? edge_column : window[select[j]];
    end
    weights <= kernel;
  end

  assign tap[0] = {weights[10], weights[10:0]};
  assign tap[1] = weights[22:11];
  assign tap[2] = weights[34:23];
  assign tap[3] = {weights[45], weights[45:35]};

  // PRODUCTS
  // Each column is split into 16-bit halves so that a product stage is a
  // 16x12 multiply. The halves are summed apart and joined in the total stage.
  logic signed [27:0]        product_low [4];
  logic signed [27:0]        product_high [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product_low[j] <= $signed({1'b0, column[j][15:0]}) * tap[j];
      product_high[j] <= $signed({1'b0, column[j][31:16]}) * tap[j];
    end
  end

  // SUMS
  logic signed [29:0]        sum_low;
  logic signed [29:0]        sum_high;

  always_ff @(posedge clk) begin
    sum_low <= 30'(product_low[0]) + 30'(product_low[1]) + 30'(product_low[2]) + 30'(product_low[3]);
    sum_high <= 30'(product_high[0]) + 30'(product_high[1]) + 30'(product_high[2]) + 30'(product_high[3]);
  end

  // TOTAL
  // The low nine bits of the sum never reach the result, so the total is kept
  // as acc >>> 9.
  logic signed [37:0]        total;

  always_ff @(posedge clk) begin
    total <= 38'(($signed({sum_high, 16'd0}) + 47'(sum_low)) >>> 9);
  end

  // ROUNDING AND SATURATION
  // (acc + 2^(s-1)) >>> s is taken as ((acc >>> (s-1)) + 1) >>> 1, and the
  // last step as a 16-bit increment by the lowest bit.
  logic signed [37:0]        scaled;        // acc >>> (9 + OUT_SHIFT)
  logic                      below;
  logic                      above;

  assign scaled = total >>> out_shift;
  assign below = scaled[37] && !(&scaled[36:0]);
  assign above = !scaled[37] && (|scaled[36:17] || &scaled[16:0]);

  always_comb begin
    if (below) begin
      result = '0;
    end else if (above) begin
      result = '1;
    end else begin
      result = scaled[16:1] + 16'(scaled[0]);
    end
  end

endmodule
