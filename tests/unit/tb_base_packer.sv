// Unit testbench of the base packer against a reference of stitching and beats.
module tb_base_packer;
  import beam_pkg::*;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              mv_valid = 1'b0;
  logic              mv_ready;
  logic [2:0]        mv_move = '0;
  logic [STEP_W-1:0] mv_step = '0;
  logic              mv_end = 1'b0;
  job_t              mv_job = '0;
  logic              bs_valid;
  logic              bs_ready = 1'b0;
  logic [63:0]       bs_data;
  logic [5:0]        bs_count;
  logic [15:0]       bs_tag;
  logic              bs_slot;
  logic              bs_last;
  logic              ctx_release;
  logic              ctx_release_slot;
  logic              ctx_release_ctx;
  logic              bases_valid;
  logic [5:0]        bases_count;
  logic              chunk_done;

  always #1 clk = !clk;

  base_packer dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .mv_valid         (mv_valid),
    .mv_ready         (mv_ready),
    .mv_move          (mv_move),
    .mv_step          (mv_step),
    .mv_end           (mv_end),
    .mv_job           (mv_job),
    .bs_valid         (bs_valid),
    .bs_ready         (bs_ready),
    .bs_data          (bs_data),
    .bs_count         (bs_count),
    .bs_tag           (bs_tag),
    .bs_slot          (bs_slot),
    .bs_last          (bs_last),
    .ctx_release      (ctx_release),
    .ctx_release_slot (ctx_release_slot),
    .ctx_release_ctx  (ctx_release_ctx),
    .bases_valid      (bases_valid),
    .bases_count      (bases_count),
    .chunk_done       (chunk_done)
  );

  // REFERENCE
  typedef struct {
    logic [63:0] data;
    logic [5:0]  count;
    logic [15:0] tag;
    logic        slot;
    logic        ctx;
    logic        last;
  } beat_t;

  typedef struct {
    logic [2:0]        move;
    logic [STEP_W-1:0] step;
  } move_t;

  beat_t expected [$];
  beat_t taken [$];                       // accepted beats awaiting their status pulses
  int    beats_seen = 0;
  int    bases_seen = 0;
  int    lasts_seen = 0;
  int    ready_percent = 100;
  int    valid_percent = 100;
  bit    wrong_expectation = 1'b0;

  function automatic logic kept(job_t job, move_t item);
    if (!item.move[2]) begin
      return 1'b0;
    end
    if (!job.head && item.step < 64) begin
      return 1'b0;
    end
    if (job.final_job && !job.tail && int'(item.step) >= int'(job.length) - 64) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Full beats of 32; a final job ends with a beat of the rest, 1 to 32
  // bases, or an empty one if it kept none.
  task automatic expect_job(job_t job, move_t moves [$]);
    logic [1:0] bases [$];
    beat_t      beat;
    foreach (moves[i]) begin
      if (kept(job, moves[i])) begin
        bases.push_back(moves[i].move[1:0]);
      end
    end
    beat.tag = job.tag;
    beat.slot = job.slot;
    beat.ctx = job.ctx;
    beat.data = '0;
    beat.count = '0;
    beat.last = 1'b0;
    foreach (bases[i]) begin
      if (beat.count == 32) begin
        expected.push_back(beat);
        beat.data = '0;
        beat.count = '0;
      end
      beat.data[2 * beat.count +: 2] = bases[i];
      beat.count++;
    end
    if (job.final_job) begin
      beat.last = 1'b1;
      expected.push_back(beat);
    end else if (beat.count != 0) begin
      expected.push_back(beat);
    end
  endtask

  // BASE STREAM MONITOR
  beat_t held;
  logic  holding = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
    end else begin
      beat_t got;
      got.data = bs_data;
      got.count = bs_count;
      got.tag = bs_tag;
      got.slot = bs_slot;
      got.ctx = 1'b0;
      got.last = bs_last;

      // Valid and the beat hold until a transfer.
      if (holding && (!bs_valid || got.data !== held.data || got.count !== held.count
                      || got.tag !== held.tag || got.slot !== held.slot || got.last !== held.last)) begin
        $fatal(1, "beat %0d changed or withdrawn before its transfer", beats_seen);
      end
      holding <= bs_valid && !bs_ready;
      held <= got;

      if (bs_valid && bs_ready) begin
        beat_t want;
        if (expected.size() == 0) begin
          $fatal(1, "beat %0d with none expected", beats_seen);
        end
        want = expected.pop_front();
        if (wrong_expectation && beats_seen == 0) begin
          want.data[0] = !want.data[0];
        end
        if (bs_data !== want.data || bs_count !== want.count || bs_tag !== want.tag
            || bs_slot !== want.slot || bs_last !== want.last) begin
          $fatal(1, "beat %0d: got count %0d tag %h slot %b last %b data %h, want count %0d tag %h slot %b last %b data %h",
                 beats_seen, bs_count, bs_tag, bs_slot, bs_last, bs_data,
                 want.count, want.tag, want.slot, want.last, want.data);
        end
        taken.push_back(want);
        beats_seen++;
      end
    end
  end

  // Status pulses follow each accepted beat by one cycle.
  logic taken_last_cycle = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      taken_last_cycle <= 1'b0;
    end else begin
      taken_last_cycle <= bs_valid && bs_ready;
      if (bases_valid !== taken_last_cycle) begin
        $fatal(1, "bases_valid %b one cycle after a transfer flag of %b", bases_valid, taken_last_cycle);
      end
      if (bases_valid) begin
        beat_t beat;
        beat = taken.pop_front();
        if (bases_count !== beat.count) begin
          $fatal(1, "bases_count %0d, want %0d", bases_count, beat.count);
        end
        if (ctx_release !== beat.last || chunk_done !== beat.last) begin
          $fatal(1, "ctx_release %b chunk_done %b on a beat with last %b", ctx_release, chunk_done, beat.last);
        end
        if (beat.last && (ctx_release_slot !== beat.slot || ctx_release_ctx !== beat.ctx)) begin
          $fatal(1, "released slot %b context %b, want slot %b context %b",
                 ctx_release_slot, ctx_release_ctx, beat.slot, beat.ctx);
        end
        bases_seen += int'(bases_count);
        if (beat.last) begin
          lasts_seen++;
        end
      end else if (ctx_release || chunk_done) begin
        $fatal(1, "release or chunk_done with no accepted beat");
      end
    end
  end

  int ready_every = 0;                    // when set, ready only one cycle in so many
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (ready_every != 0) begin
      bs_ready <= (cycle % ready_every == 0);
    end else begin
      bs_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // MOVE DRIVER
  task automatic send_job(job_t job, move_t moves [$]);
    expect_job(job, moves);
    foreach (moves[i]) begin
      while ($urandom_range(99) >= valid_percent) begin
        @(negedge clk);
      end
      mv_valid = 1'b1;
      mv_move = moves[i].move;
      mv_step = moves[i].step;
      mv_end = (i == moves.size() - 1);
      mv_job = job;
      do begin
        @(posedge clk);
      end while (!mv_ready);
      @(negedge clk);
      mv_valid = 1'b0;
      mv_move = 'x;
      mv_step = 'x;
      mv_end = 1'b0;
    end
  endtask

  function automatic logic [2:0] random_move(int stay_percent);
    if ($urandom_range(99) < stay_percent) begin
      return 3'b000;
    end
    return {1'b1, 2'($urandom_range(3))};
  endfunction

  function automatic job_t make_job(logic final_job, int newest, int converge, int emit, int length);
    job_t job;
    job = '0;
    job.slot = $urandom_range(1);
    job.ctx = $urandom_range(1);
    job.final_job = final_job;
    job.head = $urandom_range(1);
    job.tail = $urandom_range(1);
    job.tag = 16'($urandom);
    job.newest = STEP_W'(newest);
    job.converge = 7'(converge);
    job.emit = 8'(emit);
    job.length = 12'(length);
    return job;
  endfunction

  function automatic void job_moves(job_t job, int stay_percent, ref move_t moves [$]);
    move_t item;
    moves = {};
    for (int i = int'(job.emit) - 1; i >= 0; i--) begin
      item.step = job.newest - STEP_W'(job.converge) - STEP_W'(i);
      item.move = random_move(stay_percent);
      moves.push_back(item);
    end
  endfunction

  task automatic regular_job(int stay_percent);
    job_t  job;
    move_t moves [$];
    job = make_job(1'b0, 127 + 32 * $urandom_range(0, 50), 96, 32, 0);
    job_moves(job, stay_percent, moves);
    send_job(job, moves);
  endtask

  task automatic final_job(int length, int emit, logic head, logic tail, int stay_percent);
    job_t  job;
    move_t moves [$];
    job = make_job(1'b1, length - 1, 0, emit, length);
    job.head = head;
    job.tail = tail;
    job_moves(job, stay_percent, moves);
    send_job(job, moves);
  endtask

  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while (expected.size() != 0 || taken.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        $fatal(1, "%0d beats still expected after %0d cycles", expected.size(), limit);
      end
    end
  endtask

  // RUN
  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    repeat (4) @(negedge clk);
    if (bs_valid !== 1'b0) begin
      $fatal(1, "bs_valid %b during reset", bs_valid);
    end
    rst = 1'b0;
    #0.1;
    if ($isunknown({mv_ready, bs_valid, ctx_release, bases_valid, chunk_done})
        || !mv_ready || bs_valid || ctx_release || bases_valid || chunk_done) begin
      $fatal(1, "after reset: mv_ready %b bs_valid %b ctx_release %b bases_valid %b chunk_done %b",
             mv_ready, bs_valid, ctx_release, bases_valid, chunk_done);
    end

    // Beat boundaries of the final job.
    final_job(160, 128, 1'b1, 1'b1, 0);
    final_job(160, 32, 1'b1, 1'b1, 0);
    final_job(160, 33, 1'b1, 1'b1, 0);
    final_job(160, 97, 1'b1, 1'b1, 100);
    final_job(129, 97, 1'b0, 1'b0, 0);
    final_job(129, 97, 1'b0, 1'b1, 0);
    final_job(129, 97, 1'b1, 1'b0, 0);
    regular_job(100);
    regular_job(0);
    wait_drained(500);
    $display("boundaries: %0d beats, %0d bases, %0d last beats", beats_seen, bases_seen, lasts_seen);

    // Backpressure on both sides.
    ready_percent = 30;
    valid_percent = 70;
    for (int n = 0; n < 200; n++) begin
      if ($urandom_range(3) == 0) begin
        final_job($urandom_range(129, 2048), $urandom_range(97, 128), 1'($urandom_range(1)), 1'($urandom_range(1)), 25);
      end else begin
        regular_job(25);
      end
    end
    wait_drained(20000);
    $display("random with stalls: %0d beats, %0d bases, %0d last beats", beats_seen, bases_seen, lasts_seen);

    // Long backpressure with a rare ready, then release. Each final job
    // fills the buffer, so the next job's first full beat finds no room.
    ready_every = 150;
    valid_percent = 100;
    fork
      begin
        for (int n = 0; n < 6; n++) begin
          final_job(200, 128, 1'b1, 1'b1, 0);
        end
      end
      begin
        repeat (3000) @(negedge clk);
        ready_every = 0;
        ready_percent = 100;
      end
    join
    wait_drained(2000);
    $display("long backpressure: %0d beats, %0d bases, %0d last beats", beats_seen, bases_seen, lasts_seen);

    // Reset in mid-traffic: nothing is left to leave afterwards.
    ready_percent = 50;
    fork
      begin
        final_job(300, 128, 1'b1, 1'b1, 10);
      end
      begin
        repeat (100) @(negedge clk);
        rst = 1'b1;
      end
    join_any
    disable fork;
    mv_valid = 1'b0;
    mv_end = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (bs_valid !== 1'b0) begin
      $fatal(1, "bs_valid %b during reset", bs_valid);
    end
    expected = {};
    taken = {};
    rst = 1'b0;
    repeat (20) @(negedge clk);
    if (bs_valid !== 1'b0 || bases_valid !== 1'b0) begin
      $fatal(1, "beat left after reset");
    end
    regular_job(0);
    final_job(129, 97, 1'b1, 1'b1, 20);
    wait_drained(500);
    $display("after reset: %0d beats, %0d bases, %0d last beats", beats_seen, bases_seen, lasts_seen);

    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
