// Multilook detector and ground-range resampler with its pass-through stages.
module mld_top
  import mld_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // SLC INPUT
  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tuser,

  // LINE PARAMETERS
  input  logic [63:0]   lp_data,
  input  logic          lp_valid,
  output logic          lp_ready,

  // RESULTS
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic          m_axis_tuser,

  // PASS-THROUGH
  input  logic [511:0]  pt_in_data,
  input  logic          pt_in_valid,
  output logic [511:0]  pt_out_data,
  output logic          pt_out_valid,

  // APB
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // SCAN
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

  // CORE RESETS
  logic rst;
  logic apb_rst;

  mld_reset_sync u_rst_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (rst)
  );

  mld_reset_sync u_apb_rst_sync (
    .clk     (clk),
    .rst_n   (presetn),
    .rst     (apb_rst)
  );

  // CONFIGURATION
  logic         req;
  logic [11:0]  req_addr;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_err;

  mld_apb u_apb (
    .pclk      (pclk),
    .presetn   (presetn),
    .rst_n     (rst_n),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_err   (ack_err)
  );

  logic                    run;
  mld_config_t             committed;
  logic [5:0]              unit_busy;
  logic                    kw_en;
  logic [4:0]              kw_addr;
  logic [KERNEL_BITS-1:0]  kw_data;
  logic [ERR_COUNT-1:0]    err_pulse;

  mld_regs u_regs (
    .clk       (clk),
    .rst       (rst),
    .apb_rst   (apb_rst),
    .scan_en   (scan_en),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_err   (ack_err),
    .run       (run),
    .committed (committed),
    .unit_busy (unit_busy),
    .kw_en     (kw_en),
    .kw_addr   (kw_addr),
    .kw_data   (kw_data),
    .err_pulse (err_pulse)
  );

  // SLC INPUT
  logic                beat_valid;
  logic [3:0][31:0]    beat_data;
  logic                beat_sof;
  logic                beat_eol;
  mld_config_t         frame_cfg;
  logic                buf_release;

  mld_slc_in u_slc_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .run           (run),
    .committed     (committed),
    .buf_release   (buf_release),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sof      (beat_sof),
    .beat_eol      (beat_eol),
    .frame_cfg     (frame_cfg),
    .busy          (unit_busy[0]),
    .err_framing   (err_pulse[ERR_FRAMING]),
    .err_length    (err_pulse[ERR_LENGTH])
  );

  // DETECTORS
  logic [3:0]          power_valid;
  logic [3:0][31:0]    power;
  logic [3:0]          power_sof;
  logic [3:0]          power_eol;

  for (genvar lane = 0; lane < 4; lane++) begin : u_detect
    mld_detect u_unit (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (beat_valid),
      .in_sample  (beat_data[lane]),
      .in_sof     (beat_sof),
      .in_eol     (beat_eol),
      .out_valid  (power_valid[lane]),
      .out_power  (power[lane]),
      .out_sof    (power_sof[lane]),
      .out_eol    (power_eol[lane])
    );
  end

  // RANGE
  logic                range_valid;
  logic [3:0][31:0]    range_word;
  logic                range_sof;
  logic                range_eol;
  mld_config_t         range_cfg;

  mld_range u_range (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (power_valid[0]),
    .in_power  (power),
    .in_sof    (power_sof[0]),
    .in_eol    (power_eol[0]),
    .cfg_in    (frame_cfg),
    .out_valid (range_valid),
    .out_word  (range_word),
    .out_sof   (range_sof),
    .out_eol   (range_eol),
    .cfg_out   (range_cfg),
    .busy      (unit_busy[1])
  );

  // AZIMUTH MULTILOOK
  logic                az_valid;
  logic [7:0]          az_addr;
  logic [3:0][31:0]    az_word;
  logic                az_sof;
  logic                az_eol;
  mld_config_t         az_cfg;

  mld_azimuth u_azimuth (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (range_valid),
    .in_word   (range_word),
    .in_sof    (range_sof),
    .in_eol    (range_eol),
    .cfg_in    (range_cfg),
    .out_valid (az_valid),
    .out_addr  (az_addr),
    .out_word  (az_word),
    .out_sof   (az_sof),
    .out_eol   (az_eol),
    .out_cfg   (az_cfg),
    .busy      (unit_busy[2])
  );

  // RESAMPLER AND GEOMETRY
  logic                          line_start;
  logic                          line_first;
  mld_config_t                   line_cfg;
  logic                          pos_valid;
  logic [LANES-1:0][POS_BITS-1:0] pos;
  logic                          pos_last;
  logic                          pos_ready;
  logic [LANES-1:0]              res_valid;
  logic [LANES-1:0][15:0]        res_data;
  logic                          res_sof;
  logic                          res_eol;
  logic                          res_ready;

  mld_resample u_resample (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (az_valid),
    .in_addr     (az_addr),
    .in_word     (az_word),
    .in_sof      (az_sof),
    .in_eol      (az_eol),
    .in_cfg      (az_cfg),
    .buf_release (buf_release),
    .kw_en       (kw_en),
    .kw_addr     (kw_addr),
    .kw_data     (kw_data),
    .line_start  (line_start),
    .line_first  (line_first),
    .line_cfg    (line_cfg),
    .pos_valid   (pos_valid),
    .pos         (pos),
    .pos_last    (pos_last),
    .pos_ready   (pos_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_sof     (res_sof),
    .res_eol     (res_eol),
    .res_ready   (res_ready),
    .busy        (unit_busy[3])
  );

  mld_geometry u_geometry (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lp_data    (lp_data),
    .lp_valid   (lp_valid),
    .lp_ready   (lp_ready),
    .line_start (line_start),
    .line_first (line_first),
    .line_cfg   (line_cfg),
    .pos_valid  (pos_valid),
    .pos        (pos),
    .pos_last   (pos_last),
    .pos_ready  (pos_ready),
    .err_step   (err_pulse[ERR_STEP]),
    .err_record (err_pulse[ERR_RECORD]),
    .busy       (unit_busy[4])
  );

  // OUTPUT
  mld_out u_out (
    .clk           (clk),
    .rst           (rst),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_sof       (res_sof),
    .res_eol       (res_eol),
    .res_ready     (res_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .busy          (unit_busy[5])
  );

  // PASS-THROUGH
  mld_passthru u_passthru (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

endmodule
