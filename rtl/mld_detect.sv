// Power detector for one sample lane, I*I + Q*Q in three stages.
module mld_detect (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic        in_sof,
  input  logic        in_eol,
  output logic        out_valid,
  output logic [31:0] out_power,
  output logic        out_sof,
  output logic        out_eol
);

  // PRODUCTS
  // Each component x is split into a signed high byte h and an unsigned low
  // byte l, so that x*x = h*h*2^16 + h*l*2^9 + l*l. The cross product h*l is
  // taken as two 8 by 4 products, one for each half of l.
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic [7:0]         low_i;
  logic [7:0]         low_q;

  assign high_i = in_sample[15:8];
  assign low_i = in_sample[7:0];
  assign high_q = in_sample[31:24];
  assign low_q = in_sample[23:16];

  logic [30:0]        outer_i;            // h*h in 30:16, l*l in 15:0
  logic [30:0]        outer_q;
  logic signed [11:0] cross_low_i;        // h * l[3:0]
  logic signed [11:0] cross_low_q;
  logic signed [11:0] cross_high_i;       // h * l[7:4]
  logic signed [11:0] cross_high_q;
  logic               product_valid;
  logic               product_sof;
  logic               product_eol;

  always_ff @(posedge clk) begin
    outer_i[30:16] <= 15'(high_i * high_i);
    outer_i[15:0] <= low_i * low_i;
    outer_q[30:16] <= 15'(high_q * high_q);
    outer_q[15:0] <= low_q * low_q;
    cross_low_i <= high_i * $signed({1'b0, low_i[3:0]});
    cross_low_q <= high_q * $signed({1'b0, low_q[3:0]});
    cross_high_i <= high_i * $signed({1'b0, low_i[7:4]});
    cross_high_q <= high_q * $signed({1'b0, low_q[7:4]});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_sof <= 1'b0;
      product_eol <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_sof <= in_sof;
      product_eol <= in_eol;
    end
  end

  // PARTIAL SUMS
  // The outer words of both components sum to at most 2^31 + 2^17, and the
  // cross terms to a magnitude below 2^16.
  logic [31:0]        outer_sum;
  logic signed [16:0] cross_sum;          // h*l of both components
  logic               partial_valid;
  logic               partial_sof;
  logic               partial_eol;

  always_ff @(posedge clk) begin
    outer_sum <= {1'b0, outer_i} + {1'b0, outer_q};
    cross_sum <= 17'(cross_low_i) + 17'(cross_low_q) + (17'(cross_high_i) <<< 4) + (17'(cross_high_q) <<< 4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_sof <= 1'b0;
      partial_eol <= 1'b0;
    end else begin
      partial_valid <= product_valid;
      partial_sof <= product_sof;
      partial_eol <= product_eol;
    end
  end

  // SUM
  // The power is at most 2^31, so the sum wraps only through the negative
  // cross term.
  always_ff @(posedge clk) begin
    out_power <= outer_sum + {{6{cross_sum[16]}}, cross_sum, 9'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      out_valid <= partial_valid;
      out_sof <= partial_sof;
      out_eol <= partial_eol;
    end
  end

endmodule
