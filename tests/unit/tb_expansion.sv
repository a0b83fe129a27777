// Unit testbench of the expansion against a model of the decoding rules.
module tb_expansion;
  import beam_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_seen = 1'b1;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_seen <= rst;
  end

  // DEVICE
  logic                start = 1'b0;
  logic                start_slot = 1'b0;
  logic                start_bank = 1'b0;
  logic                start_first = 1'b0;
  logic         [15:0] start_margin = '0;
  logic signed  [15:0] start_best = '0;
  logic                idle;
  logic                step_release;
  logic                release_slot;
  logic          [1:0] beam_rd_en;
  logic          [5:0] beam_rd_addr;
  logic         [63:0] beam_rd_data [2];
  logic                sc_rd_en;
  logic                sc_rd_slot;
  logic                sc_rd_bank;
  logic          [6:0] mv_rd_addr;
  logic          [6:0] st_rd_addr;
  logic        [255:0] mv_rd_data;
  logic         [63:0] st_rd_data;
  logic                grp_valid;
  logic                grp_first;
  logic                grp_last;
  cand_t         [3:0] grp_cand;

  expansion dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .start_slot   (start_slot),
    .start_bank   (start_bank),
    .start_first  (start_first),
    .start_margin (start_margin),
    .start_best   (start_best),
    .idle         (idle),
    .step_release (step_release),
    .release_slot (release_slot),
    .beam_rd_en   (beam_rd_en),
    .beam_rd_addr (beam_rd_addr),
    .beam_rd_data (beam_rd_data),
    .sc_rd_en     (sc_rd_en),
    .sc_rd_slot   (sc_rd_slot),
    .sc_rd_bank   (sc_rd_bank),
    .mv_rd_addr   (mv_rd_addr),
    .st_rd_addr   (st_rd_addr),
    .mv_rd_data   (mv_rd_data),
    .st_rd_data   (st_rd_data),
    .grp_valid    (grp_valid),
    .grp_first    (grp_first),
    .grp_last     (grp_last),
    .grp_cand     (grp_cand)
  );

  // MEMORIES
  // Data outside a read cycle is random, so a late or missing read shows up.
  logic [63:0]  beam_mem [2][BEAM_WORDS];
  logic [255:0] moves_mem [2][2][128];
  logic [63:0]  stays_mem [2][2][128];

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32 * part +: 32] = $urandom;
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (beam_rd_en[slot]) begin
        beam_rd_data[slot] <= beam_mem[slot][beam_rd_addr];
      end else begin
        beam_rd_data[slot] <= {$urandom, $urandom};
      end
    end
    if (sc_rd_en) begin
      mv_rd_data <= moves_mem[sc_rd_slot][sc_rd_bank][mv_rd_addr];
      st_rd_data <= stays_mem[sc_rd_slot][sc_rd_bank][st_rd_addr];
    end else begin
      mv_rd_data <= random_wide();
      st_rd_data <= {$urandom, $urandom};
    end
  end

  function automatic logic signed [15:0] random_score();
    case ($urandom_range(0, 5))
      0: return 16'sh7fff - 16'($urandom_range(0, 200));
      1: return 16'sh8000 + 16'($urandom_range(0, 200));
      2: return 16'($urandom);
      default: return 16'(int'($urandom_range(0, 1200)) - 1000);
    endcase
  endfunction

  function automatic logic [7:0] random_transition();
    case ($urandom_range(0, 7))
      0: return 8'h80;
      1: return 8'h7f;
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic fill_memories();
    for (int slot = 0; slot < 2; slot++) begin
      for (int word = 0; word < BEAM_WORDS; word++) begin
        hyp_t low;
        hyp_t high;
        low = '{valid: $urandom_range(0, 3) != 0, score: random_score(), state: 10'($urandom)};
        high = '{valid: $urandom_range(0, 3) != 0, score: random_score(), state: 10'($urandom)};
        beam_mem[slot][word] = {5'($urandom), high, 5'($urandom), low};
      end
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 128; word++) begin
          for (int byte_index = 0; byte_index < 32; byte_index++) begin
            moves_mem[slot][bank][word][8 * byte_index +: 8] = random_transition();
          end
          for (int byte_index = 0; byte_index < 8; byte_index++) begin
            stays_mem[slot][bank][word][8 * byte_index +: 8] = random_transition();
          end
        end
      end
    end
  endtask

  // REFERENCE
  typedef struct packed {
    logic       first;
    logic       last;
    cand_t [3:0] cand;
  } group_t;

  typedef struct packed {
    logic       slot;
    logic [5:0] addr;
  } beam_read_t;

  typedef struct packed {
    logic       slot;
    logic       bank;
    logic [6:0] moves_addr;
    logic [6:0] stays_addr;
    logic       last;
  } score_read_t;

  group_t      expected_groups [$];
  beam_read_t  expected_beam [$];
  score_read_t expected_scores [$];
  int          period_starts [$];

  function automatic logic signed [15:0] saturate(input int value);
    if (value > 32767) begin
      return 16'sh7fff;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  function automatic cand_t make_cand(input hyp_t hyp, input int rebased, input logic [7:0] transition,
                                      input logic [15:0] margin, input logic [9:0] state,
                                      input int parent, input logic [2:0] move);
    cand_t cand;
    cand.score = saturate(rebased + int'($signed(transition)));
    cand.valid = hyp.valid && int'(cand.score) >= -int'(margin);
    cand.state = state;
    cand.parent = 7'(parent);
    cand.move = move;
    return cand;
  endfunction

  task automatic expect_period(input logic slot, input logic bank, input logic first,
                               input logic [15:0] margin, input logic signed [15:0] best);
    hyp_t hyps [K];
    int   rebased [K];
    int   base;

    base = first ? 0 : int'(best);
    for (int index = 0; index < K; index++) begin
      if (first) begin
        hyps[index] = '{valid: 1'b1, score: 16'sd0, state: 10'((index * 1024) / K)};
      end else begin
        hyps[index] = beam_mem[slot][index / 2][32 * (index % 2) +: 27];
      end
      rebased[index] = int'(saturate(int'(hyps[index].score) - base));
    end

    if (!first) begin
      for (int word = 0; word < BEAM_WORDS; word++) begin
        expected_beam.push_back('{slot: slot, addr: 6'(word)});
      end
    end

    for (int index = 0; index < K; index++) begin
      expected_scores.push_back('{slot: slot, bank: bank, moves_addr: hyps[index].state[7:1],
                                  stays_addr: hyps[index].state[9:3], last: index == K - 1});
    end

    for (int group = 0; group < GROUPS; group++) begin
      group_t stays;
      stays.first = group == 0;
      stays.last = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        int          index;
        logic [9:0]  state;
        logic [7:0]  transition;
        index = 4 * group + lane;
        state = hyps[index].state;
        transition = stays_mem[slot][bank][state[9:3]][8 * state[2:0] +: 8];
        stays.cand[lane] = make_cand(hyps[index], rebased[index], transition, margin, state,
                                     index, 3'b000);
      end
      expected_groups.push_back(stays);

      for (int member = 0; member < 4; member++) begin
        group_t     moves;
        int         index;
        logic [9:0] state;
        logic [31:0] lane_scores;
        index = 4 * group + member;
        state = hyps[index].state;
        lane_scores = moves_mem[slot][bank][state[7:1]][32 * {state[9:8], state[0]} +: 32];
        moves.first = 1'b0;
        moves.last = group == GROUPS - 1 && member == 3;
        for (int base_code = 0; base_code < 4; base_code++) begin
          moves.cand[base_code] = make_cand(hyps[index], rebased[index],
                                            lane_scores[8 * base_code +: 8], margin,
                                            {state[7:0], 2'(base_code)}, index,
                                            {1'b1, 2'(base_code)});
        end
        expected_groups.push_back(moves);
      end
    end
  endtask

  // MONITOR
  int  errors = 0;
  int  latency = -1;
  int  groups_seen = 0;
  int  periods_seen = 0;
  int  release_due = 0;
  logic release_due_slot;
  logic in_period = 1'b0;
  int  last_group_cycle = -10;
  int  last_start = -1000;

  task automatic miss(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISS cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      if (rst_seen && (grp_valid || sc_rd_en || step_release || beam_rd_en != '0 || !idle)) begin
        miss("activity during reset");
      end
    end else begin
      // Beam reads
      if (beam_rd_en == 2'b11) begin
        miss("both beam memories read");
      end
      if (beam_rd_en != '0) begin
        if (expected_beam.size() == 0) begin
          miss("unexpected beam read");
        end else begin
          beam_read_t want;
          want = expected_beam.pop_front();
          if (beam_rd_en[want.slot] != 1'b1 || beam_rd_addr != want.addr) begin
            miss($sformatf("beam read slot %0d word %0d, expected slot %0d word %0d",
                           beam_rd_en[1], beam_rd_addr, want.slot, want.addr));
          end
        end
      end

      // Score reads and release
      if (step_release != (release_due == cycle)) begin
        miss($sformatf("step_release %0d, expected %0d", step_release, release_due == cycle));
      end else if (step_release && release_slot != release_due_slot) begin
        miss("release of the wrong slot");
      end
      if (sc_rd_en) begin
        if (expected_scores.size() == 0) begin
          miss("unexpected score read");
        end else begin
          score_read_t want;
          want = expected_scores.pop_front();
          if (sc_rd_slot != want.slot || sc_rd_bank != want.bank
              || mv_rd_addr != want.moves_addr || st_rd_addr != want.stays_addr) begin
            miss($sformatf("score read %0d/%0d %0d %0d, expected %0d/%0d %0d %0d",
                           sc_rd_slot, sc_rd_bank, mv_rd_addr, st_rd_addr,
                           want.slot, want.bank, want.moves_addr, want.stays_addr));
          end
          if (want.last) begin
            release_due <= cycle + 1;
            release_due_slot <= want.slot;
          end
        end
      end

      // Groups
      if (grp_valid) begin
        if (expected_groups.size() == 0) begin
          miss("unexpected group");
        end else begin
          group_t want;
          want = expected_groups.pop_front();
          if (grp_first != want.first || grp_last != want.last) begin
            miss($sformatf("group %0d flags %0d%0d, expected %0d%0d", groups_seen,
                           grp_first, grp_last, want.first, want.last));
          end
          for (int lane = 0; lane < 4; lane++) begin
            if (grp_cand[lane] != want.cand[lane]) begin
              miss($sformatf("group %0d lane %0d: %h, expected %h", groups_seen, lane,
                             grp_cand[lane], want.cand[lane]));
            end
          end
          if (want.first) begin
            int started;
            started = period_starts.pop_front();
            if (latency < 0) begin
              latency = cycle - started;
            end else if (cycle - started != latency) begin
              miss($sformatf("latency %0d, first period had %0d", cycle - started, latency));
            end
          end else if (last_group_cycle != cycle - 1) begin
            miss("gap inside a period");
          end
          if (want.last) begin
            periods_seen++;
          end
        end
        groups_seen++;
        last_group_cycle <= cycle;
      end

      // Idle exactly one period after a start
      if (cycle > last_start && cycle < last_start + PERIOD && idle) begin
        miss("idle inside a period");
      end
      if (cycle == last_start + PERIOD && !idle) begin
        miss("not idle at the end of a period");
      end
      if (start) begin
        if (!idle) begin
          miss("start while not idle");
        end
        last_start <= cycle;
      end
    end
  end

  // STIMULUS
  int seed = 1;
  int epochs = 4;
  int back_to_back = 0;

  task automatic run_period(input logic slot, input logic first, input int gap);
    logic               bank;
    logic        [15:0] margin;
    logic signed [15:0] best;

    bank = 1'($urandom);
    case ($urandom_range(0, 5))
      0: margin = 16'd128;
      1: margin = 16'hffff;
      2: margin = 16'd32768 + 16'($urandom_range(0, 300));
      3: margin = 16'd32767 - 16'($urandom_range(0, 300));
      default: margin = 16'($urandom_range(128, 3000));
    endcase
    best = random_score();

    while (!idle) @(negedge clk);
    repeat (gap) @(negedge clk);
    if (cycle == last_start + PERIOD) begin
      back_to_back++;
    end
    start = 1'b1;
    start_slot = slot;
    start_bank = bank;
    start_first = first;
    start_margin = margin;
    start_best = first ? 16'($urandom) : best;
    expect_period(slot, bank, first, margin, best);
    period_starts.push_back(cycle);
    @(negedge clk);
    start = 1'b0;
    start_slot = 1'($urandom);
    start_bank = 1'($urandom);
    start_first = 1'($urandom);
    start_margin = 16'($urandom);
    start_best = 16'($urandom);
  endtask

  task automatic drain();
    repeat (PERIOD + 40) @(negedge clk);
    if (expected_groups.size() != 0 || expected_scores.size() != 0 || expected_beam.size() != 0) begin
      miss($sformatf("left over: %0d groups, %0d score reads, %0d beam reads",
                     expected_groups.size(), expected_scores.size(), expected_beam.size()));
    end
  endtask

  initial begin
    int periods;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("epochs=%d", epochs));
    void'($urandom(seed));
    fill_memories();

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!idle) begin
      miss("not idle after reset");
    end

    // Back-to-back and spaced periods, both slots
    periods = 0;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      for (int step = 0; step < 12; step++) begin
        int gap;
        gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 30) : 0;
        run_period(1'(step), $urandom_range(0, 3) == 0, gap);
        periods++;
      end
      drain();
      fill_memories();
    end

    // Core reset in mid-period
    run_period(1'b0, 1'b0, 0);
    repeat ($urandom_range(3, PERIOD - 1)) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    expected_groups.delete();
    expected_scores.delete();
    expected_beam.delete();
    period_starts.delete();
    release_due = 0;
    last_start = -1000;
    @(negedge clk);
    if (!idle) begin
      miss("not idle after a reset in mid-period");
    end
    run_period(1'b1, 1'b0, 0);
    run_period(1'b0, 1'b1, 0);
    periods += 2;
    drain();

    $display("K=%0d periods=%0d back_to_back=%0d groups=%0d latency=%0d errors=%0d",
             K, periods, back_to_back, groups_seen, latency, errors);
    if (errors != 0 || periods_seen != periods) begin
      $fatal(1, "FAIL tb_expansion: %0d misses, %0d of %0d periods", errors, periods_seen, periods);
    end
    $display("PASS tb_expansion");
    $finish;
  end

endmodule
