// Azimuth multilook over a sliding window of lines, kept as a running sum per column.
module mld_azimuth
  import mld_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [3:0][31:0]  in_word,
  input  logic              in_sof,
  input  logic              in_eol,
  input  mld_config_t       cfg_in,

  output logic              out_valid,
  output logic [7:0]        out_addr,
  output logic [3:0][31:0]  out_word,
  output logic              out_sof,
  output logic              out_eol,
  output mld_config_t       out_cfg,
  output logic              busy
);

  localparam int LINE_BANKS = 7;
  localparam int SUM_BANKS = 2;

  typedef logic [WORD_COLUMNS-1:0][COLUMN_BITS-1:0] column_word_t;
  typedef logic [WORD_COLUMNS-1:0][31:0]            sum_word_t;

  // SLOT PHASE
  // Every bank is read only in even cycles and written only in odd cycles, so
  // the tail of one line and the head of the next never meet on a bank.
  logic odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // HOLDING REGISTER
  logic          hold_valid;
  column_word_t  hold_word;
  logic          hold_sof;
  logic          hold_eol;
  logic          launch;
  mld_config_t   frame_cfg;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (in_valid) begin
      hold_valid <= 1'b1;
    end else if (odd) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int lane = 0; lane < WORD_COLUMNS; lane++) begin
        hold_word[lane] <= in_word[lane][COLUMN_BITS-1:0];
      end
      hold_sof <= in_sof;
      hold_eol <= in_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_sof) begin
      frame_cfg <= cfg_in;
    end
  end

  // A held word goes to the banks at the end of an odd cycle, so its reads
  // land in the even cycle after.
  assign launch = hold_valid && odd;

  // LINE POSITION
  // The first word of a frame sets the whole position, and the input unit
  // opens every frame with one, so these registers need no reset.
  logic [7:0]             word_index;
  logic                   first_line;
  logic [2:0]             lines_missing;     // lines the window lacks, L - n down to 0
  logic [LINE_BANKS-1:0]  write_select;      // one copy beside each line bank
  logic [LINE_BANKS-1:0]  read_select;
  logic [SUM_BANKS-1:0]   sum_select;        // bank holding S[n-1], one copy per bank

  logic [7:0]             this_index;
  logic                   this_first_line;
  logic [2:0]             this_missing;
  logic [LINE_BANKS-1:0]  this_write_select;
  logic [LINE_BANKS-1:0]  this_read_select;
  logic [SUM_BANKS-1:0]   this_sum_select;
  logic                   take_old;
  logic                   take_sum;
  logic                   make_output;
  logic                   first_output;

  // Position of the held word
  assign this_index = hold_sof ? 8'd0 : word_index;
  assign this_first_line = hold_sof || first_line;
  assign this_missing = hold_sof ? frame_cfg.looks : lines_missing;

  // At a frame start the read select points at bank 7 - L, where line -L
  // would be, so that line L finds bank 0. Reads stay off until then.
  for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : select_line
    logic start_read;

    assign start_read = frame_cfg.looks == 3'(LINE_BANKS - bank);
    assign this_write_select[bank] = hold_sof ? (bank == 0) : write_select[bank];
    assign this_read_select[bank] = hold_sof ? start_read : read_select[bank];
  end

  for (genvar bank = 0; bank < SUM_BANKS; bank++) begin : select_sum
    assign this_sum_select[bank] = hold_sof ? (bank == 0) : sum_select[bank];
  end

  assign take_old = this_missing == 3'd0;
  assign take_sum = !this_first_line;
  assign make_output = this_missing <= 3'd1;
  assign first_output = this_missing == 3'd1 && this_index == 8'd0;

  always_ff @(posedge clk) begin
    if (launch) begin
      if (hold_eol) begin
        word_index <= 8'd0;
        first_line <= 1'b0;
        lines_missing <= take_old ? 3'd0 : this_missing - 3'd1;
      end else begin
        word_index <= this_index + 8'd1;
        first_line <= this_first_line;
        lines_missing <= this_missing;
      end
    end
  end

  // WINDOW ADVANCE
  always_ff @(posedge clk) begin
    if (launch) begin
      if (hold_eol) begin
        write_select <= {this_write_select[LINE_BANKS-2:0], this_write_select[LINE_BANKS-1]};
        read_select <= {this_read_select[LINE_BANKS-2:0], this_read_select[LINE_BANKS-1]};
        sum_select <= {this_sum_select[0], this_sum_select[1]};
      end else begin
        write_select <= this_write_select;
        read_select <= this_read_select;
        sum_select <= this_sum_select;
      end
    end
  end

  // PIPELINE CONTROL
  // The launched, fetched and result stages move only at the end of odd cycles,
  // so a word spends two cycles in each. Launched covers the reads and the line
  // bank write, fetched the merge of the read data and the add, and result the
  // subtract and the sum write.
  logic          launched_valid;
  column_word_t  launched_word;
  logic [7:0]    launched_index;
  logic          launched_eol;
  logic          launched_output;
  logic          launched_first;
  logic          launched_sum_bank;       // sum bank that takes S[n]

  logic          fetched_valid;
  column_word_t  fetched_word;
  logic [7:0]    fetched_index;
  logic          fetched_eol;
  logic          fetched_output;
  logic          fetched_first;
  logic          fetched_sum_bank;

  logic          result_valid;
  logic [7:0]    result_index;
  sum_word_t     result_word;
  logic          result_sum_bank;
  logic          result_output;
  logic          result_first;
  logic          result_eol;

  always_ff @(posedge clk) begin
    if (rst) begin
      launched_valid <= 1'b0;
      fetched_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (odd) begin
      launched_valid <= hold_valid;
      fetched_valid <= launched_valid;
      result_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launched_word <= hold_word;
      launched_index <= this_index;
      launched_eol <= hold_eol;
      launched_output <= make_output;
      launched_first <= first_output;
      launched_sum_bank <= this_sum_select[0];
    end
  end

  always_ff @(posedge clk) begin
    if (odd && launched_valid) begin
      fetched_word <= launched_word;
      fetched_index <= launched_index;
      fetched_eol <= launched_eol;
      fetched_output <= launched_output;
      fetched_first <= launched_first;
      fetched_sum_bank <= launched_sum_bank;
    end
  end

  // LINE BANKS
  logic [LINE_BANKS-1:0][WORD_COLUMNS-1:0][COLUMN_BITS-1:0] old_offered;

  for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : u_line_bank
    logic [7:0]        address;
    column_word_t      write_word;
    logic [3:0][31:0]  write_data;
    logic [3:0][31:0]  read_data;
    logic              read_request;
    logic              write_pending;
    logic              write_request;
    logic              read_done;
    column_word_t      captured;

    // Requests
    // The old line is read in the even slot and the new word written in the
    // odd slot right after it.
    always_ff @(posedge clk) begin
      if (rst) begin
        read_request <= 1'b0;
        write_pending <= 1'b0;
        write_request <= 1'b0;
      end else begin
        read_request <= launch && take_old && this_read_select[bank];
        write_pending <= launch && this_write_select[bank];
        write_request <= write_pending;
      end
    end

    // A bank is either read or written during one line, never both, so one
    // address register serves both ports.
    always_ff @(posedge clk) begin
      if (launch && (this_write_select[bank] || this_read_select[bank])) begin
        address <= this_index;
      end
    end

    // The write word loads through a clock gate, so that the launch reaches
    // one enable pin in the channel and not every load enable of the word.
    logic write_clk;

    mld_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (launch && this_write_select[bank]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word <= hold_word;
    end

    for (genvar lane = 0; lane < WORD_COLUMNS; lane++) begin : spare_bits
      assign write_data[lane] = 32'(write_word[lane]);
    end

    mld_sram_256x128 u_sram (
      .clk     (clk),
      .rd_en   (read_request),
      .rd_addr (address),
      .wr_en   (write_request),
      .wr_addr (address),
      .wr_data (write_data),
      .rd_data (read_data)
    );

    // Capture
    // Read data is valid only in the cycle after a read, and the capture
    // flops clear in every other cycle. The banks then merge by a plain OR,
    // with no select between the flops and the merge.
    always_ff @(posedge clk) begin
      read_done <= read_request;
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < WORD_COLUMNS; lane++) begin
        captured[lane] <= read_done ? read_data[lane][COLUMN_BITS-1:0] : '0;
      end
    end

    assign old_offered[bank] = captured;
  end

  // SUM BANKS
  logic [SUM_BANKS-1:0][WORD_COLUMNS-1:0][31:0] sum_offered;

  for (genvar bank = 0; bank < SUM_BANKS; bank++) begin : u_sum_bank
    logic [7:0]  read_address;
    sum_word_t   read_data;
    logic        read_request;
    logic        write_request;
    logic        read_done;
    sum_word_t   captured;

    // Requests
    always_ff @(posedge clk) begin
      if (rst) begin
        read_request <= 1'b0;
        write_request <= 1'b0;
      end else begin
        read_request <= launch && take_sum && this_sum_select[bank];
        write_request <= !odd && result_valid && (result_sum_bank == 1'(bank));
      end
    end

    always_ff @(posedge clk) begin
      if (launch && this_sum_select[bank]) begin
        read_address <= this_index;
      end
    end

    // The two sum banks share one channel, so the result register is the
    // write address and data of both.
    mld_sram_256x128 u_sram (
      .clk     (clk),
      .rd_en   (read_request),
      .rd_addr (read_address),
      .wr_en   (write_request),
      .wr_addr (result_index),
      .wr_data (result_word),
      .rd_data (read_data)
    );

    // Capture
    always_ff @(posedge clk) begin
      read_done <= read_request;
    end

    always_ff @(posedge clk) begin
      captured <= read_done ? read_data : '0;
    end

    assign sum_offered[bank] = captured;
  end

  // MERGE READ DATA
  // The capture flops of the banks sit in their channels, so the merged words
  // are registered before any arithmetic. Line banks 0 to 3 lie west of the
  // sum banks and 4 to 6 east of them. Each side merges into its own register
  // first, and the two meet beside the subtract a cycle later.
  localparam int WEST_BANKS = 4;

  sum_word_t     previous_merged;
  sum_word_t     previous_sum;
  column_word_t  old_west_merged;
  column_word_t  old_east_merged;
  column_word_t  old_west;
  column_word_t  old_east;
  column_word_t  old_word;

  always_comb begin
    previous_merged = '0;
    for (int bank = 0; bank < SUM_BANKS; bank++) begin
      previous_merged = previous_merged | sum_offered[bank];
    end
  end

  always_comb begin
    old_west_merged = '0;
    old_east_merged = '0;
    for (int bank = 0; bank < LINE_BANKS; bank++) begin
      if (bank < WEST_BANKS) begin
        old_west_merged = old_west_merged | old_offered[bank];
      end else begin
        old_east_merged = old_east_merged | old_offered[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    previous_sum <= previous_merged;
    old_west <= old_west_merged;
    old_east <= old_east_merged;
    old_word <= old_west | old_east;
  end

  // ADD NEW COLUMN
  // The sum is taken only in the cycle after the add, so it loads every cycle.
  sum_word_t     partial_sum;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < WORD_COLUMNS; lane++) begin
      partial_sum[lane] <= previous_sum[lane] + 32'(fetched_word[lane]);
    end
  end

  // SUBTRACT OLD COLUMN
  // The result is taken at the end of the even cycle, one cycle before the
  // sum write in the odd slot.
  always_ff @(posedge clk) begin
    if (odd && fetched_valid) begin
      result_index <= fetched_index;
      result_sum_bank <= fetched_sum_bank;
      result_output <= fetched_output;
      result_first <= fetched_first;
      result_eol <= fetched_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (!odd && result_valid) begin
      for (int lane = 0; lane < WORD_COLUMNS; lane++) begin
        result_word[lane] <= partial_sum[lane] - 32'(old_word[lane]);
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      out_valid <= !odd && result_valid && result_output;
      out_sof <= !odd && result_valid && result_first;
      out_eol <= !odd && result_valid && result_output && result_eol;
    end
  end

  assign out_addr = result_index;
  assign out_word = result_word;

  // The next frame's settings can reach frame_cfg while the last line of the
  // previous frame is still in the pipeline, so the output copy is taken with
  // the first output word of each frame.
  always_ff @(posedge clk) begin
    if (!odd && result_valid && result_first) begin
      out_cfg <= frame_cfg;
    end
  end

  assign busy = hold_valid || launched_valid || fetched_valid || result_valid;

  // INPUT RULES
  rate_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(in_valid && $past(in_valid)));

  for (genvar lane = 0; lane < WORD_COLUMNS; lane++) begin : column_width
    spare_bits_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                      !in_valid || in_word[lane][31:COLUMN_BITS] == '0);
  end

endmodule
