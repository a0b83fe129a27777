// Expansion of a step's hypotheses into candidate groups.
module expansion
  import beam_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // PERIOD START
  input  logic                start,
  input  logic                start_slot,
  input  logic                start_bank,
  input  logic                start_first,
  input  logic         [15:0] start_margin,
  input  logic signed  [15:0] start_best,
  output logic                idle,
  output logic                step_release,
  output logic                release_slot,

  // BEAM MEMORY
  output logic          [1:0] beam_rd_en,
  output logic          [5:0] beam_rd_addr,
  input  logic         [63:0] beam_rd_data [2],

  // SCORE MEMORY
  output logic                sc_rd_en,
  output logic                sc_rd_slot,
  output logic                sc_rd_bank,
  output logic          [6:0] mv_rd_addr,
  output logic          [6:0] st_rd_addr,
  input  logic        [255:0] mv_rd_data,
  input  logic         [63:0] st_rd_data,

  // CANDIDATE GROUPS
  output logic                grp_valid,
  output logic                grp_first,
  output logic                grp_last,
  output cand_t         [3:0] grp_cand
);

  localparam int GROUP_W = $clog2(GROUPS);
  localparam logic [GROUP_W-1:0] LAST_GROUP = GROUP_W'(GROUPS - 1);

  // Scores of one hypothesis as read from the score memories.
  typedef struct packed {
    logic               valid;
    logic signed [15:0] score;            // rebased
    logic signed [17:0] headroom;         // rebased score plus margin
    logic [9:0]         state;
    logic signed [7:0]  stay;
    logic [31:0]        moves;            // base b in bits 8b+7:8b
  } scored_t;

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // START HYPOTHESES
  // Entry 4g+j of a chunk's first beam has state floor((4g+j) * 1024 / K).
  logic [3:0][GROUPS-1:0][9:0] start_state;

  for (genvar lane = 0; lane < 4; lane++) begin : g_start_lane
    for (genvar group = 0; group < GROUPS; group++) begin : g_start_group
      assign start_state[lane][group] = 10'(((4 * group + lane) * 1024) / K);
    end
  end

  // PERIOD SCHEDULE
  // A group of four hypotheses takes five cycles. Its beam words are read in
  // phases 0 and 1 and registered one cycle later.
  logic               running;
  logic         [2:0] phase;
  logic [GROUP_W-1:0] group;
  logic               period_end;
  logic               group_end;
  logic               running_clk;
  logic               phase_clk;
  logic               group_clk;

  assign group_end = running && phase == 3'd4;
  assign period_end = group_end && group == LAST_GROUP;
  assign idle = !running || period_end;

  clock_gate u_running_gate (
    .clk         (clk),
    .enable      (start || period_end || rst),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= !rst && start;
  end

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (start || running || rst),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (rst || start || phase == 3'd4) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (start || group_end || rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (rst || start) begin
      group <= '0;
    end else begin
      group <= group + 1'b1;
    end
  end

  // PERIOD CONTEXT
  logic               front_clk;
  logic               front_slot;
  logic               front_bank;
  logic               front_first;
  logic        [15:0] front_margin;
  logic signed [15:0] front_best;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (start || rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_slot <= start_slot;
    front_bank <= start_bank;
    front_first <= start_first;
    front_margin <= start_margin;
    front_best <= start_first ? 16'sd0 : start_best;
  end

  // BEAM READ
  logic beam_read;

  assign beam_read = running && !front_first && phase <= 3'd1;
  assign beam_rd_en = {beam_read && front_slot, beam_read && !front_slot};

  assign beam_rd_addr = 6'({group, phase[0]});

  // HYPOTHESIS REGISTERS
  // The beam word is registered here, so the beam macro never drives the
  // score memory address directly.
  logic               load_low;
  logic               load_high;
  hyp_t               beam_low;
  hyp_t               beam_high;
  hyp_t         [1:0] hyp_low;
  hyp_t         [1:0] hyp_high;
  hyp_t         [3:0] hyp;
  logic               low_clk;
  logic               high_clk;
  logic               hyp_slot;
  logic               hyp_bank;
  logic        [15:0] hyp_margin;
  logic signed [15:0] hyp_best;
  logic [GROUP_W-1:0] hyp_group;

  assign load_low = running && phase == 3'd1;
  assign load_high = running && phase == 3'd2;
  assign beam_low = beam_rd_data[front_slot][26:0];
  assign beam_high = beam_rd_data[front_slot][58:32];

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load_low || rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (load_high || rst),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (front_first) begin
      hyp_low[0] <= '{valid: 1'b1, score: 16'sd0, state: start_state[0][group]};
      hyp_low[1] <= '{valid: 1'b1, score: 16'sd0, state: start_state[1][group]};
    end else begin
      hyp_low[0] <= beam_low;
      hyp_low[1] <= beam_high;
    end
    hyp_slot <= front_slot;
    hyp_bank <= front_bank;
    hyp_margin <= front_margin;
    hyp_best <= front_best;
    hyp_group <= group;
  end

  always_ff @(posedge high_clk) begin
    if (front_first) begin
      hyp_high[0] <= '{valid: 1'b1, score: 16'sd0, state: start_state[2][group]};
      hyp_high[1] <= '{valid: 1'b1, score: 16'sd0, state: start_state[3][group]};
    end else begin
      hyp_high[0] <= beam_low;
      hyp_high[1] <= beam_high;
    end
  end

  assign hyp = {hyp_high, hyp_low};

  // REBASE AND SCORE READ
  // One hypothesis a cycle in phases 2, 3, 4 and 0 of the next group.
  logic         [3:0] pick;
  hyp_t               picked;
  logic         [1:0] picked_lane;
  logic               read_live;
  hyp_t               read_hyp;
  logic         [1:0] read_lane;
  logic [GROUP_W-1:0] read_group;
  logic               read_slot;
  logic               read_bank;
  logic        [15:0] read_margin;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
    end else begin
      pick <= {pick[2:0], load_low};
    end
  end

  always_comb begin
    picked = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (pick[lane]) begin
        picked = picked | hyp[lane];
      end
    end
  end

  assign picked_lane = {pick[2] || pick[3], pick[1] || pick[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_live <= 1'b0;
    end else begin
      read_live <= |pick;
    end
  end

  always_ff @(posedge clk) begin
    read_hyp.valid <= picked.valid;
    read_hyp.score <= sat16(17'(picked.score) - 17'(hyp_best));
    read_hyp.state <= picked.state;
    read_lane <= picked_lane;
    read_group <= hyp_group;
    read_slot <= hyp_slot;
    read_bank <= hyp_bank;
    read_margin <= hyp_margin;
  end

  assign sc_rd_en = read_live;
  assign sc_rd_slot = read_slot;
  assign sc_rd_bank = read_bank;
  assign mv_rd_addr = read_hyp.state[7:1];
  assign st_rd_addr = read_hyp.state[9:3];

  // BANK RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      step_release <= 1'b0;
    end else begin
      step_release <= read_live && read_group == LAST_GROUP && read_lane == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= read_slot;
  end

  // SCORE ARRIVAL
  // Data from the two macro columns is registered before any select.
  logic               fetch_live;
  hyp_t               fetch_hyp;
  logic         [1:0] fetch_lane;
  logic [GROUP_W-1:0] fetch_group;
  logic signed [17:0] fetch_headroom;
  logic               fetch_wide;
  logic               arrive_live;
  logic               arrive_clk;
  hyp_t               arrive_hyp;
  logic         [1:0] arrive_lane;
  logic [GROUP_W-1:0] arrive_group;
  logic signed [17:0] arrive_headroom;
  logic               arrive_wide;
  logic       [255:0] arrive_moves;
  logic        [63:0] arrive_stays;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_live <= 1'b0;
      arrive_live <= 1'b0;
    end else begin
      fetch_live <= read_live;
      arrive_live <= fetch_live;
    end
  end

  always_ff @(posedge clk) begin
    fetch_hyp <= read_hyp;
    fetch_lane <= read_lane;
    fetch_group <= read_group;
    fetch_headroom <= 18'(read_hyp.score) + 18'(read_margin[14:0]);
    fetch_wide <= read_margin[15];
  end

  clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (fetch_live || rst),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_hyp <= fetch_hyp;
    arrive_lane <= fetch_lane;
    arrive_group <= fetch_group;
    arrive_headroom <= fetch_headroom;
    arrive_wide <= fetch_wide;
    arrive_moves <= mv_rd_data;
    arrive_stays <= st_rd_data;
  end

  // LANE SELECT
  scored_t selected;

  always_comb begin
    selected.valid = arrive_hyp.valid;
    selected.score = arrive_hyp.score;
    selected.headroom = arrive_headroom;
    selected.state = arrive_hyp.state;
    selected.stay = arrive_stays[8 * arrive_hyp.state[2:0] +: 8];
    selected.moves = arrive_moves[32 * {arrive_hyp.state[9:8], arrive_hyp.state[0]} +: 32];
  end

  // GROUP STORE
  scored_t      [3:0] stored;
  logic         [3:0] store_clk;
  logic [GROUP_W-1:0] store_group;
  logic               store_wide;

  for (genvar lane = 0; lane < 4; lane++) begin : g_store
    scored_t held;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      ((arrive_live && arrive_lane == lane) || rst),
      .test_enable (scan_en),
      .gated_clk   (store_clk[lane])
    );

    always_ff @(posedge store_clk[lane]) begin
      held <= selected;
    end

    assign stored[lane] = held;
  end

  // The group's context goes with its last hypothesis.
  always_ff @(posedge store_clk[3]) begin
    store_group <= arrive_group;
    store_wide <= arrive_wide;
  end

  // OPERAND SELECT
  // Stays of all four hypotheses, then the moves of each in turn. The stays
  // are taken while the last hypothesis is still being stored, so lane 3
  // comes from the lane select rather than its store.
  typedef struct packed {
    logic               valid;
    logic signed [15:0] score;
    logic signed [17:0] headroom;
    logic signed [7:0]  transition;
    logic [9:0]         state;
    logic [1:0]         member;           // hypothesis within the group
    logic [2:0]         move;
  } operand_t;

  logic               take_stays;
  logic         [4:0] emit;
  scored_t      [3:0] stay_source;
  operand_t     [3:0] chosen;
  operand_t     [3:0] operand;

  assign take_stays = arrive_live && arrive_lane == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit <= '0;
    end else begin
      emit <= {emit[3:0], take_stays};
    end
  end

  assign stay_source = {selected, stored[2:0]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      chosen[lane].valid = take_stays && stay_source[lane].valid;
      chosen[lane].score = {16{take_stays}} & stay_source[lane].score;
      chosen[lane].headroom = {18{take_stays}} & stay_source[lane].headroom;
      chosen[lane].transition = {8{take_stays}} & stay_source[lane].stay;
      chosen[lane].state = {10{take_stays}} & stay_source[lane].state;
      chosen[lane].member = {2{take_stays}} & 2'(lane);
      chosen[lane].move = 3'b000;

      for (int member = 0; member < 4; member++) begin
        logic pick_member;

        pick_member = emit[member];
        chosen[lane].valid = chosen[lane].valid || (pick_member && stored[member].valid);
        chosen[lane].score = chosen[lane].score | ({16{pick_member}} & stored[member].score);
        chosen[lane].headroom = chosen[lane].headroom
                                | ({18{pick_member}} & stored[member].headroom);
        chosen[lane].transition = chosen[lane].transition
                                  | ({8{pick_member}} & stored[member].moves[8 * lane +: 8]);
        chosen[lane].state = chosen[lane].state
                             | ({10{pick_member}} & {stored[member].state[7:0], 2'(lane)});
        chosen[lane].member = chosen[lane].member | ({2{pick_member}} & 2'(member));
        chosen[lane].move = chosen[lane].move | {pick_member, {2{pick_member}} & 2'(lane)};
      end
    end
  end

  always_ff @(posedge clk) begin
    operand <= chosen;
  end

  // CANDIDATES
  // The margin compare adds the transition to the headroom beside the score
  // sum, which keeps it off the saturation. A margin of 32,768 or more keeps
  // every candidate, so only its low 15 bits enter the headroom.
  cand_t [3:0] cand;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [17:0] left;

      left = operand[lane].headroom + 18'(operand[lane].transition);
      cand[lane].valid = operand[lane].valid && (store_wide || left >= 18'sd0);
      cand[lane].score = sat16(17'(operand[lane].score) + 17'(operand[lane].transition));
      cand[lane].state = operand[lane].state;
      cand[lane].parent = 7'({store_group, operand[lane].member});
      cand[lane].move = operand[lane].move;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
      grp_first <= 1'b0;
      grp_last <= 1'b0;
    end else begin
      grp_valid <= |emit;
      grp_first <= emit[0] && store_group == '0;
      grp_last <= emit[4] && store_group == LAST_GROUP;
    end
  end

  always_ff @(posedge clk) begin
    grp_cand <= cand;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert (idle)
        else $error("expansion started while busy");
    end
  end

endmodule
