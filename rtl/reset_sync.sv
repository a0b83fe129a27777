// Reset synchroniser: asserts and releases the domain reset two edges after the pin.
module reset_sync (
  input  logic clk,
  input  logic rst_n,                     // pin, asynchronous
  output logic rst                        // synchronous, active high
);

  logic rst_n_meta;
  logic rst_n_sync;

  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n;
    rst_n_sync <= rst_n_meta;
  end

  assign rst = !rst_n_sync;

endmodule
