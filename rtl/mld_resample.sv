// Line buffers, column window, lane control and result queue of the cubic-convolution resampler.
module mld_resample
  import mld_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // LINES FROM THE AZIMUTH UNIT
  input  logic                                in_valid,
  input  logic [7:0]                          in_addr,
  input  logic [3:0][31:0]                    in_word,
  input  logic                                in_sof,
  input  logic                                in_eol,
  input  mld_config_t                         in_cfg,
  output logic                                buf_release,

  // KERNEL WRITES
  input  logic                                kw_en,
  input  logic [4:0]                          kw_addr,
  input  logic [KERNEL_BITS-1:0]              kw_data,

  // GEOMETRY
  output logic                                line_start,
  output logic                                line_first,
  output mld_config_t                         line_cfg,
  input  logic                                pos_valid,
  input  logic [LANES-1:0][POS_BITS-1:0]      pos,
  input  logic                                pos_last,
  output logic                                pos_ready,

  // RESULTS
  output logic [LANES-1:0]                    res_valid,
  output logic [LANES-1:0][RESULT_BITS-1:0]   res_data,
  output logic                                res_sof,
  output logic                                res_eol,
  input  logic                                res_ready,

  output logic                                busy
);

  // A group takes a credit when it leaves the address stage, and the credit
  // returns one cycle after its results leave the queue. The loop is nine
  // cycles long, so nine entries keep the lanes at one group a cycle.
  localparam int RESULT_DEPTH = 9;
  localparam int RESULT_POINTER = $clog2(RESULT_DEPTH);
  localparam int RESULT_COUNT = $clog2(RESULT_DEPTH + 1);

  // LINE BUFFERS
  typedef struct packed {
    logic [7:0]   last_word;
    logic [31:0]  last_column;                // x[C-1], taken by lanes right of the line
    logic [4:0]   out_shift;
  } buffer_info_t;

  logic                 fill_buf;
  logic                 fill_first;           // the line being filled opens a frame
  logic                 filling;
  logic                 line_end;
  logic [1:0]           buf_full;
  buffer_info_t         buf_info [2];
  logic [1:0]           read_en;
  logic [7:0]           read_addr;
  logic [1:0][127:0]    read_data;
  logic                 release_now;
  logic                 release_buf;

  assign line_end = in_valid && in_eol;

  for (genvar b = 0; b < 2; b++) begin : u_line_buf
    mld_sram_256x128 u_sram (
      .clk     (clk),
      .rd_en   (read_en[b]),
      .rd_addr (read_addr),
      .wr_en   (in_valid && fill_buf == 1'(b)),
      .wr_addr (in_addr),
      .wr_data (in_word),
      .rd_data (read_data[b])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        buf_full[b] <= 1'b0;
      end else if (line_end && fill_buf == 1'(b)) begin
        buf_full[b] <= 1'b1;
      end else if (release_now && release_buf == 1'(b)) begin
        buf_full[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buf <= 1'b0;
      fill_first <= 1'b0;
      filling <= 1'b0;
    end else if (in_valid) begin
      fill_buf <= fill_buf ^ in_eol;
      fill_first <= (fill_first || in_sof) && !in_eol;
      filling <= !in_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (line_end) begin
      buf_info[fill_buf] <= '{last_word: in_addr, last_column: in_word[3], out_shift: in_cfg.out_shift};
    end
  end

  // LINE QUEUE
  // The settings that the geometry unit reads wait in a two-entry queue in
  // line order. The head is read straight from its register, so the geometry
  // unit's start-up sums see no buffer select.
  typedef struct packed {
    logic         first;                      // line opens a frame
    logic [15:0]  out_count;
    logic [47:0]  base_pos;
    logic [47:0]  base_step;
    logic [47:0]  base_accel;
  } line_info_t;

  line_info_t           line_head;
  line_info_t           line_next;
  line_info_t           line_arriving;
  logic [1:0]           line_count;
  logic                 line_done;            // last position of the head line taken
  logic                 line_buf;             // buffer of the head line
  logic                 issuing;
  logic                 first_group;          // no position of the line taken yet
  logic                 pos_take;

  assign line_arriving = '{
    first:      fill_first || in_sof,
    out_count:  in_cfg.out_count,
    base_pos:   in_cfg.base_pos,
    base_step:  in_cfg.base_step,
    base_accel: in_cfg.base_accel
  };

  assign pos_take = pos_valid && pos_ready;
  assign line_done = pos_take && pos_last;

  always_ff @(posedge clk) begin
    if (line_end && (line_count == 2'd0 || (line_count == 2'd1 && line_done))) begin
      line_head <= line_arriving;
    end else if (line_done) begin
      line_head <= line_next;
    end
    if (line_end) begin
      line_next <= line_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count <= '0;
    end else begin
      line_count <= line_count + 2'(line_end) - 2'(line_done);
    end
  end

  // Two line-buffer credits keep a third line out while both are queued.
  always_ff @(posedge clk) begin
    if (!rst) begin
      line_queue_room: assert (!(line_end && line_count == 2'd2));
    end
  end

  // LINE START
  // The geometry unit reads line_first and line_cfg for the whole line, so
  // they stay on the head line until its last position is taken.
  assign line_start = line_count != 2'd0 && !issuing;
  assign line_first = line_head.first;

  always_comb begin
    line_cfg = '0;
    line_cfg.out_count = line_head.out_count;
    line_cfg.base_pos = line_head.base_pos;
    line_cfg.base_step = line_head.base_step;
    line_cfg.base_accel = line_head.base_accel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_buf <= 1'b0;
      issuing <= 1'b0;
      first_group <= 1'b0;
    end else if (line_start) begin
      issuing <= 1'b1;
      first_group <= 1'b1;
    end else if (pos_take) begin
      first_group <= 1'b0;
      if (pos_last) begin
        issuing <= 1'b0;
        line_buf <= !line_buf;
      end
    end
  end

  // LANES OF A GROUP
  logic [LANES-1:0]     group_lanes;

  if (WORD_COLUMNS % LANES == 0) begin : u_whole_groups
    assign group_lanes = '1;
  end else begin : u_part_groups
    // The last group of a line holds fewer outputs when OUT_COUNT is not a
    // multiple of LANES.
    logic [15:0]  outputs_left;
    logic [15:0]  outputs_now;

    assign outputs_now = first_group ? line_head.out_count : outputs_left;

    always_ff @(posedge clk) begin
      if (pos_take) begin
        outputs_left <= outputs_now - 16'(LANES);
      end
    end

    for (genvar i = 0; i < LANES; i++) begin : u_lane_on
      assign group_lanes[i] = outputs_now > 16'(i);
    end
  end

  // POSITION QUEUE
  typedef struct packed {
    logic [LANES-1:0][15:0]  column;          // integer part of the position
    logic [LANES-1:0][4:0]   phase;
    logic [LANES-1:0]        lanes;
    logic                    buf_sel;
    logic                    open;            // first group of a line
    logic                    sof;
    logic                    eol;
  } position_t;

  position_t            queue [2];
  position_t            arriving;
  position_t            head;
  logic                 queue_wr;
  logic                 queue_rd;
  logic [1:0]           queue_count;
  logic                 queue_pop;

  assign pos_ready = queue_count != 2'd2;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      arriving.column[i] = pos[i][POS_BITS-1 -: 16];
      arriving.phase[i] = pos[i][POS_FRACTION-1 -: 5];
    end
    arriving.lanes = group_lanes;
    arriving.buf_sel = line_buf;
    arriving.open = first_group;
    arriving.sof = first_group && line_head.first;
    arriving.eol = pos_last;
  end

  always_ff @(posedge clk) begin
    if (pos_take) begin
      queue[queue_wr] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= 1'b0;
      queue_rd <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_wr <= queue_wr ^ pos_take;
      queue_rd <= queue_rd ^ queue_pop;
      queue_count <= queue_count + 2'(pos_take) - 2'(queue_pop);
    end
  end

  assign head = queue[queue_rd];

  // TAP COLUMNS
  // Lanes right of the line take x[C-1] from a register and need no window
  // word. The other lanes of a group lie in at most four consecutive words.
  logic [9:0]                  head_last_column;
  logic [LANES-1:0][3:0][9:0]  head_taps;
  logic [LANES-1:0]            head_right;
  logic [LANES-1:0]            head_window;
  logic [7:0]                  head_low;
  logic [7:0]                  head_high;

  assign head_last_column = {buf_info[head.buf_sel].last_word, 2'b11};

  for (genvar i = 0; i < LANES; i++) begin : u_clamp
    logic signed [16:0]  column;

    assign column = 17'($signed(head.column[i]));
    assign head_right[i] = column > $signed({7'd0, head_last_column});

    for (genvar j = 0; j < 4; j++) begin : u_tap
      logic signed [16:0]  wanted;

      assign wanted = column + 17'(j - 1);

      always_comb begin
        if (wanted < 0) begin
          head_taps[i][j] = '0;
        end else if (wanted > $signed({7'd0, head_last_column})) begin
          head_taps[i][j] = head_last_column;
        end else begin
          head_taps[i][j] = wanted[9:0];
        end
      end
    end
  end

  assign head_window = head.lanes & ~head_right;

  always_comb begin
    head_low = '0;
    head_high = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (head_window[i]) begin
        head_low = head_taps[i][0][9:2];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (head_window[i]) begin
        head_high = head_taps[i][3][9:2];
      end
    end
  end

  // ADDRESS STAGE
  typedef struct packed {
    logic [LANES-1:0][3:0][3:0]  select;      // window column of each tap
    logic [LANES-1:0]            right;
    logic                        buf_sel;
    logic                        sof;
    logic                        eol;
  } work_t;

  work_t                    head_work;
  work_t                    addr_work;
  logic [LANES-1:0][4:0]    addr_phase;
  logic [LANES-1:0]         addr_lanes;
  logic                     addr_open;        // window restarts for a new line
  logic                     addr_window;      // some lane reads the window
  logic [7:0]               addr_low;
  logic [7:0]               addr_high;
  logic                     addr_take;
  logic                     addr_leave;
  logic [RESULT_COUNT-1:0]  credits;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < 4; j++) begin
        head_work.select[i][j] = head_taps[i][j][3:0];
      end
    end
    head_work.right = head_right;
    head_work.buf_sel = head.buf_sel;
    head_work.sof = head.sof;
    head_work.eol = head.eol;
  end

  assign addr_take = !addr_lanes[0] || addr_leave;
  assign queue_pop = queue_count != '0 && addr_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_lanes <= '0;
      addr_open <= 1'b0;
    end else if (addr_take) begin
      addr_lanes <= queue_pop ? head.lanes : '0;
      addr_open <= queue_pop && head.open;
    end else begin
      addr_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (addr_take) begin
      addr_work <= head_work;
      addr_phase <= head.phase;
      addr_window <= |head_window;
      addr_low <= head_low;
      addr_high <= head_high;
    end
  end

  // WINDOW READS
  // The window holds the last words read, each in slot (word mod 4). A group
  // reads from the next unread word up to its highest word, one a cycle. It
  // restarts at its lowest word on a new line, or where that word has left the
  // window, which happens only after the position wraps.
  logic [8:0]           next_word;
  logic [2:0]           word_count;           // valid words below next_word
  logic [8:0]           low_word;
  logic                 restart;
  logic [8:0]           read_word;
  logic [2:0]           kept_count;
  logic                 read_needed;
  logic                 reads_done;

  assign low_word = {1'b0, addr_low};
  assign restart = addr_open || low_word + 9'(word_count) < next_word;
  assign read_word = restart ? low_word : next_word;
  assign kept_count = restart ? 3'd0 : word_count;
  assign read_needed = addr_lanes[0] && addr_window && {1'b0, addr_high} >= read_word;
  assign reads_done = !read_needed || addr_high == read_word[7:0];
  assign addr_leave = addr_lanes[0] && reads_done && credits != '0;

  assign read_addr = read_word[7:0];
  assign read_en[0] = read_needed && !addr_work.buf_sel;
  assign read_en[1] = read_needed && addr_work.buf_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_word <= '0;
      word_count <= '0;
    end else if (read_needed) begin
      next_word <= read_word + 9'd1;
      word_count <= kept_count == 3'd4 ? 3'd4 : kept_count + 3'd1;
    end else if (addr_open) begin
      word_count <= '0;
    end
  end

  // WINDOW
  logic                 landing;
  logic [1:0]           landing_slot;
  logic                 landing_buf;
  logic [15:0][31:0]    window;

  always_ff @(posedge clk) begin
    if (rst) begin
      landing <= 1'b0;
    end else begin
      landing <= read_needed;
    end
  end

  // Each slot is written through a constant part select. A variable base
  // into this two-level packed array becomes a shift by a negative amount in
  // the synthesized netlist, which the simulator evaluates wrongly.
  always_ff @(posedge clk) begin
    landing_slot <= read_word[1:0];
    landing_buf <= addr_work.buf_sel;
    for (int slot = 0; slot < 4; slot++) begin
      if (landing && landing_slot == 2'(slot)) begin
        window[4 * slot +: 4] <= read_data[landing_buf];
      end
    end
  end

  // FETCH AND SELECT STAGES
  work_t                    fetch_work;
  work_t                    select_work;
  logic [LANES-1:0][4:0]    fetch_phase;
  logic [LANES-1:0]         fetch_lanes;
  logic [LANES-1:0]         select_lanes;
  logic [4:0]               select_shift;
  logic [31:0]              select_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_lanes <= '0;
      select_lanes <= '0;
      buf_release <= 1'b0;
    end else begin
      fetch_lanes <= addr_leave ? addr_lanes : '0;
      select_lanes <= fetch_lanes;
      buf_release <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    fetch_work <= addr_work;
    fetch_phase <= addr_phase;
    select_work <= fetch_work;
  end

  assign select_shift = buf_info[select_work.buf_sel].out_shift;
  assign select_edge = buf_info[select_work.buf_sel].last_column;
  assign release_now = select_lanes[0] && select_work.eol;
  assign release_buf = select_work.buf_sel;

  // ARITHMETIC STAGES
  typedef struct packed {
    logic [4:0]  shift;
    logic        sof;
    logic        eol;
  } tag_t;

  tag_t                 product_tag;
  tag_t                 partial_tag;
  tag_t                 sum_tag;
  tag_t                 total_tag;
  tag_t                 round_tag;
  logic [LANES-1:0]     product_lanes;
  logic [LANES-1:0]     partial_lanes;
  logic [LANES-1:0]     sum_lanes;
  logic [LANES-1:0]     total_lanes;
  logic [LANES-1:0]     round_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_lanes <= '0;
      partial_lanes <= '0;
      sum_lanes <= '0;
      total_lanes <= '0;
      round_lanes <= '0;
    end else begin
      product_lanes <= select_lanes;
      partial_lanes <= product_lanes;
      sum_lanes <= partial_lanes;
      total_lanes <= sum_lanes;
      round_lanes <= total_lanes;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= '{shift: select_shift, sof: select_work.sof, eol: select_work.eol};
    partial_tag <= product_tag;
    sum_tag <= partial_tag;
    total_tag <= sum_tag;
    round_tag <= total_tag;
  end

  // LANES
  logic [LANES-1:0][KERNEL_BITS-1:0]   kernel_data;
  logic [LANES-1:0][RESULT_BITS-1:0]   lane_result;

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    logic  lane_clk;

    mld_sram_32x46 u_kernel (
      .clk     (clk),
      .rd_en   (fetch_lanes[i]),
      .rd_addr (fetch_phase[i]),
      .wr_en   (kw_en),
      .wr_addr (kw_addr),
      .wr_data (kw_data),
      .rd_data (kernel_data[i])
    );

    mld_clock_gate u_gate (
      .clk       (clk),
      .enable    (select_lanes[i] || product_lanes[i] || partial_lanes[i] || sum_lanes[i] || total_lanes[i]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    mld_resample_lane u_unit (
      .clk         (lane_clk),
      .window      (window),
      .select      (select_work.select[i]),
      .right_edge  (select_work.right[i]),
      .edge_column (select_edge),
      .kernel      (kernel_data[i]),
      .out_shift   (round_tag.shift),
      .result      (lane_result[i])
    );
  end

  // RESULT QUEUE
  typedef struct packed {
    logic [LANES-1:0][RESULT_BITS-1:0]  data;
    logic [LANES-1:0]                   lanes;
    logic                               sof;
    logic                               eol;
  } result_t;

  result_t                    results [RESULT_DEPTH];
  result_t                    result_head;
  logic [RESULT_POINTER-1:0]  result_wr;
  logic [RESULT_POINTER-1:0]  result_rd;
  logic [RESULT_COUNT-1:0]    result_count;
  logic                       result_push;
  logic                       result_pop;

  assign result_push = round_lanes[0];
  assign result_head = results[result_rd];
  assign result_pop = result_count != '0 && res_ready;

  always_ff @(posedge clk) begin
    if (result_push) begin
      results[result_wr] <= '{data: lane_result, lanes: round_lanes, sof: round_tag.sof, eol: round_tag.eol};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_wr <= '0;
      result_rd <= '0;
      result_count <= '0;
      credits <= RESULT_COUNT'(RESULT_DEPTH);
    end else begin
      if (result_push) begin
        result_wr <= (result_wr == RESULT_POINTER'(RESULT_DEPTH - 1)) ? '0 : result_wr + 1'b1;
      end
      if (result_pop) begin
        result_rd <= (result_rd == RESULT_POINTER'(RESULT_DEPTH - 1)) ? '0 : result_rd + 1'b1;
      end
      result_count <= result_count + RESULT_COUNT'(result_push) - RESULT_COUNT'(result_pop);
      credits <= credits + RESULT_COUNT'(result_pop) - RESULT_COUNT'(addr_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      result_queue_room: assert (!(result_push && result_count == RESULT_COUNT'(RESULT_DEPTH)));
    end
  end

  assign res_valid = result_pop ? result_head.lanes : '0;
  assign res_data = result_head.data;
  assign res_sof = result_count != '0 && result_head.sof;
  assign res_eol = result_count != '0 && result_head.eol;

  assign busy = filling || buf_full != '0 || product_lanes[0] || partial_lanes[0] || sum_lanes[0]
              || total_lanes[0] || round_lanes[0] || result_count != '0;

endmodule
