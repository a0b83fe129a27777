// Unit testbench of the step sequencer against models of the units around it.
module tb_step_sequencer;
  import beam_pkg::*;

  localparam int LIST_DELAY = 3;          // schedule end to list done

  // CLOCK AND DUT
  logic               clk = 1'b0;
  logic               rst;
  logic         [1:0] step_ready;
  step_info_t   [1:0] step_info;
  logic         [1:0] step_bank;
  logic               exp_idle;
  logic               start;
  logic               start_slot;
  logic               start_bank;
  logic               start_first;
  logic        [15:0] start_margin;
  logic signed [15:0] start_best;
  logic               list_done;
  logic               copy_slot;
  logic         [6:0] copy_row;
  logic               bp_hold;
  logic               bp_wr_en;
  logic               beam_done;
  logic               beam_done_slot;
  logic signed [15:0] best [2];
  logic               job_push;
  job_t               job;
  logic               job_full;
  logic               q_slot;
  logic         [6:0] q_row;
  logic               q_conflict;
  logic               ctx_release;
  logic               ctx_release_slot;
  logic               ctx_release_ctx;
  logic        [15:0] margin;
  logic               step_done;
  logic         [3:0] ctx_held;

  always #5 clk = ~clk;

  step_sequencer u_dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .step_ready       (step_ready),
    .step_info        (step_info),
    .step_bank        (step_bank),
    .exp_idle         (exp_idle),
    .start            (start),
    .start_slot       (start_slot),
    .start_bank       (start_bank),
    .start_first      (start_first),
    .start_margin     (start_margin),
    .start_best       (start_best),
    .list_done        (list_done),
    .copy_slot        (copy_slot),
    .copy_row         (copy_row),
    .bp_hold          (bp_hold),
    .bp_wr_en         (bp_wr_en),
    .beam_done        (beam_done),
    .beam_done_slot   (beam_done_slot),
    .best             (best),
    .job_push         (job_push),
    .job              (job),
    .job_full         (job_full),
    .q_slot           (q_slot),
    .q_row            (q_row),
    .q_conflict       (q_conflict),
    .ctx_release      (ctx_release),
    .ctx_release_slot (ctx_release_slot),
    .ctx_release_ctx  (ctx_release_ctx),
    .margin           (margin),
    .step_done        (step_done),
    .ctx_held         (ctx_held)
  );

  int  errors;
  int  cycle;
  bit  wrong_expectation;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // KNOBS
  int  ready_delay_max;                   // loader delay after a release
  int  stall_percent;                     // traceback stalls, per mille a cycle
  int  stall_max;
  int  release_delay_max;                 // packer delay of a chunk's last beat
  int  full_percent;                      // pushes that leave the queue full, in percent
  int  full_wait;
  bit  slot_enabled [2];

  // LOADER MODEL
  typedef struct {
    int          length;
    logic [15:0] tag;
    logic        head;
    logic        tail;
  } chunk_t;

  chunk_t plan [2][$];
  chunk_t chunk [2];
  int     step_index [2];
  bit     have_chunk [2];
  int     ready_wait [2];
  logic   [1:0] bank;
  int     chunks_done [2];

  function automatic step_info_t info_of(input int s);
    step_info_t info;
    info.first = (step_index[s] == 0);
    info.last  = (step_index[s] == chunk[s].length - 1);
    info.head  = chunk[s].head;
    info.tail  = chunk[s].tail;
    info.tag   = chunk[s].tag;
    return info;
  endfunction

  task automatic next_step(input int s);
    if (have_chunk[s]) begin
      step_index[s]++;
      if (step_index[s] == chunk[s].length) begin
        have_chunk[s] = 0;
        chunks_done[s]++;
      end
    end
    if (!have_chunk[s] && plan[s].size() != 0) begin
      chunk[s] = plan[s].pop_front();
      step_index[s] = 0;
      have_chunk[s] = 1;
    end
    ready_wait[s] = $urandom_range(ready_delay_max);
  endtask

  // PERIODS IN FLIGHT
  typedef struct {
    int          slot;
    int          step;
    logic        first;
    logic        last;
    logic [15:0] tag;
    logic        head;
    logic        tail;
    int          ctx;
    bit          copied;
    bit          written;
  } period_t;

  period_t periods [$];
  int      context_of [2];                // context of the chunk being decoded
  int      held [2][2];
  logic [15:0] chunk_margin [2];
  logic signed [15:0] best_model [2];
  int      last_started;
  int      last_regular [2];
  bit      has_regular [2];

  function automatic bit slot_in_flight(input int s);
    foreach (periods[i]) begin
      if (periods[i].slot == s) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // EXPANSION MODEL
  int exp_count;
  int done_at [$];
  int release_at [$];
  int release_slot_at [$];

  // SHADOW MODEL
  typedef enum {SH_IDLE, SH_WAIT, SH_BEAM} shadow_t;
  shadow_t shadow;
  int      shadow_index;                  // index of the shadow's period in periods
  int      beam_count;

  // TRACEBACK MODEL
  typedef struct {
    int slot;
    int newest;
    int rows;
    int read;
    bit last;
    int ctx;
  } tjob_t;

  tjob_t jobs [$];                        // jobs[0] is the active one
  int    stall;

  function automatic bit row_pending(input int s, input int row);
    foreach (jobs[i]) begin
      if (jobs[i].slot == s) begin
        int distance;
        distance = (jobs[i].newest - row) & 127;
        if (distance >= jobs[i].read && distance < jobs[i].rows) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // PACKER MODEL
  int release_due [$];
  int release_ctx_slot [$];
  int release_ctx_index [$];

  // COUNTERS
  int starts;
  int dones;
  int step_dones;
  int pushes;
  int held_writes;
  int conflict_holds;
  int full_holds;
  int refused_starts;
  int context_refusals;
  int waits_for_context;
  int missed_starts;
  int first_start_cycle;
  int last_start_cycle;
  int measured_starts;
  bit measuring;

  // EVENTS OF THE LAST CYCLE
  bit ev_start;
  int ev_start_slot;
  bit ev_start_first;
  bit ev_bp_write;
  bit ev_push;
  job_t ev_job;
  logic [3:0] held_before;

  task automatic reset_models();
    periods.delete();
    done_at.delete();
    release_at.delete();
    release_slot_at.delete();
    jobs.delete();
    release_due.delete();
    release_ctx_slot.delete();
    release_ctx_index.delete();
    exp_count = 0;
    shadow = SH_IDLE;
    stall = 0;
    last_started = 1;
    bank = 2'b00;
    for (int s = 0; s < 2; s++) begin
      held[s][0] = 0;
      held[s][1] = 0;
      has_regular[s] = 0;
      best_model[s] = '0;
      ready_wait[s] = 0;
      // The loader discards a chunk cut by the reset, so the slot restarts.
      have_chunk[s] = 0;
      if (plan[s].size() != 0) begin
        chunk[s] = plan[s].pop_front();
        step_index[s] = 0;
        have_chunk[s] = 1;
      end
    end
    ev_start = 0;
    ev_bp_write = 0;
    ev_push = 0;
  endtask

  // CYCLE
  // Inputs change after the falling edge in three passes, so that the
  // combinational outputs of the design settle on the bench's own inputs.
  task automatic cycle_step();
    // ADVANCE MODELS BY THE LAST CYCLE
    if (ev_start) begin
      period_t p;
      int s;
      s = ev_start_slot;
      p.slot = s;
      p.step = step_index[s];
      p.first = ev_start_first;
      p.last = (step_index[s] == chunk[s].length - 1);
      p.tag = chunk[s].tag;
      p.head = chunk[s].head;
      p.tail = chunk[s].tail;
      p.copied = 0;
      p.written = 0;
      if (ev_start_first) begin
        logic [3:0] taken;
        taken = ctx_held & ~held_before;
        if (taken[2*s] == taken[2*s+1]) begin
          fail($sformatf("slot %0d first step took context bits %b", s, taken));
          context_of[s] = 0;
        end else begin
          context_of[s] = taken[2*s+1] ? 1 : 0;
        end
        held[s][context_of[s]] = 1;
        has_regular[s] = 0;
      end
      p.ctx = context_of[s];
      periods.push_back(p);
      exp_count = PERIOD;
      done_at.push_back(cycle - 1 + PERIOD + LIST_DELAY);
      release_at.push_back(cycle - 1 + PERIOD - 1);
      release_slot_at.push_back(s);
      last_started = s;
    end else if (exp_count > 0) begin
      exp_count--;
    end

    if (list_done) begin
      shadow = SH_WAIT;
    end

    if (ev_bp_write) begin
      period_t p;
      p = periods[shadow_index];
      periods[shadow_index].written = 1;
      if (ev_push) begin
        tjob_t t;
        t.slot = p.slot;
        t.newest = p.step;
        t.rows = int'(ev_job.converge) + int'(ev_job.emit);
        t.read = 0;
        t.last = p.last;
        t.ctx = p.ctx;
        jobs.push_back(t);
        if (!p.last) begin
          last_regular[p.slot] = p.step;
          has_regular[p.slot] = 1;
        end
      end
      shadow = SH_BEAM;
      beam_count = BEAM_WORDS;
    end else if (shadow == SH_BEAM) begin
      beam_count--;
      if (beam_count == 0) begin
        periods.pop_front();
        shadow = SH_IDLE;
      end
    end

    if (ctx_release) begin
      held[ctx_release_slot][ctx_release_ctx] = 0;
    end

    // Traceback reads one row a cycle, and not in a cycle with a row write.
    if (jobs.size() != 0 && !ev_bp_write) begin
      if (stall > 0) begin
        stall--;
      end else if ($urandom_range(999) < stall_percent) begin
        stall = $urandom_range(stall_max);
      end else begin
        jobs[0].read++;
        if (jobs[0].read == jobs[0].rows) begin
          if (jobs[0].last) begin
            release_due.push_back(cycle + $urandom_range(release_delay_max));
            release_ctx_slot.push_back(jobs[0].slot);
            release_ctx_index.push_back(jobs[0].ctx);
          end
          void'(jobs.pop_front());
        end
      end
    end

    for (int s = 0; s < 2; s++) begin
      if (ready_wait[s] > 0) begin
        ready_wait[s]--;
      end
      if (!have_chunk[s] && plan[s].size() != 0) begin
        chunk[s] = plan[s].pop_front();
        step_index[s] = 0;
        have_chunk[s] = 1;
      end
    end
    if (release_at.size() != 0 && release_at[0] <= cycle - 1) begin
      int s;
      s = release_slot_at.pop_front();
      void'(release_at.pop_front());
      bank[s] = ~bank[s];
      next_step(s);
    end

    // DRIVE INPUTS
    for (int s = 0; s < 2; s++) begin
      step_ready[s] = slot_enabled[s] && have_chunk[s] && ready_wait[s] == 0 && !rst;
      step_info[s] = have_chunk[s] ? info_of(s) : '0;
      step_bank[s] = bank[s];
    end
    exp_idle = (exp_count <= 1);
    list_done = (done_at.size() != 0 && done_at[0] == cycle);
    if (list_done) begin
      void'(done_at.pop_front());
    end
    beam_done = (shadow == SH_BEAM && beam_count == 1);
    beam_done_slot = beam_done ? 1'(periods[0].slot) : 1'b0;
    // Two slots never fill four entries, so the model also claims a full
    // queue for a while after some pushes to exercise the hold. The queue
    // fills only by a push, as the start check requires.
    if (full_wait > 0) begin
      full_wait--;
    end
    if (ev_push && $urandom_range(99) < full_percent) begin
      full_wait = $urandom_range(3000);
    end
    job_full = (jobs.size() >= 4) || (full_wait > 0);
    ctx_release = 1'b0;
    if (release_due.size() != 0 && release_due[0] <= cycle) begin
      void'(release_due.pop_front());
      ctx_release = 1'b1;
      ctx_release_slot = 1'(release_ctx_slot.pop_front());
      ctx_release_ctx = 1'(release_ctx_index.pop_front());
    end
    if ($urandom_range(499) == 0) begin
      margin = 16'($urandom_range(1000, 128));
    end
    #1;
    q_conflict = row_pending(q_slot, q_row);

    // SHADOW WRITE
    #1;
    shadow_index = 0;
    while (shadow_index < periods.size() && periods[shadow_index].written) begin
      shadow_index++;
    end
    bp_wr_en = (shadow == SH_WAIT) && !bp_hold;
    if (shadow == SH_WAIT && bp_hold) begin
      held_writes++;
      if (q_conflict) begin
        conflict_holds++;
      end else begin
        full_holds++;
      end
    end

    // CHECK OUTPUTS
    #1;
    held_before = ctx_held;
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 2; c++) begin
        if (ctx_held[2*s+c] !== 1'(held[s][c])) begin
          fail($sformatf("ctx_held[%0d] is %b, want %0d", 2*s+c, ctx_held[2*s+c], held[s][c]));
        end
      end
    end
    if (!rst && $isunknown({start, bp_hold, job_push, step_done, ctx_held})) begin
      fail("unknown control output");
    end
    if (start === 1'b1 && $isunknown({start_slot, start_bank, start_first, start_margin, start_best})) begin
      fail("unknown start values");
    end
    check_copy();
    check_write();
    check_start();
    if (step_done !== list_done) begin
      fail("step_done differs from list done");
    end
    step_dones += step_done;
  endtask

  task automatic check_copy();
    if (list_done) begin
      int index;
      index = 0;
      while (index < periods.size() && periods[index].copied) begin
        index++;
      end
      dones++;
      if (index >= periods.size()) begin
        fail("list done with no period running");
      end else begin
        if (index != 0) begin
          fail("copy into a shadow that still holds a list");
        end
        if (copy_slot !== 1'(periods[index].slot) || copy_row !== 7'(periods[index].step)) begin
          fail($sformatf("copy of slot %0d row %0d, want slot %0d row %0d", copy_slot, copy_row, periods[index].slot, periods[index].step & 127));
        end
        periods[index].copied = 1;
        best_model[periods[index].slot] = 16'($urandom);
        best[periods[index].slot] = best_model[periods[index].slot];
      end
    end
  endtask

  task automatic check_write();
    ev_bp_write = bp_wr_en;
    ev_push = job_push;
    ev_job = job;
    if (job_push && !bp_wr_en) begin
      fail("job push without a backpointer write");
    end
    if (bp_wr_en) begin
      period_t p;
      bit regular;
      p = periods[shadow_index];
      if (row_pending(p.slot, p.step & 127)) begin
        fail($sformatf("slot %0d row %0d written while a job still has to read it", p.slot, p.step & 127));
      end
      regular = (p.step >= 127) && (p.step % 32 == 31) && !p.last;
      if (job_push !== (regular || p.last)) begin
        fail($sformatf("slot %0d step %0d: job push %b", p.slot, p.step, job_push));
      end
      if (job_push) begin
        job_t want;
        int u;
        pushes++;
        if (job_full) begin
          fail("job push into a full queue");
        end
        u = has_regular[p.slot] ? last_regular[p.slot] - 95 : 0;
        want.slot = 1'(p.slot);
        want.ctx = 1'(p.ctx);
        want.final_job = p.last;
        want.head = p.head;
        want.tail = p.tail;
        want.tag = p.tag;
        want.newest = STEP_W'(p.step);
        want.converge = p.last ? 7'd0 : 7'd96;
        want.emit = p.last ? 8'(p.step - u + 1) : 8'd32;
        want.length = (STEP_W+1)'(p.step + 1);
        if (wrong_expectation && p.last) begin
          want.emit = want.emit + 8'd1;
        end
        if (job.slot !== want.slot || job.ctx !== want.ctx || job.final_job !== want.final_job
            || job.head !== want.head || job.tail !== want.tail || job.tag !== want.tag
            || job.newest !== want.newest || job.converge !== want.converge || job.emit !== want.emit
            || (p.last && job.length !== want.length)) begin
          fail($sformatf("job %p, want %p", job, want));
        end
      end
    end
  endtask

  // A period may start when the slot is ready, its beam is written, the
  // newest unwritten list will not be held, and a first step finds a context.
  function automatic bit may_start(input int s);
    int newest;
    if (!step_ready[s] || slot_in_flight(s)) begin
      return 0;
    end
    if (step_info[s].first && held[s][0] && held[s][1]) begin
      if (exp_idle) begin
        context_refusals++;
      end
      return 0;
    end
    newest = -1;
    foreach (periods[i]) begin
      if (!periods[i].written) begin
        newest = i;
      end
    end
    if (newest >= 0) begin
      period_t p;
      bit calls;
      p = periods[newest];
      calls = p.last || ((p.step >= 127) && (p.step % 32 == 31));
      if (row_pending(p.slot, p.step & 127) || (calls && job_full)) begin
        refused_starts++;
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_start();
    bit ok [2];
    ev_start = start;
    ev_start_slot = start_slot;
    ev_start_first = start_first;
    for (int s = 0; s < 2; s++) begin
      ok[s] = may_start(s);
    end
    if (start) begin
      int s;
      s = start_slot;
      starts++;
      if (measuring) begin
        if (measured_starts == 0) begin
          first_start_cycle = cycle;
        end
        last_start_cycle = cycle;
        measured_starts++;
      end
      if (!exp_idle) begin
        fail("start while the expansion is busy");
      end
      if (!ok[s]) begin
        fail($sformatf("start of slot %0d, which may not start", s));
      end
      if (ok[0] && ok[1] && s == last_started) begin
        fail($sformatf("slot %0d started again although the other slot was ready", s));
      end
      if (step_info[s].first && held[s][0] && held[s][1]) begin
        fail($sformatf("slot %0d took a third context", s));
      end
      if (start_bank !== bank[s] || start_first !== step_info[s].first) begin
        fail($sformatf("start of slot %0d with bank %b first %b", s, start_bank, start_first));
      end
      if (start_first) begin
        chunk_margin[s] = margin;
        if (start_best !== 16'sd0 || start_margin !== margin) begin
          fail($sformatf("first step of slot %0d with best %0d margin %0d", s, start_best, start_margin));
        end
      end else if (start_best !== best_model[s] || start_margin !== chunk_margin[s]) begin
        fail($sformatf("step of slot %0d with best %0d margin %0d, want %0d and %0d", s, start_best, start_margin, best_model[s], chunk_margin[s]));
      end
    end else if (exp_idle && !rst && (ok[0] || ok[1])) begin
      missed_starts++;
      fail("a period could start but did not");
    end
    for (int s = 0; s < 2; s++) begin
      if (step_ready[s] && step_info[s].first && held[s][0] && held[s][1]) begin
        waits_for_context++;
      end
    end
  endtask

  // PLANS
  task automatic add_chunks(input int s, input int count, input int min_length, input int max_length);
    for (int i = 0; i < count; i++) begin
      chunk_t c;
      c.length = $urandom_range(max_length, min_length);
      if ($urandom_range(3) == 0) begin
        c.length = 129;
      end
      c.tag = 16'($urandom);
      c.head = 1'($urandom);
      c.tail = 1'($urandom);
      plan[s].push_back(c);
    end
  endtask

  task automatic run_until_idle(input int limit);
    int spent;
    spent = 0;
    while ((plan[0].size() != 0 || plan[1].size() != 0 || have_chunk[0] || have_chunk[1]
            || periods.size() != 0 || jobs.size() != 0 || release_due.size() != 0) && spent < limit) begin
      @(negedge clk);
      cycle++;
      cycle_step();
      spent++;
    end
    if (spent >= limit) begin
      fail($sformatf("work left after %0d cycles: %0d periods, %0d jobs, plans %0d %0d, chunks %0d %0d at steps %0d %0d, ready %b, held %b, releases %0d",
                     limit, periods.size(), jobs.size(), plan[0].size(), plan[1].size(), have_chunk[0], have_chunk[1],
                     step_index[0], step_index[1], step_ready, ctx_held, release_due.size()));
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      cycle_step();
    end
  endtask

  // SEQUENCE
  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    errors = 0;
    cycle = 0;
    starts = 0;
    dones = 0;
    step_dones = 0;
    pushes = 0;
    held_writes = 0;
    conflict_holds = 0;
    full_holds = 0;
    full_percent = 0;
    full_wait = 0;
    refused_starts = 0;
    context_refusals = 0;
    waits_for_context = 0;
    missed_starts = 0;
    measuring = 0;
    measured_starts = 0;
    margin = 16'd200;
    best[0] = '0;
    best[1] = '0;
    bp_wr_en = 1'b0;
    ctx_release = 1'b0;
    list_done = 1'b0;
    beam_done = 1'b0;
    exp_idle = 1'b0;
    step_ready = 2'b00;
    q_conflict = 1'b0;
    job_full = 1'b0;
    slot_enabled[0] = 1;
    slot_enabled[1] = 1;
    chunks_done[0] = 0;
    chunks_done[1] = 0;
    have_chunk[0] = 0;
    have_chunk[1] = 0;

    // Sustained rate: both slots always ready, no backpressure.
    ready_delay_max = 0;
    stall_percent = 0;
    stall_max = 0;
    release_delay_max = 50;
    add_chunks(0, 3, 300, 500);
    add_chunks(1, 3, 300, 500);
    rst = 1'b1;
    reset_models();
    run_cycles(4);
    rst = 1'b0;
    run_cycles(2000);
    measuring = 1;
    run_cycles(50 * PERIOD);
    measuring = 0;
    run_until_idle(2000000);
    $display("sustained: %0d starts in %0d cycles, %0d cycles a step", measured_starts - 1,
             last_start_cycle - first_start_cycle, (last_start_cycle - first_start_cycle) / (measured_starts - 1));
    if ((last_start_cycle - first_start_cycle) != PERIOD * (measured_starts - 1)) begin
      fail("periods did not run back to back");
    end

    // Random delays, traceback stalls, a full job queue and slow chunk ends.
    full_percent = 50;
    ready_delay_max = 200;
    stall_percent = 20;
    stall_max = 400;
    release_delay_max = 3000;
    add_chunks(0, 8, 129, 300);
    add_chunks(1, 8, 129, 300);
    run_until_idle(4000000);

    // Long stalls with short chunks, so that a slot runs out of contexts.
    full_percent = 0;
    ready_delay_max = 5;
    stall_percent = 5;
    stall_max = 3000;
    release_delay_max = 120000;
    add_chunks(0, 6, 129, 135);
    add_chunks(1, 6, 129, 135);
    run_until_idle(4000000);

    // A lone chunk in slot 1.
    slot_enabled[0] = 0;
    ready_delay_max = 0;
    stall_percent = 0;
    release_delay_max = 10;
    add_chunks(1, 1, 200, 200);
    run_until_idle(1000000);
    slot_enabled[0] = 1;

    // Reset in mid-run, then both slots again.
    ready_delay_max = 50;
    stall_percent = 10;
    stall_max = 300;
    release_delay_max = 500;
    add_chunks(0, 2, 160, 200);
    add_chunks(1, 2, 160, 200);
    run_cycles(30000);
    rst = 1'b1;
    reset_models();
    run_cycles(3);
    rst = 1'b0;
    if (ctx_held !== 4'b0000) begin
      fail($sformatf("ctx_held %b after reset", ctx_held));
    end
    run_until_idle(2000000);
    run_cycles(100);

    $display("starts %0d, lists done %0d, jobs %0d, held writes %0d by a conflict and %0d by a full queue, refused starts %0d, starts refused for a context %0d",
             starts, dones, pushes, conflict_holds, full_holds, refused_starts, context_refusals);
    if (conflict_holds == 0 || full_holds == 0 || refused_starts == 0 || context_refusals == 0) begin
      fail("no held write or no wait for a context was seen");
    end
    if (step_dones != dones) begin
      fail("step_done count differs");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "step sequencer bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #500ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "step sequencer bench hung");
  end

endmodule
