// Result packer, four results to a beat, with a queue before the stream port.
module mld_out
  import mld_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][15:0] res_data,
  input  logic                   res_sof,
  input  logic                   res_eol,
  output logic                   res_ready,
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tuser,
  output logic                   busy
);

  // QUEUE SIZE
  // With the port ready the queue holds at most 3 + LANES results at a
  // cycle start. Ready is registered and does not count the beat that
  // leaves, so the queue also takes two more cycles of results.
  localparam int DEPTH = ((3 * LANES + 6) / 4) * 4;
  localparam int BEATS = DEPTH / 4;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int BEAT_BITS = $clog2(BEATS);

  logic [DEPTH-1:0][15:0]  entry;
  logic [BEATS-1:0]        entry_first;
  logic [BEATS-1:0]        entry_last;
  logic [INDEX_BITS-1:0]   write_index;
  logic [BEAT_BITS-1:0]    read_beat;
  logic                    stream_valid;
  logic [FILL_BITS-1:0]    fill;

  // RESULTS IN
  logic                  take;
  logic [FILL_BITS-1:0]  take_count;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_index;

  assign take = res_ready && res_valid[0];

  always_comb begin
    take_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      take_count = take_count + FILL_BITS'(res_valid[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == LANES - 1) begin
        lane_last[lane] = res_valid[lane];
      end else begin
        lane_last[lane] = res_valid[lane] && !res_valid[lane + 1];
      end
      if (32'(write_index) + lane >= DEPTH) begin
        lane_index[lane] = INDEX_BITS'(32'(write_index) + lane - DEPTH);
      end else begin
        lane_index[lane] = INDEX_BITS'(32'(write_index) + lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (take && res_valid[lane] && lane_index[lane] == INDEX_BITS'(index)) begin
          entry[index] <= res_data[lane];
          if (index % 4 == 0) begin
            entry_first[index / 4] <= res_sof && lane == 0;
          end
          if (index % 4 == 3) begin
            entry_last[index / 4] <= res_eol && lane_last[lane];
          end
        end
      end
    end
  end

  // BEAT OUT
  logic        head_ready;
  logic        head_leaves;
  logic [63:0] head_data;
  logic        head_first;
  logic        head_last;

  assign head_ready = fill >= FILL_BITS'(4);
  assign head_leaves = head_ready && (!stream_valid || m_axis_tready);

  always_comb begin
    head_data = '0;
    head_first = 1'b0;
    head_last = 1'b0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (read_beat == BEAT_BITS'(beat)) begin
        head_data = {entry[4 * beat + 3], entry[4 * beat + 2], entry[4 * beat + 1], entry[4 * beat]};
        head_first = entry_first[beat];
        head_last = entry_last[beat];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_leaves) begin
      m_axis_tdata <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (head_leaves) begin
      m_axis_tlast <= head_last;
      m_axis_tuser <= head_first;
    end
  end

  // POINTERS
  // The fill count is worked out for both outcomes of the port, so that the
  // late m_axis_tready only selects between them.
  logic [INDEX_BITS:0]   write_sum;
  logic [FILL_BITS-1:0]  fill_taken;

  assign write_sum = {1'b0, write_index} + (INDEX_BITS + 1)'(take ? take_count : '0);
  assign fill_taken = fill + (take ? take_count : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_beat <= '0;
      fill <= '0;
      res_ready <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      if (write_sum >= (INDEX_BITS + 1)'(DEPTH)) begin
        write_index <= INDEX_BITS'(write_sum - (INDEX_BITS + 1)'(DEPTH));
      end else begin
        write_index <= INDEX_BITS'(write_sum);
      end
      if (head_leaves) begin
        read_beat <= (read_beat == BEAT_BITS'(BEATS - 1)) ? '0 : read_beat + 1'b1;
      end
      if (head_leaves) begin
        fill <= fill_taken - FILL_BITS'(4);
      end else begin
        fill <= fill_taken;
      end
      res_ready <= 32'(fill_taken) + LANES <= DEPTH;
      if (!stream_valid || m_axis_tready) begin
        stream_valid <= head_ready;
      end
    end
  end

  // The port is closed in the first reset cycle too, before the valid
  // register has cleared.
  assign m_axis_tvalid = stream_valid && !rst;

  assign busy = fill != '0 || stream_valid;

endmodule
