// Register file on the core clock, with the staging set, commit and kernel writes.
module mld_regs
  import mld_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   apb_rst,
  input  logic                   scan_en,
  input  logic                   req,
  input  logic [11:0]            req_addr,
  input  logic                   req_write,
  input  logic [31:0]            req_wdata,
  output logic                   ack,
  output logic [31:0]            ack_rdata,
  output logic                   ack_err,
  output logic                   run,
  output mld_config_t            committed,
  input  logic [5:0]             unit_busy,
  output logic                   kw_en,
  output logic [4:0]             kw_addr,
  output logic [KERNEL_BITS-1:0] kw_data,
  input  logic [ERR_COUNT-1:0]   err_pulse
);

  // REQUEST SYNCHRONIZER
  logic req_seen;

  mld_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_seen)
  );

  // ADDRESS DECODE
  // The request word is held by the bridge from the request's rise to the
  // acknowledge's rise, so it is read here only in the access states.
  logic [9:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_errors;
  logic       hit_commit;
  logic       hit_line_samples;
  logic       hit_decim;
  logic       hit_range_shift;
  logic       hit_looks;
  logic       hit_out_count;
  logic       hit_out_shift;
  logic       hit_pos_lo;
  logic       hit_pos_hi;
  logic       hit_step_lo;
  logic       hit_step_hi;
  logic       hit_accel_lo;
  logic       hit_accel_hi;
  logic       hit_kernel;
  logic       hit_kernel_lo;
  logic       hit_kernel_hi;
  logic       hit_staging;
  logic       mapped;

  assign word = req_addr[11:2];
  assign hit_id = word == ADDR_ID[11:2];
  assign hit_ctrl = word == ADDR_CTRL[11:2];
  assign hit_status = word == ADDR_STATUS[11:2];
  assign hit_errors = word == ADDR_ERRORS[11:2];
  assign hit_commit = word == ADDR_COMMIT[11:2];
  assign hit_line_samples = word == ADDR_LINE_SAMPLES[11:2];
  assign hit_decim = word == ADDR_DECIM[11:2];
  assign hit_range_shift = word == ADDR_RANGE_SHIFT[11:2];
  assign hit_looks = word == ADDR_LOOKS[11:2];
  assign hit_out_count = word == ADDR_OUT_COUNT[11:2];
  assign hit_out_shift = word == ADDR_OUT_SHIFT[11:2];
  assign hit_pos_lo = word == ADDR_BASE_POS_LO[11:2];
  assign hit_pos_hi = word == ADDR_BASE_POS_HI[11:2];
  assign hit_step_lo = word == ADDR_BASE_STEP_LO[11:2];
  assign hit_step_hi = word == ADDR_BASE_STEP_HI[11:2];
  assign hit_accel_lo = word == ADDR_BASE_ACCEL_LO[11:2];
  assign hit_accel_hi = word == ADDR_BASE_ACCEL_HI[11:2];
  assign hit_kernel = req_addr[11:8] == ADDR_KERNEL[11:8];
  assign hit_kernel_lo = hit_kernel && !req_addr[2];
  assign hit_kernel_hi = hit_kernel && req_addr[2];

  assign hit_staging = hit_line_samples || hit_decim || hit_range_shift || hit_looks || hit_out_count || hit_out_shift
                       || hit_pos_lo || hit_pos_hi || hit_step_lo || hit_step_hi || hit_accel_lo || hit_accel_hi;
  assign mapped = hit_id || hit_ctrl || hit_status || hit_errors || hit_commit || hit_staging || hit_kernel;

  // ACCESS SEQUENCE
  // After a reset the request must be seen low once, so that a request
  // raised before the reset is never served.
  typedef enum logic [2:0] {
    ACCESS_REARM,
    ACCESS_IDLE,
    ACCESS_EXEC,
    ACCESS_DIVIDE,
    ACCESS_CHECK,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          exec_write;
  logic          commit_start;
  logic          commit_valid;
  logic          idle;

  assign exec_write = state == ACCESS_EXEC && req_write;
  assign commit_start = exec_write && hit_commit;

  // STAGING REGISTERS
  logic        stage_enable;
  logic        stage_clk;
  logic [13:0] line_samples;
  logic [3:0]  decim;
  logic [3:0]  range_shift;
  logic [2:0]  looks;
  logic [15:0] out_count;
  logic [4:0]  out_shift;
  logic [47:0] base_pos;
  logic [47:0] base_step;
  logic [47:0] base_accel;
  logic [22:0] kernel_lo;                 // taps 0 and 1, held for KERNEL_HI

  assign stage_enable = rst || (exec_write && (hit_staging || hit_kernel_lo));

  mld_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      line_samples <= CONFIG_RESET.line_samples;
      decim <= CONFIG_RESET.decim;
      range_shift <= CONFIG_RESET.range_shift;
      looks <= CONFIG_RESET.looks;
      out_count <= CONFIG_RESET.out_count;
      out_shift <= CONFIG_RESET.out_shift;
      base_pos <= CONFIG_RESET.base_pos;
      base_step <= CONFIG_RESET.base_step;
      base_accel <= CONFIG_RESET.base_accel;
    end else begin
      if (hit_line_samples) begin
        line_samples <= req_wdata[13:0];
      end
      if (hit_decim) begin
        decim <= req_wdata[3:0];
      end
      if (hit_range_shift) begin
        range_shift <= req_wdata[3:0];
      end
      if (hit_looks) begin
        looks <= req_wdata[2:0];
      end
      if (hit_out_count) begin
        out_count <= req_wdata[15:0];
      end
      if (hit_out_shift) begin
        out_shift <= req_wdata[4:0];
      end
      if (hit_pos_lo) begin
        base_pos[31:0] <= req_wdata;
      end
      if (hit_pos_hi) begin
        base_pos[47:32] <= req_wdata[15:0];
      end
      if (hit_step_lo) begin
        base_step[31:0] <= req_wdata;
      end
      if (hit_step_hi) begin
        base_step[47:32] <= req_wdata[15:0];
      end
      if (hit_accel_lo) begin
        base_accel[31:0] <= req_wdata;
      end
      if (hit_accel_hi) begin
        base_accel[47:32] <= req_wdata[15:0];
      end
      if (hit_kernel_lo) begin
        kernel_lo <= req_wdata[22:0];
      end
    end
  end

  // COLUMN COUNT
  // LINE_SAMPLES / DECIM by restoring division, one quotient bit a cycle.
  // The remainder stays below DECIM, so three bits hold it for a legal DECIM.
  logic [13:0] quotient;
  logic [2:0]  remainder;
  logic [3:0]  steps;
  logic [3:0]  trial;

  assign trial = {remainder, quotient[13]};

  always_ff @(posedge clk) begin
    if (commit_start) begin
      quotient <= line_samples;
      remainder <= 3'd0;
      steps <= 4'd13;
    end else if (state == ACCESS_DIVIDE) begin
      steps <= steps - 4'd1;
      if (trial >= decim) begin
        remainder <= 3'(trial - decim);
        quotient <= {quotient[12:0], 1'b1};
      end else begin
        remainder <= trial[2:0];
        quotient <= {quotient[12:0], 1'b0};
      end
    end
  end

  // A set is valid when LINE_SAMPLES is a multiple of 4 * DECIM, that is
  // when the division leaves no remainder and a quotient divisible by 4.
  assign commit_valid = decim >= 4'd2 && decim <= 4'd8
                        && looks >= 3'd1 && looks <= 3'd6
                        && remainder == 3'd0 && quotient[1:0] == 2'd0
                        && quotient >= 14'd24 && quotient <= 14'd1024
                        && out_count != 16'd0 && out_count[1:0] == 2'd0;

  // COMMITTED SET
  logic commit_enable;
  logic commit_clk;

  assign commit_enable = rst || (state == ACCESS_CHECK && commit_valid);

  mld_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_enable),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (rst) begin
      committed <= CONFIG_RESET;
    end else begin
      committed.line_samples <= line_samples;
      committed.decim <= decim;
      committed.range_shift <= range_shift;
      committed.looks <= looks;
      committed.columns <= quotient[10:0];
      committed.out_count <= out_count;
      committed.out_shift <= out_shift;
      committed.base_pos <= base_pos;
      committed.base_step <= base_step;
      committed.base_accel <= base_accel;
    end
  end

  // CONTROL, STATUS AND ERRORS
  logic [ERR_COUNT-1:0] errors;
  logic [ERR_COUNT-1:0] errors_cleared;

  assign errors_cleared = (exec_write && hit_errors) ? req_wdata[ERR_COUNT-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      idle <= 1'b0;
      errors <= '0;
    end else begin
      if (exec_write && hit_ctrl) begin
        run <= req_wdata[0];
      end
      idle <= !run && unit_busy == 6'd0;
      errors <= (errors & ~errors_cleared) | err_pulse;
    end
  end

  // KERNEL WRITES
  // Idleness is tested in the cycle of the memory write. With RUN low no
  // line can start, so nothing can enter between the test and the write.
  logic kernel_refused;

  assign kw_en = exec_write && hit_kernel_hi && idle;
  assign kw_addr = req_addr[7:3];
  assign kw_data = {req_wdata[22:0], kernel_lo};
  assign kernel_refused = hit_kernel_hi && req_write && !idle;

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_data[0] = run;
    end
    if (hit_status) begin
      read_data[0] = idle;
      read_data[5:4] = 2'(LANES);
    end
    if (hit_errors) begin
      read_data[ERR_COUNT-1:0] = errors;
    end
    if (hit_line_samples) begin
      read_data[13:0] = line_samples;
    end
    if (hit_decim) begin
      read_data[3:0] = decim;
    end
    if (hit_range_shift) begin
      read_data[3:0] = range_shift;
    end
    if (hit_looks) begin
      read_data[2:0] = looks;
    end
    if (hit_out_count) begin
      read_data[15:0] = out_count;
    end
    if (hit_out_shift) begin
      read_data[4:0] = out_shift;
    end
    if (hit_pos_lo) begin
      read_data = base_pos[31:0];
    end
    if (hit_pos_hi) begin
      read_data[15:0] = base_pos[47:32];
    end
    if (hit_step_lo) begin
      read_data = base_step[31:0];
    end
    if (hit_step_hi) begin
      read_data[15:0] = base_step[47:32];
    end
    if (hit_accel_lo) begin
      read_data = base_accel[31:0];
    end
    if (hit_accel_hi) begin
      read_data[15:0] = base_accel[47:32];
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCESS_REARM;
      ack <= 1'b0;
      ack_err <= 1'b0;
      ack_rdata <= '0;
    end else begin
      case (state)
        ACCESS_REARM: begin
          if (!req_seen) begin
            state <= ACCESS_IDLE;
          end
        end

        ACCESS_IDLE: begin
          if (req_seen && !apb_rst) begin
            state <= ACCESS_EXEC;
          end
        end

        ACCESS_EXEC: begin
          if (commit_start) begin
            state <= ACCESS_DIVIDE;
          end else begin
            state <= ACCESS_DONE;
            ack <= 1'b1;
            ack_err <= !mapped || kernel_refused;
            ack_rdata <= req_write ? '0 : read_data;
          end
        end

        ACCESS_DIVIDE: begin
          if (steps == 4'd0) begin
            state <= ACCESS_CHECK;
          end
        end

        ACCESS_CHECK: begin
          state <= ACCESS_DONE;
          ack <= 1'b1;
          ack_err <= !commit_valid;
          ack_rdata <= '0;
        end

        default: begin
          if (!req_seen) begin
            state <= ACCESS_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
