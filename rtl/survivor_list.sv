// Sorted survivor list that merges one sorted group of four candidates a cycle.
module survivor_list
  import beam_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           grp_valid,
  input  logic           grp_first,
  input  logic           grp_last,
  input  cand_t  [3:0]   grp_cand,
  output cand_t  [K-1:0] entries,
  output logic           done
);

  localparam int WIDTH = $bits(cand_t);
  localparam int BANKS = K / 4;           // entries share a clock gate in fours

  // ENTRY STATE
  logic   [K-1:0]            entry_valid;
  logic   [K-1:0][WIDTH-2:0] entry_payload;

  for (genvar p = 0; p < K; p++) begin : g_out
    assign entries[p] = {entry_valid[p], entry_payload[p]};
  end

  // COMPARE
  // Candidate j beats entry p when it is valid and strictly better, or when the
  // entry is invalid. A period's first group sees every entry as invalid.
  logic [K-1:0][3:0] beats;

  for (genvar p = 0; p < K; p++) begin : g_compare
    for (genvar j = 0; j < 4; j++) begin : g_cand
      assign beats[p][j] = grp_cand[j].valid
                         & (grp_first | ~entry_valid[p] | ($signed(grp_cand[j].score) > $signed(entries[p].score)));
    end
  end

  // SOURCE SELECT
  // Entry p-k moves to p when exactly k candidates beat it. Candidate j lands at
  // p when it beats entry p-j but not entry p-j-1. The candidates are sorted, so
  // the beats of one entry form a prefix and exactly one pick is high.
  logic [K-1:0][4:0] pick_entry;          // bit k: entry p-k
  logic [K-1:0][3:0] pick_cand;           // bit j: candidate j

  for (genvar p = 0; p < K; p++) begin : g_pick
    assign pick_entry[p][0] = ~beats[p][0];

    for (genvar k = 1; k < 4; k++) begin : g_shift
      if (p >= k) begin : g_on
        assign pick_entry[p][k] = beats[p-k][k-1] & ~beats[p-k][k];
      end else begin : g_off
        assign pick_entry[p][k] = 1'b0;
      end
    end

    if (p >= 4) begin : g_shift4
      assign pick_entry[p][4] = beats[p-4][3];
    end else begin : g_shift4_off
      assign pick_entry[p][4] = 1'b0;
    end

    for (genvar j = 0; j < 4; j++) begin : g_land
      if (p == j) begin : g_top
        assign pick_cand[p][j] = beats[0][j];
      end else if (p > j) begin : g_below
        assign pick_cand[p][j] = beats[p-j][j] & ~beats[p-j-1][j];
      end else begin : g_off
        assign pick_cand[p][j] = 1'b0;
      end
    end
  end

  // NEXT VALUES
  // Entries carried over into a new period lose their valid bit.
  logic [K-1:0]            next_valid;
  logic [K-1:0][WIDTH-2:0] next_payload;
  logic [K-1:0]            carried_valid;

  assign carried_valid = entry_valid & ~{K{grp_first}};

  for (genvar p = 0; p < K; p++) begin : g_next
    always_comb begin
      next_valid[p] = 1'b0;
      next_payload[p] = '0;

      for (int k = 0; k <= 4; k++) begin
        if (p >= k) begin
          next_valid[p] = next_valid[p] | (pick_entry[p][k] & carried_valid[p-k]);
          next_payload[p] = next_payload[p] | ({(WIDTH-1){pick_entry[p][k]}} & entry_payload[p-k]);
        end
      end

      for (int j = 0; j < 4; j++) begin
        next_valid[p] = next_valid[p] | (pick_cand[p][j] & grp_cand[j].valid);
        next_payload[p] = next_payload[p] | ({(WIDTH-1){pick_cand[p][j]}} & grp_cand[j][WIDTH-2:0]);
      end
    end
  end

  // REGISTERS
  // The list holds between groups. The gate enable includes the reset so that the
  // valid bits clear.
  logic             load;
  logic [BANKS-1:0] bank_clk;

  assign load = grp_valid | rst;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    logic [3:0]            valid_q;
    logic [3:0][WIDTH-2:0] payload_q;

    always_ff @(posedge bank_clk[b]) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= next_valid[4*b +: 4];
      end
    end

    always_ff @(posedge bank_clk[b]) begin
      payload_q <= next_payload[4*b +: 4];
    end

    assign entry_valid[4*b +: 4] = valid_q;
    assign entry_payload[4*b +: 4] = payload_q;
  end

  // PERIOD DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= grp_valid & grp_last;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && grp_valid) begin
      for (int p = 0; p < K; p++) begin
        assert ($onehot({pick_entry[p], pick_cand[p]}))
          else $error("survivor list: entry %0d has no single source", p);
      end
    end
  end

endmodule
