// Control, status and counter registers in the clk_core domain.
module register_block
  import beam_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_sync,
  input  logic        req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] req_addr,           // bits 1:0 ignored
  input  logic [31:0] req_wdata,          // bits 31:16 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack_core,
  output logic [31:0] rdata_core,
  output logic [15:0] margin,
  input  logic        step_done,
  input  logic        bases_valid,
  input  logic [5:0]  bases_count,
  input  logic        chunk_done,
  input  logic [1:0]  discarding,
  input  logic [3:0]  ctx_held
);

  // WORD ADDRESSES
  localparam logic [13:0] WORD_PARAMS  = 14'd0;
  localparam logic [13:0] WORD_MARGIN  = 14'd1;
  localparam logic [13:0] WORD_STATUS  = 14'd2;
  localparam logic [13:0] WORD_STEPS   = 14'd3;
  localparam logic [13:0] WORD_BASES   = 14'd4;
  localparam logic [13:0] WORD_CHUNKS  = 14'd5;
  localparam logic [13:0] WORD_CONTROL = 14'd6;

  localparam logic [15:0] MARGIN_FLOOR = 16'd128;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(PERIOD), 8'(K)};

  logic [13:0] word;
  logic        access;
  logic        write_margin;
  logic        clear;
  logic [31:0] steps;
  logic [31:0] bases;
  logic [31:0] chunks;
  logic [31:0] read_value;

  // ACCESS
  assign word         = req_addr[15:2];
  assign access       = req_sync && !ack_core && !rst;
  assign write_margin = access && req_write && word == WORD_MARGIN;
  assign clear        = access && req_write && word == WORD_CONTROL && req_wdata[0];

  // The acknowledge is not cleared by rst while the request is still high.
  // An access acknowledged before a core reset is then not made again after
  // it, and rst only holds back an access that has not been made.
  logic ack_clk;

  clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (!req_sync || !rst),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_core <= req_sync;
  end

  // MARGIN
  logic margin_enable;
  logic margin_clk;

  assign margin_enable = write_margin || rst;

  clock_gate u_margin_gate (
    .clk         (clk),
    .enable      (margin_enable),
    .test_enable (scan_en),
    .gated_clk   (margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    if (rst || req_wdata[15:0] < MARGIN_FLOOR) begin
      margin <= MARGIN_FLOOR;
    end else begin
      margin <= req_wdata[15:0];
    end
  end

  // COUNTERS
  logic steps_enable;
  logic steps_clk;
  logic bases_enable;
  logic bases_clk;
  logic chunks_enable;
  logic chunks_clk;

  assign steps_enable  = step_done || clear || rst;
  assign bases_enable  = bases_valid || clear || rst;
  assign chunks_enable = chunk_done || clear || rst;

  clock_gate u_steps_gate (
    .clk         (clk),
    .enable      (steps_enable),
    .test_enable (scan_en),
    .gated_clk   (steps_clk)
  );

  clock_gate u_bases_gate (
    .clk         (clk),
    .enable      (bases_enable),
    .test_enable (scan_en),
    .gated_clk   (bases_clk)
  );

  clock_gate u_chunks_gate (
    .clk         (clk),
    .enable      (chunks_enable),
    .test_enable (scan_en),
    .gated_clk   (chunks_clk)
  );

  always_ff @(posedge steps_clk) begin
    if (rst || clear) begin
      steps <= '0;
    end else begin
      steps <= steps + 32'd1;
    end
  end

  always_ff @(posedge bases_clk) begin
    if (rst || clear) begin
      bases <= '0;
    end else begin
      bases <= bases + 32'(bases_count);
    end
  end

  always_ff @(posedge chunks_clk) begin
    if (rst || clear) begin
      chunks <= '0;
    end else begin
      chunks <= chunks + 32'd1;
    end
  end

  // READ DATA
  always_comb begin
    case (word)
      WORD_PARAMS: read_value = PARAMS_VALUE;
      WORD_MARGIN: read_value = {16'd0, margin};
      WORD_STATUS: read_value = {26'd0, ctx_held, discarding};
      WORD_STEPS:  read_value = steps;
      WORD_BASES:  read_value = bases;
      WORD_CHUNKS: read_value = chunks;
      default:     read_value = '0;
    endcase
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // A write returns zero.
  always_ff @(posedge rdata_clk) begin
    if (req_write) begin
      rdata_core <= '0;
    end else begin
      rdata_core <= read_value;
    end
  end

endmodule
