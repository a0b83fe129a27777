// Two-port 128 x 64 beam memory, one fakeregfile_128x64 macro on one clock.
module regfile_128x64 (
  input  logic        clk,
  input  logic        test_mode,           // scan_mode: the macro stays idle
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,            // word read at the previous edge
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (rd_en & ~test_mode),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en & ~test_mode),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
