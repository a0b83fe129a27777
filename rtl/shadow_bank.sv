// Copy of a finished list, drained to the backpointer and beam memories.
module shadow_bank
  import beam_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // COPY
  input  logic                       copy,
  input  cand_t              [K-1:0] list_entries,
  input  logic                       copy_slot,
  input  logic                 [6:0] copy_row,

  // BACKPOINTER WRITE
  input  logic                       bp_hold,
  output logic                       bp_wr_en,
  output logic                 [7:0] bp_wr_addr,
  output logic        [ROW_BITS-1:0] bp_wr_data,

  // BEAM WRITE
  output logic                 [1:0] beam_wr_en,
  output logic                 [5:0] beam_wr_addr,
  output logic                [63:0] beam_wr_data,
  output logic                       beam_done,
  output logic                       beam_done_slot,

  // SLOT BEST
  output logic signed         [15:0] best [2]
);

  localparam logic [5:0] LAST_WORD = 6'(BEAM_WORDS - 1);

  // CONTROL
  logic       row_pending;                // copied, backpointer row not written
  logic       draining;                   // beam words being written
  logic [5:0] word;
  logic       last_word;
  logic       busy;

  // A copy is taken in the cycle of beam_done, since the last word has
  // already left the shift register by then.
  assign last_word = word == LAST_WORD;
  assign busy = row_pending || (draining && !last_word);

  // The write is a flop that samples the hold a cycle ahead, to keep the
  // traceback's conflict logic out of the macros' enable path. A hold that has
  // dropped cannot return, because jobs are pushed only at this write.
  always_ff @(posedge clk) begin
    if (rst) begin
      bp_wr_en <= 1'b0;
    end else begin
      bp_wr_en <= row_pending && !bp_hold && !bp_wr_en;
    end
  end

  logic pending_clk;
  logic draining_clk;
  logic word_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (copy || bp_wr_en || rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    row_pending <= !rst && copy;
  end

  clock_gate u_draining_gate (
    .clk         (clk),
    .enable      (bp_wr_en || (draining && last_word) || rst),
    .test_enable (scan_en),
    .gated_clk   (draining_clk)
  );

  always_ff @(posedge draining_clk) begin
    draining <= !rst && bp_wr_en;
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (bp_wr_en || draining || rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst || bp_wr_en) begin
      word <= '0;
    end else begin
      word <= word + 1'b1;
    end
  end

  // DESCRIPTOR
  logic       descriptor_clk;
  logic       slot;
  logic [6:0] row;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (copy || rst),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    slot <= copy_slot;
    row <= copy_row;
  end

  // BACKPOINTER ROW
  // One gate per word pair keeps each gated branch local to its entries.
  logic [K-1:0][9:0] links;

  for (genvar pair = 0; pair < BEAM_WORDS; pair++) begin : g_links
    logic            links_clk;
    logic [1:0][9:0] held;

    clock_gate u_links_gate (
      .clk         (clk),
      .enable      (copy || rst),
      .test_enable (scan_en),
      .gated_clk   (links_clk)
    );

    always_ff @(posedge links_clk) begin
      held[0] <= {list_entries[2 * pair].parent, list_entries[2 * pair].move};
      held[1] <= {list_entries[2 * pair + 1].parent, list_entries[2 * pair + 1].move};
    end

    assign links[2 * pair] = held[0];
    assign links[2 * pair + 1] = held[1];
  end

  assign bp_wr_addr = {slot, row};
  assign bp_wr_data = ROW_BITS'(links);

  // BEAM SHIFT REGISTER
  // Entries move down two places a drain cycle, so words leave from entries
  // 0 and 1 in order.
  hyp_t [K-1:0] beam;

  for (genvar pair = 0; pair < BEAM_WORDS; pair++) begin : g_beam
    logic       beam_clk;
    hyp_t [1:0] next;
    hyp_t [1:0] held;

    clock_gate u_beam_gate (
      .clk         (clk),
      .enable      (copy || draining || rst),
      .test_enable (scan_en),
      .gated_clk   (beam_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int ENTRY = 2 * pair + half;
      hyp_t copied;

      assign copied = '{
        valid: list_entries[ENTRY].valid,
        score: list_entries[ENTRY].score,
        state: list_entries[ENTRY].state
      };

      if (pair < BEAM_WORDS - 1) begin : g_shifted
        assign next[half] = copy ? copied : beam[ENTRY + 2];
      end else begin : g_tail
        assign next[half] = copied;
      end
    end

    always_ff @(posedge beam_clk) begin
      held <= next;
    end

    assign beam[2 * pair] = held[0];
    assign beam[2 * pair + 1] = held[1];
  end

  assign beam_wr_en = {draining && slot, draining && !slot};
  assign beam_wr_addr = word;
  assign beam_wr_data = {5'b0, beam[1], 5'b0, beam[0]};
  assign beam_done = draining && last_word;
  assign beam_done_slot = slot;

  // SLOT BEST
  for (genvar best_slot = 0; best_slot < 2; best_slot++) begin : g_best
    logic               best_clk;
    logic signed [15:0] held;

    clock_gate u_best_gate (
      .clk         (clk),
      .enable      ((copy && copy_slot == best_slot) || rst),
      .test_enable (scan_en),
      .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= list_entries[0].score;
      end
    end

    assign best[best_slot] = held;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && copy) begin
      assert (!busy)
        else $error("shadow bank copied while still draining");
    end
  end

endmodule
