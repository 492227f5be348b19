// Sizes, settings and register map shared by the multilook detector units.
package mld_pkg;

  // SIZING
  parameter int LANES = 2;            // resampler lanes, 1 to 3

  // DATA WIDTHS
  parameter int SAMPLE_BITS = 32;     // I in 15:0, Q in 31:16
  parameter int COLUMN_BITS = 29;     // range output, held in a 32-bit slot
  parameter int WORD_COLUMNS = 4;
  parameter int LINE_WORDS = 256;
  parameter int POS_BITS = 48;        // two's complement, 32 fraction bits
  parameter int POS_FRACTION = 32;
  parameter int KERNEL_BITS = 46;
  parameter int KERNEL_PHASES = 32;
  parameter int RESULT_BITS = 16;

  // PIPELINE DEPTHS
  parameter int DETECT_LATENCY = 3;

  // ERROR BITS
  parameter int ERR_FRAMING = 0;
  parameter int ERR_LENGTH = 1;
  parameter int ERR_STEP = 2;
  parameter int ERR_RECORD = 3;
  parameter int ERR_COUNT = 4;

  // REGISTER MAP (byte addresses)
  parameter logic [11:0] ADDR_ID = 12'h000;
  parameter logic [11:0] ADDR_CTRL = 12'h004;
  parameter logic [11:0] ADDR_STATUS = 12'h008;
  parameter logic [11:0] ADDR_ERRORS = 12'h00C;
  parameter logic [11:0] ADDR_COMMIT = 12'h010;
  parameter logic [11:0] ADDR_LINE_SAMPLES = 12'h014;
  parameter logic [11:0] ADDR_DECIM = 12'h018;
  parameter logic [11:0] ADDR_RANGE_SHIFT = 12'h01C;
  parameter logic [11:0] ADDR_LOOKS = 12'h020;
  parameter logic [11:0] ADDR_OUT_COUNT = 12'h024;
  parameter logic [11:0] ADDR_OUT_SHIFT = 12'h028;
  parameter logic [11:0] ADDR_BASE_POS_LO = 12'h030;
  parameter logic [11:0] ADDR_BASE_POS_HI = 12'h034;
  parameter logic [11:0] ADDR_BASE_STEP_LO = 12'h038;
  parameter logic [11:0] ADDR_BASE_STEP_HI = 12'h03C;
  parameter logic [11:0] ADDR_BASE_ACCEL_LO = 12'h040;
  parameter logic [11:0] ADDR_BASE_ACCEL_HI = 12'h044;
  parameter logic [11:0] ADDR_KERNEL = 12'h800;   // 32 phases of two words, to 0x8FC

  parameter logic [31:0] ID_VALUE = 32'h4D4C_4401;

  // FRAME SETTINGS
  // A committed set is captured at a frame's first input beat and handed
  // from unit to unit with the frame-start flag.
  typedef struct packed {
    logic [13:0] line_samples;
    logic [3:0]  decim;
    logic [3:0]  range_shift;
    logic [2:0]  looks;
    logic [10:0] columns;             // line_samples / decim, worked out at commit
    logic [15:0] out_count;
    logic [4:0]  out_shift;
    logic [47:0] base_pos;
    logic [47:0] base_step;
    logic [47:0] base_accel;
  } mld_config_t;

  parameter mld_config_t CONFIG_RESET = '{
    line_samples: 14'd2048,
    decim:        4'd2,
    range_shift:  4'd0,
    looks:        3'd1,
    columns:      11'd1024,
    out_count:    16'd1024,
    out_shift:    5'd0,
    base_pos:     48'd0,
    base_step:    48'h0001_0000_0000,
    base_accel:   48'd0
  };

endpackage
