// Four-phase register port on clk_reg, handing each access to the core domain.
module register_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        req_int,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_sync,
  input  logic [31:0] rdata_core
);

  logic rst_late;                         // rst one cycle later
  logic start;
  logic finish;
  logic request_enable;
  logic request_clk;
  logic rdata_enable;
  logic rdata_clk;
  logic req_clk;
  logic ack_clk;
  logic ack_drop;

  // HANDSHAKE
  // After a reset, new requests wait one more cycle. A request cut by the
  // reset can still have its acknowledge inside the synchroniser, and a new
  // request must not take it for its own.
  always_ff @(posedge clk) begin
    rst_late <= rst;
  end

  assign start  = reg_req && !reg_ack && !req_int && !ack_sync && !rst_late;
  assign finish = req_int && ack_sync;

  assign ack_drop = !reg_req && !ack_sync;

  clock_gate u_req_gate (
    .clk         (clk),
    .enable      (start || finish || rst),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_int <= !rst && start;
  end

  clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (finish || ack_drop || rst),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    reg_ack <= !rst && finish;
  end

  // REQUEST BUS
  assign request_enable = start;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= reg_write;
    req_addr  <= reg_addr;
    req_wdata <= reg_wdata;
  end

  // READ DATA
  assign rdata_enable = finish || rst;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_core;
    end
  end

endmodule
