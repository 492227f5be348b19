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

  // BYTE PRODUCTS
  // Each column is cut into four bytes, so that a product is 8 by 12 bits.
  // A product is written as the sum of the tap shifted by each set bit of
  // the byte, which synthesis builds as a shallower tree than its multiplier.
  function automatic logic signed [19:0] byte_times_tap(input logic [7:0] value, input logic signed [11:0] weight);
    logic signed [19:0] product;
    product = '0;
    for (int b = 0; b < 8; b++) begin
      product = product + (value[b] ? (20'(weight) <<< b) : 20'sd0);
    end
    return product;
  endfunction

  logic signed [19:0]        byte_product [4][4];     // [tap][byte]

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        byte_product[j][k] <= byte_times_tap(column[j][8 * k +: 8], tap[j]);
      end
    end
  end

  // BYTE SUMS
  logic signed [21:0]        byte_sum [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      byte_sum[k] <= 22'(byte_product[0][k]) + 22'(byte_product[1][k]) + 22'(byte_product[2][k]) + 22'(byte_product[3][k]);
    end
  end

  // HALF SUMS
  // The low half covers column bits 15:0 and the high half bits 31:16.
  logic signed [29:0]        sum_low;
  logic signed [29:0]        sum_high;

  always_ff @(posedge clk) begin
    sum_low <= 30'(byte_sum[0]) + (30'(byte_sum[1]) <<< 8);
    sum_high <= 30'(byte_sum[2]) + (30'(byte_sum[3]) <<< 8);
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
