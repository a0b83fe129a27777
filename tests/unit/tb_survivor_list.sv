// Unit testbench of the candidate sort and survivor list against a stable-sort reference.
module tb_survivor_list;
  import beam_pkg::*;

  localparam int WIDTH = $bits(cand_t);

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  cand_t [3:0] in_cand;
  logic        srt_valid;
  logic        srt_first;
  logic        srt_last;
  cand_t [3:0] srt_cand;
  cand_t [K-1:0] entries;
  logic        done;

  always #5 clk = ~clk;

  candidate_sort u_sort (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_cand   (in_cand),
    .out_valid (srt_valid),
    .out_first (srt_first),
    .out_last  (srt_last),
    .out_cand  (srt_cand)
  );

  survivor_list u_list (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .grp_valid (srt_valid),
    .grp_first (srt_first),
    .grp_last  (srt_last),
    .grp_cand  (srt_cand),
    .entries   (entries),
    .done      (done)
  );

  // REFERENCE
  // The list must equal a stable sort by score of all valid candidates of the
  // period in arrival order, cut at K. With +wrong_ref the reference lets a
  // candidate pass an older entry of equal score, which the bench must catch.
  bit    wrong_ref;
  cand_t model_list [$];
  cand_t model_sorted [4];
  logic  model_done;
  logic  model_sort_valid;
  logic  stage_valid;
  logic  stage_first;
  logic  stage_last;
  cand_t stage_cand [4];
  int    errors;
  int    inserts;
  int    ties;
  int    full_lists;

  function automatic logic [16:0] sort_key(cand_t cand);
    return {cand.valid, ~cand.score[15], cand.score[14:0]};
  endfunction

  // Insert one candidate behind every element that is at least as good.
  function automatic void place(ref cand_t list [$], input cand_t cand, input bit passes_equal);
    int spot;
    spot = 0;
    while (spot < list.size()
           && (list[spot].score > cand.score || (list[spot].score == cand.score && !passes_equal))) begin
      spot++;
    end
    list.insert(spot, cand);
  endfunction

  function automatic void merge_group(input logic first, input cand_t group [4]);
    if (first) begin
      model_list.delete();
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (group[lane].valid) begin
        foreach (model_list[i]) begin
          if (model_list[i].score == group[lane].score) begin
            ties++;
          end
        end
        place(model_list, group[lane], wrong_ref);
      end
    end
    while (model_list.size() > K) begin
      void'(model_list.pop_back());
    end
    if (model_list.size() == K) begin
      full_lists++;
    end
  endfunction

  function automatic void sort_group(input cand_t group [4]);
    cand_t ordered [$];
    int spot;
    for (int lane = 0; lane < 4; lane++) begin
      spot = 0;
      while (spot < ordered.size() && sort_key(ordered[spot]) >= sort_key(group[lane])) begin
        spot++;
      end
      ordered.insert(spot, group[lane]);
    end
    for (int place = 0; place < 4; place++) begin
      model_sorted[place] = ordered[place];
    end
  endfunction

  // COMPARE DUT WITH REFERENCE
  task automatic check();
    if (done !== model_done) begin
      $display("MISS done: got %b, expected %b at %0t", done, model_done, $time);
      errors++;
    end
    if (srt_valid !== model_sort_valid) begin
      $display("MISS sort valid: got %b at %0t", srt_valid, $time);
      errors++;
    end
    if (model_sort_valid) begin
      for (int place = 0; place < 4; place++) begin
        if (srt_cand[place] !== model_sorted[place]) begin
          $display("MISS sort place %0d: got %h, expected %h at %0t", place, srt_cand[place], model_sorted[place], $time);
          errors++;
        end
      end
    end
    for (int p = 0; p < K; p++) begin
      if (p < model_list.size()) begin
        if (entries[p] !== model_list[p]) begin
          $display("MISS entry %0d: got %h, expected %h at %0t", p, entries[p], model_list[p], $time);
          errors++;
        end
      end else if (entries[p].valid !== 1'b0) begin
        $display("MISS entry %0d: valid, expected invalid at %0t", p, $time);
        errors++;
      end
    end
  endtask

  // STIMULUS
  int   score_span;
  int   valid_percent;
  int   gap_percent;
  int   period_length;
  int   period_left;
  logic period_open;
  logic pause;

  function automatic logic signed [15:0] random_score();
    case ($urandom_range(0, 19))
      0:       return 16'sh7fff;
      1:       return -16'sh8000;
      default: return 16'($signed($urandom_range(0, score_span)) - score_span / 2);
    endcase
  endfunction

  task automatic new_period();
    int span_pick;
    span_pick = $urandom_range(0, 3);
    score_span = span_pick == 0 ? 3 : span_pick == 1 ? 40 : span_pick == 2 ? 1000 : 65535;
    valid_percent = $urandom_range(0, 4) == 0 ? 0 : $urandom_range(30, 100);
    gap_percent = $urandom_range(0, 1) == 0 ? 0 : $urandom_range(5, 50);
    period_length = $urandom_range(0, 3) == 0 ? $urandom_range(1, 8) : $urandom_range(K / 4, 5 * K / 4 + 8);
    period_left = period_length;
  endtask

  // Flags and candidates in cycles without a group are random and must be ignored.
  task automatic drive_group();
    in_valid = 1'b0;
    in_first = 1'($urandom_range(0, 1));
    in_last = 1'($urandom_range(0, 1));
    for (int lane = 0; lane < 4; lane++) begin
      in_cand[lane] = cand_t'({$urandom(), $urandom()});
    end
    if (pause || (!period_open && $urandom_range(0, 99) < 30)) begin
      return;
    end
    if (period_open && $urandom_range(0, 99) < gap_percent) begin
      return;
    end
    in_first = !period_open;
    if (!period_open) begin
      new_period();
      period_open = 1'b1;
    end
    in_valid = 1'b1;
    in_last = 1'b0;
    period_left--;
    if (period_left == 0) begin
      in_last = 1'b1;
      period_open = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      in_cand[lane].valid = $urandom_range(0, 99) < valid_percent;
      in_cand[lane].score = random_score();
    end
  endtask

  // MAIN
  // At each falling edge the DUT is checked against the model, the next group
  // is driven, and the model steps over the coming rising edge.
  int cycles;
  int seed;
  int reset_at;

  task automatic step_model();
    model_done = stage_valid & stage_last;
    if (stage_valid) begin
      merge_group(stage_first, stage_cand);
      inserts++;
    end
    stage_valid = in_valid;
    stage_first = in_first;
    stage_last = in_last;
    for (int lane = 0; lane < 4; lane++) begin
      stage_cand[lane] = in_cand[lane];
    end
    sort_group(stage_cand);
  endtask

  task automatic reset_model();
    model_list.delete();
    model_done = 1'b0;
    stage_valid = 1'b0;
    stage_last = 1'b0;
    period_open = 1'b0;
  endtask

  task automatic hold_reset(int length);
    rst = 1'b1;
    for (int c = 0; c < length; c++) begin
      in_valid = 1'($urandom_range(0, 1));
      in_first = 1'($urandom_range(0, 1));
      in_last = 1'($urandom_range(0, 1));
      in_cand = (4 * WIDTH)'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      @(negedge clk);
    end
    rst = 1'b0;
    reset_model();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    wrong_ref = $test$plusargs("wrong_ref");
    void'($urandom(seed));
    errors = 0;
    inserts = 0;
    ties = 0;
    full_lists = 0;
    reset_at = cycles / 2;

    @(negedge clk);
    hold_reset(4);

    // A second reset lands in mid-period, after a few cycles without a group so
    // that only the reset opens the list's clock gate.
    for (int c = 0; c < cycles && errors <= 20; c++) begin
      pause = c >= reset_at - 3 && c < reset_at;
      if (c == reset_at) begin
        hold_reset(2);
      end
      model_sort_valid = stage_valid;
      check();
      drive_group();
      step_model();
      @(negedge clk);
    end

    $display("K %0d, inserts %0d, equal-score meetings %0d, full lists %0d, misses %0d",
             K, inserts, ties, full_lists, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "survivor list differs from the reference");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule

// Behavioural model of the kit's integrated clock gate, for simulation only.
/* verilator lint_off DECLFILENAME */
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
