// Single-port 128 x 64 stay-score memory, one fakeram7_128x64 macro.
module sram_128x64 (
  input  logic         clk,
  input  logic         test_mode,          // scan_mode: the macro stays idle
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata              // word read at the previous edge
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ce & ~test_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
