// Single-port 256 x 256 backpointer memory, one fakeram7_256x256 macro.
module sram_256x256 (
  input  logic         clk,
  input  logic         test_mode,          // scan_mode: the macro stays idle
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata              // word read at the previous edge
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce & ~test_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
