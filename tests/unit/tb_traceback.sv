// Unit testbench of the traceback against a reference row follower.
module tb_traceback;
  import beam_pkg::*;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                bp_wr_en = 1'b0;
  logic [7:0]          bp_wr_addr = '0;
  logic [ROW_BITS-1:0] bp_wr_data = '0;
  logic                job_push = 1'b0;
  job_t                job_in = '0;
  logic                job_full;
  logic                q_slot = 1'b0;
  logic [6:0]          q_row = '0;
  logic                q_conflict;
  logic                mv_valid;
  logic                mv_ready = 1'b1;
  logic [2:0]          mv_move;
  logic [STEP_W-1:0]   mv_step;
  logic                mv_end;
  job_t                mv_job;

  always #1 clk = !clk;

  traceback dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .bp_wr_en   (bp_wr_en),
    .bp_wr_addr (bp_wr_addr),
    .bp_wr_data (bp_wr_data),
    .job_push   (job_push),
    .job_in     (job_in),
    .job_full   (job_full),
    .q_slot     (q_slot),
    .q_row      (q_row),
    .q_conflict (q_conflict),
    .mv_valid   (mv_valid),
    .mv_ready   (mv_ready),
    .mv_move    (mv_move),
    .mv_step    (mv_step),
    .mv_end     (mv_end),
    .mv_job     (mv_job)
  );

  // REFERENCE
  logic [9:0] memory [2][128][128];       // slot, row, entry

  typedef struct {
    logic [2:0]        move;
    logic [STEP_W-1:0] step;
    logic              last;
    job_t              job;
  } expected_t;

  expected_t expected [$];
  int        moves_seen = 0;
  int        jobs_seen = 0;
  int        stall_percent = 0;
  bit        wrong_expectation = 1'b0;

  // Moves of a job in the order they must leave, oldest first.
  task automatic expect_job(job_t job);
    logic [6:0] index;
    expected_t  moves [$];
    expected_t  item;
    int         reads;
    index = '0;
    reads = int'(job.converge) + int'(job.emit);
    for (int i = 0; i < reads; i++) begin
      logic [6:0] row;
      logic [9:0] entry;
      row = 7'(job.newest - STEP_W'(i));
      entry = memory[job.slot][row][index];
      if (i >= int'(job.converge)) begin
        item.move = entry[2:0];
        item.step = job.newest - STEP_W'(i);
        item.last = 1'b0;
        item.job = job;
        moves.push_front(item);
      end
      index = entry[9:3];
    end
    moves[moves.size() - 1].last = 1'b1;
    foreach (moves[i]) begin
      expected.push_back(moves[i]);
    end
  endtask

  // MOVE MONITOR
  always @(posedge clk) begin
    if (!rst && mv_valid && mv_ready) begin
      expected_t want;
      if (expected.size() == 0) begin
        $fatal(1, "move %0d with no job expected", moves_seen);
      end
      want = expected.pop_front();
      if (wrong_expectation && moves_seen == 0) begin
        want.move = want.move ^ 3'b100;
      end
      if (mv_move !== want.move || mv_step !== want.step || mv_end !== want.last || mv_job !== want.job) begin
        $fatal(1, "move %0d: got move %b step %0d end %b slot %b, want move %b step %0d end %b slot %b",
               moves_seen, mv_move, mv_step, mv_end, mv_job.slot, want.move, want.step, want.last, want.job.slot);
      end
      moves_seen++;
      if (mv_end) begin
        jobs_seen++;
      end
    end
  end

  always @(negedge clk) begin
    mv_ready <= ($urandom_range(99) >= stall_percent);
  end

  // DRIVERS
  function automatic logic [ROW_BITS-1:0] random_row();
    logic [ROW_BITS-1:0] row;
    for (int word = 0; word < ROW_BITS / 32; word++) begin
      row[32 * word +: 32] = $urandom;
    end
    return row;
  endfunction

  task automatic query(logic slot, logic [6:0] row, output logic conflict);
    q_slot = slot;
    q_row = row;
    #0.1;
    conflict = q_conflict;
  endtask

  task automatic expect_conflict(logic slot, logic [6:0] row, logic want);
    logic conflict;
    query(slot, row, conflict);
    if (conflict !== want) begin
      $fatal(1, "slot %0d row %0d: conflict %b, want %b", slot, row, conflict, want);
    end
  endtask

  // Writes one row as the shadow does: held while a job still needs the row
  // or while its job would not fit.
  task automatic write_row(logic slot, logic [STEP_W-1:0] step, logic [ROW_BITS-1:0] data,
                           logic with_job, job_t job);
    logic [6:0] row;
    logic       conflict;
    row = 7'(step);
    forever begin
      @(negedge clk);
      query(slot, row, conflict);
      if (!conflict && !(with_job && job_full)) begin
        break;
      end
    end
    bp_wr_en = 1'b1;
    bp_wr_addr = {slot, row};
    bp_wr_data = data;
    job_push = with_job;
    job_in = job;
    for (int i = 0; i < 128; i++) begin
      memory[slot][row][i] = data[10 * i +: 10];
    end
    if (with_job) begin
      expect_job(job);
    end
    @(negedge clk);
    bp_wr_en = 1'b0;
    job_push = 1'b0;
  endtask

  function automatic job_t make_job(logic slot, logic final_job, logic [STEP_W-1:0] newest,
                                    logic [6:0] converge, logic [7:0] emit);
    job_t job;
    job = '0;
    job.slot = slot;
    job.ctx = $urandom_range(1);
    job.final_job = final_job;
    job.head = $urandom_range(1);
    job.tail = $urandom_range(1);
    job.tag = 16'($urandom);
    job.newest = newest;
    job.converge = converge;
    job.emit = emit;
    job.length = {1'b0, newest} + 1'b1;
    return job;
  endfunction

  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        $fatal(1, "%0d moves still expected after %0d cycles", expected.size(), limit);
      end
    end
  endtask

  // KNOWN PATH
  // Step j's path entry is (37 j) mod 128 and its move follows j mod 5, so the
  // expected moves come from the formula and not from the follower.
  function automatic logic [ROW_BITS-1:0] known_row(int step);
    logic [ROW_BITS-1:0] row;
    int                  here;
    int                  below;
    logic [2:0]          move;
    row = random_row();
    here = (37 * step) % 128;
    below = (37 * (step - 1)) % 128;
    move = (step % 5 == 0) ? 3'b000 : {1'b1, 2'(step % 4)};
    row[10 * here +: 10] = {7'(below), move};
    return row;
  endfunction

  function automatic logic [2:0] known_move(int step);
    return (step % 5 == 0) ? 3'b000 : {1'b1, 2'(step % 4)};
  endfunction

  // Entry 0 of the newest row must start the path, so step 127 is written
  // with its path at entry 0 and (37 x 127) mod 128 is never used.
  task automatic known_path(logic slot, logic final_job);
    job_t job;
    for (int step = 0; step < 128; step++) begin
      logic [ROW_BITS-1:0] data;
      data = known_row(step);
      if (step == 127) begin
        data[9:0] = {7'((37 * 126) % 128), known_move(127)};
      end
      if (step < 127) begin
        write_row(slot, STEP_W'(step), data, 1'b0, '0);
      end else begin
        job = final_job ? make_job(slot, 1'b1, 127, 0, 128) : make_job(slot, 1'b0, 127, 96, 32);
        write_row(slot, STEP_W'(step), data, 1'b1, job);
      end
    end
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].move !== known_move(i) || expected[i].step !== STEP_W'(i)) begin
        $fatal(1, "reference follower disagrees with the known path at step %0d", i);
      end
    end
  endtask

  // PRECISE CONFLICT
  // With the stack held full, the next job converges and then waits with its
  // 32 emitted rows unread, so exactly those rows of its slot conflict.
  task automatic conflict_window();
    job_t first;
    job_t second;
    stall_percent = 100;
    first = make_job(1'b0, 1'b0, 159, 96, 32);
    write_row(1'b0, 159, random_row(), 1'b1, first);
    repeat (140) @(negedge clk);
    second = make_job(1'b0, 1'b0, 191, 96, 32);
    write_row(1'b0, 191, random_row(), 1'b1, second);
    repeat (110) @(negedge clk);
    for (int row = 0; row < 128; row++) begin
      expect_conflict(1'b0, 7'(row), row >= 64 && row <= 95);
      expect_conflict(1'b1, 7'(row), 1'b0);
    end

    // Four short jobs on rows clear of that window fill the queue.
    write_row(1'b0, 110, random_row(), 1'b1, make_job(1'b0, 1'b1, 110, 0, 8));
    write_row(1'b1, 20, random_row(), 1'b1, make_job(1'b1, 1'b1, 20, 0, 8));
    write_row(1'b0, 120, random_row(), 1'b1, make_job(1'b0, 1'b1, 120, 0, 8));
    write_row(1'b1, 40, random_row(), 1'b1, make_job(1'b1, 1'b1, 40, 0, 8));
    if (!job_full) begin
      $fatal(1, "queue of four not full");
    end
    expect_conflict(1'b0, 105, 1'b1);
    expect_conflict(1'b0, 102, 1'b0);
    expect_conflict(1'b0, 111, 1'b0);
    expect_conflict(1'b0, 113, 1'b1);
    expect_conflict(1'b0, 121, 1'b0);
    expect_conflict(1'b1, 13, 1'b1);
    expect_conflict(1'b1, 12, 1'b0);
    expect_conflict(1'b1, 33, 1'b1);
    expect_conflict(1'b1, 41, 1'b0);
    expect_conflict(1'b0, 80, 1'b1);
    stall_percent = 30;
    wait_drained(4000);
  endtask

  // DECODING FLOW
  // Two slots run chunks of random length; rows are written a step at a time
  // and jobs requested as the sequencer does.
  typedef struct {
    int length;
    int step;
    int last_regular;
  } chunk_t;

  task automatic flow(int chunks, int gap_max);
    chunk_t chunk [2];
    int     done [2];
    int     lengths [6];
    lengths = '{160, 129, 200, 255, 190, 287};
    done = '{0, 0};
    for (int slot = 0; slot < 2; slot++) begin
      chunk[slot].length = lengths[$urandom_range(5)];
      chunk[slot].step = 0;
      chunk[slot].last_regular = -1;
    end
    while (done[0] < chunks || done[1] < chunks) begin
      for (int slot = 0; slot < 2; slot++) begin
        int   n;
        logic with_job;
        job_t job;
        if (done[slot] >= chunks) begin
          continue;
        end
        n = chunk[slot].step;
        with_job = 1'b0;
        if (n == chunk[slot].length - 1) begin
          int oldest;
          oldest = chunk[slot].last_regular < 0 ? 0 : chunk[slot].last_regular - 95;
          job = make_job(1'(slot), 1'b1, STEP_W'(n), 0, 8'(n - oldest + 1));
          job.length = 12'(chunk[slot].length);
          with_job = 1'b1;
        end else if (n >= 127 && n % 32 == 31) begin
          job = make_job(1'(slot), 1'b0, STEP_W'(n), 96, 32);
          chunk[slot].last_regular = n;
          with_job = 1'b1;
        end
        write_row(1'(slot), STEP_W'(n), random_row(), with_job, job);
        repeat ($urandom_range(gap_max)) @(negedge clk);
        if (n == chunk[slot].length - 1) begin
          done[slot]++;
          chunk[slot].length = lengths[$urandom_range(5)];
          chunk[slot].step = 0;
          chunk[slot].last_regular = -1;
        end else begin
          chunk[slot].step++;
        end
      end
    end
    wait_drained(20000);
  endtask

  // Control outputs must be known once reset has acted.
  task automatic check_reset_outputs();
    if ($isunknown({mv_valid, job_full, q_conflict}) || mv_valid || job_full || q_conflict) begin
      $fatal(1, "after reset: mv_valid %b job_full %b q_conflict %b", mv_valid, job_full, q_conflict);
    end
  endtask

  // RESET IN MID-TRAFFIC
  // The macros keep their rows, but no job, move or conflict survives.
  task automatic reset_in_traffic();
    stall_percent = 80;
    fork
      flow(2, 1);
      begin
        repeat (700) @(negedge clk);
      end
    join_any
    disable fork;
    rst = 1'b1;
    bp_wr_en = 1'b0;
    job_push = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    expected = {};
    #0.1;
    check_reset_outputs();
    for (int row = 0; row < 128; row++) begin
      expect_conflict(1'b0, 7'(row), 1'b0);
      expect_conflict(1'b1, 7'(row), 1'b0);
    end
    repeat (20) @(negedge clk);
    if (mv_valid) begin
      $fatal(1, "move left after reset");
    end
  endtask

  // RUN
  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    #0.1;
    check_reset_outputs();

    known_path(1'b0, 1'b0);
    wait_drained(1000);
    $display("known path, regular job: %0d moves", moves_seen);

    stall_percent = 50;
    known_path(1'b1, 1'b1);
    wait_drained(2000);
    $display("known path, final job of 128 rows with stalls: %0d moves", moves_seen);

    conflict_window();
    $display("conflict window and full queue: %0d moves", moves_seen);

    stall_percent = 0;
    flow(3, 0);
    $display("back-to-back flow: %0d moves, %0d jobs", moves_seen, jobs_seen);

    stall_percent = 60;
    flow(3, 3);
    $display("flow with stalls: %0d moves, %0d jobs", moves_seen, jobs_seen);

    reset_in_traffic();
    stall_percent = 20;
    flow(2, 2);
    $display("flow after a reset in traffic: %0d moves, %0d jobs", moves_seen, jobs_seen);

    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
