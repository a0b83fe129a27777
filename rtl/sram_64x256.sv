// Single-port 64 x 256 score memory, one fakeram7_64x256 macro.
module sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,          // scan_mode: the macro stays idle
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata              // word read at the previous edge
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce & ~test_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
