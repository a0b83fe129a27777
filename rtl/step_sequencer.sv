// Step sequencer that starts list periods and keeps chunk contexts and traceback requests.
module step_sequencer
  import beam_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // SCORE LOADER
  input  logic         [1:0] step_ready,
  input  step_info_t   [1:0] step_info,
  input  logic         [1:0] step_bank,

  // EXPANSION
  input  logic               exp_idle,
  output logic               start,
  output logic               start_slot,
  output logic               start_bank,
  output logic               start_first,
  output logic        [15:0] start_margin,
  output logic signed [15:0] start_best,

  // LIST AND SHADOW
  input  logic               list_done,
  output logic               copy_slot,
  output logic         [6:0] copy_row,
  output logic               bp_hold,
  input  logic               bp_wr_en,
  input  logic               beam_done,
  input  logic               beam_done_slot,
  input  logic signed [15:0] best [2],

  // TRACEBACK
  output logic               job_push,
  output job_t               job,
  input  logic               job_full,
  output logic               q_slot,
  output logic         [6:0] q_row,
  input  logic               q_conflict,

  // BASE PACKER
  input  logic               ctx_release,
  input  logic               ctx_release_slot,
  input  logic               ctx_release_ctx,

  // REGISTERS
  input  logic        [15:0] margin,
  output logic               step_done,
  output logic         [3:0] ctx_held
);

  // A period in flight, from its start to its beam_done.
  typedef struct packed {
    logic              slot;
    logic              ctx;
    logic [STEP_W-1:0] step;
    logic              regular;           // calls for a regular traceback
    logic              last;              // calls for the final traceback
  } desc_t;

  // A chunk context without its held flag.
  typedef struct packed {
    logic [15:0] tag;
    logic        head;
    logic        tail;
    logic [15:0] margin;
  } chunk_t;

  // PERIOD QUEUE
  // Pointers advance on start, copy, backpointer write and beam_done, in that
  // order of a period's life. At most three periods are in flight.
  logic [3:0]        desc_valid;
  desc_t [3:0]       desc;
  desc_t             new_desc;
  logic [1:0]        alloc_ptr;
  logic [1:0]        copy_ptr;
  logic [1:0]        write_ptr;
  logic [1:0]        retire_ptr;
  logic [1:0]        newest_ptr;
  logic [1:0]        write_ptr_next;
  desc_t             query;               // oldest period not yet written
  desc_t             query_next;

  logic              shadow_pending;      // copied, backpointer write not done
  logic              list_pending;        // some period not yet written
  logic              write_job;
  logic [1:0]        inflight;

  assign newest_ptr     = alloc_ptr - 2'd1;
  assign shadow_pending = (copy_ptr != write_ptr);
  assign list_pending   = (alloc_ptr != write_ptr);
  assign write_job      = query.regular | query.last;

  always_comb begin
    inflight = 2'b00;
    for (int i = 0; i < 4; i++) begin
      if (desc_valid[i]) begin
        inflight[desc[i].slot] = 1'b1;
      end
    end
  end

  // CONFLICT QUERY
  // The query names the oldest list without its backpointer write. It serves
  // the hold while that list is in the shadow, and the start check while it is
  // the only such list. A flop copy of its descriptor keeps the pointer mux off
  // the path through the traceback's compare to the hold and the start.
  assign write_ptr_next = write_ptr + 2'(bp_wr_en);

  always_comb begin
    if (start && alloc_ptr == write_ptr_next) begin
      query_next = new_desc;
    end else begin
      query_next = desc[write_ptr_next];
    end
  end

  always_ff @(posedge clk) begin
    query <= query_next;
  end

  assign q_slot = query.slot;
  assign q_row  = query.step[6:0];

  assign bp_hold = shadow_pending & (q_conflict | (write_job & job_full));

  // START CHECK
  // Only one list can be checked a cycle, so no period starts while two lists
  // wait for their backpointer writes. The expansion is busy then anyway.
  logic       write_clear;
  logic [1:0] held_free;
  logic [1:0] slot_ok;
  logic       prefer;
  logic       last_slot;

  logic [1:0][1:0] held;                  // [slot][context]
  logic [1:0]      cur_ctx;

  always_comb begin
    if (!list_pending) begin
      write_clear = 1'b1;
    end else if (newest_ptr != write_ptr) begin
      write_clear = 1'b0;
    end else begin
      write_clear = ~q_conflict & ~(write_job & job_full);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot_ok
    assign held_free[s] = ~held[s][0] | ~held[s][1];
    assign slot_ok[s]   = step_ready[s] & ~inflight[s] & (~step_info[s].first | held_free[s]);
  end

  assign prefer     = ~last_slot;
  assign start      = ~rst & exp_idle & write_clear & ~desc_valid[alloc_ptr] & (slot_ok[0] | slot_ok[1]);
  assign start_slot = slot_ok[prefer] ? prefer : ~prefer;

  // START VALUES
  chunk_t [1:0][1:0]              chunk;  // [slot][context]
  logic   [1:0][1:0][STEP_W-1:0]  ctx_step;
  logic                           take_ctx;
  logic                           start_ctx;
  logic   [STEP_W-1:0]            start_step;

  assign start_bank  = step_bank[start_slot];
  assign start_first = step_info[start_slot].first;
  assign take_ctx    = held[start_slot][0];
  assign start_ctx   = start_first ? take_ctx : cur_ctx[start_slot];
  assign start_step  = start_first ? '0 : ctx_step[start_slot][cur_ctx[start_slot]];

  assign start_margin = start_first ? margin : chunk[start_slot][cur_ctx[start_slot]].margin;
  assign start_best   = start_first ? 16'sd0 : best[start_slot];

  assign new_desc.slot    = start_slot;
  assign new_desc.ctx     = start_ctx;
  assign new_desc.step    = start_step;
  assign new_desc.regular = (start_step >= STEP_W'(127)) & (start_step[4:0] == 5'd31) & ~step_info[start_slot].last;
  assign new_desc.last    = step_info[start_slot].last;

  for (genvar i = 0; i < 4; i++) begin : g_desc
    logic  desc_clk;
    logic  valid_clk;
    logic  allocate;
    logic  retire;
    logic  stored_valid;
    desc_t entry;

    assign allocate = start & (alloc_ptr == 2'(i));
    assign retire   = beam_done & (retire_ptr == 2'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | allocate),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      entry <= new_desc;
    end

    assign desc[i] = entry;

    clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (rst | allocate | retire),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      stored_valid <= ~rst & allocate & ~retire;
    end

    assign desc_valid[i] = stored_valid;
  end

  // POINTERS
  logic alloc_clk;
  logic copy_clk;
  logic write_clk;
  logic retire_clk;

  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (rst | start),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    if (rst) begin
      alloc_ptr <= 2'd0;
      last_slot <= 1'b1;
    end else begin
      alloc_ptr <= alloc_ptr + 2'd1;
      last_slot <= start_slot;
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (rst | list_done),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      copy_ptr <= 2'd0;
    end else begin
      copy_ptr <= copy_ptr + 2'd1;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | bp_wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
    end else begin
      write_ptr <= write_ptr + 2'd1;
    end
  end

  clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (rst | beam_done),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    if (rst) begin
      retire_ptr <= 2'd0;
    end else begin
      retire_ptr <= retire_ptr + 2'd1;
    end
  end

  // COPY
  assign copy_slot = desc[copy_ptr].slot;
  assign copy_row  = desc[copy_ptr].step[6:0];
  assign step_done = list_done;

  // CONTEXTS
  for (genvar s = 0; s < 2; s++) begin : g_ctx_slot
    logic current_clk;
    logic current;

    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (rst | (start & start_first & (start_slot == 1'(s)))),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
      current <= ~rst & take_ctx;
    end

    assign cur_ctx[s] = current;

    for (genvar c = 0; c < 2; c++) begin : g_ctx
      logic              taken;
      logic              released;
      logic              advance;
      logic              chunk_clk;
      logic              step_clk;
      logic              held_clk;
      logic              stored_held;
      chunk_t            entry;
      logic [STEP_W-1:0] step_count;

      assign taken    = start & start_first & (start_slot == 1'(s)) & (take_ctx == 1'(c));
      assign released = ctx_release & (ctx_release_slot == 1'(s)) & (ctx_release_ctx == 1'(c));
      assign advance  = start & (start_slot == 1'(s)) & (start_ctx == 1'(c));

      clock_gate u_held_gate (
        .clk         (clk),
        .enable      (rst | taken | released),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always_ff @(posedge held_clk) begin
        stored_held <= ~rst & taken & ~released;
      end

      assign held[s][c] = stored_held;

      clock_gate u_chunk_gate (
        .clk         (clk),
        .enable      (rst | taken),
        .test_enable (scan_en),
        .gated_clk   (chunk_clk)
      );

      always_ff @(posedge chunk_clk) begin
        entry.tag    <= step_info[s].tag;
        entry.head   <= step_info[s].head;
        entry.tail   <= step_info[s].tail;
        entry.margin <= margin;
      end

      assign chunk[s][c] = entry;

      clock_gate u_step_gate (
        .clk         (clk),
        .enable      (rst | advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
      );

      always_ff @(posedge step_clk) begin
        if (rst) begin
          step_count <= '0;
        end else begin
          step_count <= start_step + STEP_W'(1);
        end
      end

      assign ctx_step[s][c] = step_count;

      assign ctx_held[2*s + c] = held[s][c];
    end
  end

  // TRACEBACK JOBS
  // The final job emits every row after the last regular job's emitted rows,
  // so each slot keeps the newest step of its last regular job.
  desc_t                  wdesc;            // the list being written
  logic [15:0]            wtag;
  logic                   whead;
  logic                   wtail;
  logic [1:0]             has_regular;
  logic [1:0][STEP_W-1:0] last_regular;
  logic [STEP_W:0]        final_emit;

  assign wdesc  = query;
  assign wtag   = chunk[wdesc.slot][wdesc.ctx].tag;
  assign whead  = chunk[wdesc.slot][wdesc.ctx].head;
  assign wtail  = chunk[wdesc.slot][wdesc.ctx].tail;

  assign final_emit = has_regular[wdesc.slot]
                    ? {1'b0, wdesc.step} - {1'b0, last_regular[wdesc.slot]} + (STEP_W+1)'(96)
                    : {1'b0, wdesc.step} + (STEP_W+1)'(1);

  assign job_push = bp_wr_en & write_job;

  always_comb begin
    job.slot      = wdesc.slot;
    job.ctx       = wdesc.ctx;
    job.final_job = wdesc.last;
    job.head      = whead;
    job.tail      = wtail;
    job.tag       = wtag;
    job.newest    = wdesc.step;
    job.converge  = wdesc.last ? 7'd0 : 7'd96;
    job.emit      = wdesc.last ? final_emit[7:0] : 8'd32;
    job.length    = {1'b0, wdesc.step} + (STEP_W+1)'(1);
  end

  for (genvar s = 0; s < 2; s++) begin : g_regular
    logic              regular_clk;
    logic              has_clk;
    logic              regular_push;
    logic              chunk_start;
    logic              stored_has;
    logic [STEP_W-1:0] newest;

    assign regular_push = job_push & wdesc.regular & (wdesc.slot == 1'(s));
    assign chunk_start  = start & start_first & (start_slot == 1'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | regular_push),
      .test_enable (scan_en),
      .gated_clk   (regular_clk)
    );

    always_ff @(posedge regular_clk) begin
      newest <= wdesc.step;
    end

    assign last_regular[s] = newest;

    clock_gate u_has_gate (
      .clk         (clk),
      .enable      (rst | regular_push | chunk_start),
      .test_enable (scan_en),
      .gated_clk   (has_clk)
    );

    always_ff @(posedge has_clk) begin
      stored_has <= ~rst & regular_push;
    end

    assign has_regular[s] = stored_has;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!list_done || (copy_ptr == retire_ptr))
        else $error("step sequencer: copy into a busy shadow");
      assert (!list_done || (alloc_ptr != copy_ptr))
        else $error("step sequencer: list done with no period running");
      assert (!bp_wr_en || shadow_pending)
        else $error("step sequencer: backpointer write with no list in the shadow");
      assert (!(bp_wr_en && bp_hold))
        else $error("step sequencer: backpointer write while held");
      assert (!beam_done || (write_ptr != retire_ptr && desc[retire_ptr].slot == beam_done_slot))
        else $error("step sequencer: beam done of slot %0d out of order", beam_done_slot);
      assert (!(job_push && job_full))
        else $error("step sequencer: job push into a full queue");
      assert (!(job_push && wdesc.last && (final_emit == '0 || final_emit > (STEP_W+1)'(128))))
        else $error("step sequencer: final job emits %0d rows", final_emit);
      assert (!start || exp_idle)
        else $error("step sequencer: start while the expansion is busy");
      assert (!start || !inflight[start_slot])
        else $error("step sequencer: start of slot %0d before its beam is written", start_slot);
      assert (!start || start_first || held[start_slot][cur_ctx[start_slot]])
        else $error("step sequencer: step of slot %0d with no chunk context", start_slot);
      assert (alloc_ptr == write_ptr || query == desc[write_ptr])
        else $error("step sequencer: query copy differs from its descriptor");
      assert (!ctx_release || held[ctx_release_slot][ctx_release_ctx])
        else $error("step sequencer: release of free context %0d of slot %0d", ctx_release_ctx, ctx_release_slot);
    end
  end

endmodule
