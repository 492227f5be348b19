// APB3 bridge that carries each access to the core over a four-phase handshake.
module mld_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // RESETS AND SYNCHRONIZERS
  logic prst;
  logic core_rst;
  logic ack_seen;

  mld_reset_sync u_prst_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  mld_reset_sync u_core_rst_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  mld_sync u_ack_sync (
    .clk      (pclk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // HANDSHAKE
  // A request is raised only while the acknowledge of the last one is seen
  // low, and the request word is loaded on the same edge. The core reads it
  // only after its own synchronizer has seen the request.
  logic refused;                          // the access met a core reset before its request
  logic done;                             // pready before the reset gate
  logic start;

  assign start = psel && !done && !req && !refused && !ack_seen && !core_rst;

  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // RESPONSE
  // An access that sees a core reset before its request is raised answers
  // an error, even where the reset ends before its access phase. A core
  // reset seen during the handshake ends the access with an error.
  always_ff @(posedge pclk) begin
    if (prst) begin
      req <= 1'b0;
      refused <= 1'b0;
      done <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (done) begin
      done <= 1'b0;
    end else if (req && core_rst) begin
      req <= 1'b0;
      done <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end else if (req && ack_seen) begin
      req <= 1'b0;
      done <= 1'b1;
      pslverr <= ack_err;
      prdata <= ack_rdata;
    end else if (start) begin
      req <= 1'b1;
    end else if (refused && psel && penable) begin
      refused <= 1'b0;
      done <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end else if (psel && !req && core_rst) begin
      refused <= 1'b1;
    end
  end

  // Ready is held low for the whole of the bridge's own reset, including
  // its first cycle, before the registers have cleared.
  assign pready = done && !prst;

endmodule
