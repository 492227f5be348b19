// Power detector for one sample lane, I*I + Q*Q in two stages.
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

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  assign sample_i = in_sample[15:0];
  assign sample_q = in_sample[31:16];

  // SQUARES
  // A square of a 16-bit value is below 2^31, so 31 bits hold it.
  logic [30:0] square_i;
  logic [30:0] square_q;
  logic        square_valid;
  logic        square_sof;
  logic        square_eol;

  always_ff @(posedge clk) begin
    square_i <= 31'(sample_i * sample_i);
    square_q <= 31'(sample_q * sample_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_sof <= 1'b0;
      square_eol <= 1'b0;
    end else begin
      square_valid <= in_valid;
      square_sof <= in_sof;
      square_eol <= in_eol;
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    out_power <= {1'b0, square_i} + {1'b0, square_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      out_valid <= square_valid;
      out_sof <= square_sof;
      out_eol <= square_eol;
    end
  end

endmodule
