// Logic that the saturation ECO adds to the released netlist, driven from the inverted outputs of its flops.
module mld_eco_saturation_cone (
  input  logic [1:0][37:0]  total_n,         // u_resample.u_lane[i].u_unit.total
  input  logic [4:0]        shift_n,         // u_resample.round_tag, bits 6:2
  input  logic [1:0]        round_lanes_n,   // u_resample.round_lanes
  input  logic              rst,             // u_rst_sync.stage2, whose inverted output is the core reset
  input  logic [2:0]        state_n,         // u_regs.state
  input  logic [11:2]       req_addr_n,      // u_apb.req_addr
  input  logic              req_write_n,     // u_apb.req_write
  input  logic              req_wdata_n,     // u_apb.req_wdata[4]
  input  logic              saturation_n,    // u_resample.err_saturation, added
  input  logic              error_n,         // u_regs.errors[4], added
  output logic              saturation_next,
  output logic              error_next,
  output logic              read_error       // ORed into the next state of u_regs.ack_rdata[4]
);

  // UPPER CLAMP OF EACH LANE
  logic [1:0]  above;

  for (genvar i = 0; i < 2; i++) begin : u_lane
    logic signed [37:0]  scaled;

    assign scaled = $signed(~total_n[i]) >>> ~shift_n;
    assign above[i] = !scaled[37] && (|scaled[36:17] || &scaled[16:0]);
  end

  assign saturation_next = !rst && |(~round_lanes_n & above);

  // ERRORS BIT 4
  logic  hit_errors;
  logic  exec;
  logic  cleared;

  assign hit_errors = ~req_addr_n == 10'h003;
  assign exec = ~state_n == 3'd2;
  assign cleared = exec && !req_write_n && hit_errors && !req_wdata_n;

  assign error_next = !rst && ((!error_n && !cleared) || !saturation_n);

  // READ DATA
  // A read of ERRORS found bit 4 at 0 in release 1.0, since no other register answers there.
  assign read_error = !rst && exec && req_write_n && hit_errors && !error_n;

endmodule
