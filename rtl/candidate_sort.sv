// Registered stable sort of one group of four candidates, best first.
module candidate_sort
  import beam_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  cand_t [3:0] in_cand,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output cand_t [3:0] out_cand
);

  // SORT KEYS
  // Valid ranks above invalid, and the flipped sign bit lets the score compare unsigned.
  logic [16:0] key [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      key[lane] = {in_cand[lane].valid, ~in_cand[lane].score[15], in_cand[lane].score[14:0]};
    end
  end

  // PAIRWISE ORDER
  // A later lane goes ahead of an earlier one only with a strictly greater key,
  // so equal keys keep their lane order. All six compares run in parallel.
  logic [3:0] ahead [4];                  // ahead[i][j]: lane j leaves before lane i

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          ahead[i][j] = key[j] > key[i];
        end else if (j < i) begin
          ahead[i][j] = key[j] >= key[i];
        end
      end
    end
  end

  // RANK DECODE
  logic [3:0] pick [4];                   // pick[r][i]: lane i leaves at place r

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 4; r++) begin
        pick[r][i] = $countones(ahead[i]) == r;
      end
    end
  end

  // SELECT
  cand_t [3:0] sorted;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      sorted[r] = '0;
      for (int i = 0; i < 4; i++) begin
        sorted[r] = sorted[r] | ({$bits(cand_t){pick[r][i]}} & in_cand[i]);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
    end
  end

  for (genvar place = 0; place < 4; place++) begin : g_out
    always_ff @(posedge clk) begin
      if (rst) begin
        out_cand[place].valid <= 1'b0;
      end else begin
        out_cand[place].valid <= sorted[place].valid;
      end
    end

    always_ff @(posedge clk) begin
      out_cand[place].score <= sorted[place].score;
      out_cand[place].state <= sorted[place].state;
      out_cand[place].parent <= sorted[place].parent;
      out_cand[place].move <= sorted[place].move;
    end
  end

endmodule
