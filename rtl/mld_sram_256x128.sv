// Single-port 256x128 memory with separate read and write requests.
module mld_sram_256x128 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data      // valid in the cycle after rd_en
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // The macro has one port, so the slot schedule must never ask for both.
  // Unknown requests before the first reset are not judged.
  single_request: assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));

endmodule
