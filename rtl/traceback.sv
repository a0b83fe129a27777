// Backpointer memory, traceback job queue, row follower and move stack.
module traceback
  import beam_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                scan_mode,

  // BACKPOINTER WRITE
  input  logic                bp_wr_en,
  input  logic [7:0]          bp_wr_addr,
  input  logic [ROW_BITS-1:0] bp_wr_data,

  // JOBS
  input  logic                job_push,
  input  job_t                job_in,
  output logic                job_full,

  // CONFLICT QUERY
  input  logic                q_slot,
  input  logic [6:0]          q_row,
  output logic                q_conflict,

  // MOVE STREAM
  output logic                mv_valid,
  input  logic                mv_ready,
  output logic [2:0]          mv_move,
  output logic [STEP_W-1:0]   mv_step,
  output logic                mv_end,
  output job_t                mv_job
);

  localparam int DEPTH = 4;
  localparam int ENTRIES = ROW_BITS / 10;
  localparam int STACK = 128;

  // JOB QUEUE
  job_t             queue_job    [DEPTH];
  logic [6:0]       queue_oldest [DEPTH];  // last row the job reads
  logic [DEPTH-1:0] queue_valid;
  logic [2:0]       queue_count;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic             queue_pop;
  logic [7:0]       push_rows;
  logic [6:0]       push_oldest;

  assign job_full = queue_count[2];
  assign push_rows = {1'b0, job_in.converge} + job_in.emit;
  assign push_oldest = job_in.newest[6:0] - push_rows[6:0] + 7'd1;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic       entry_clk;
    logic       valid_clk;
    logic       entry_push;
    logic       entry_pop;
    logic       stored_valid;
    job_t       stored_job;
    logic [6:0] stored_oldest;

    assign entry_push = job_push && write_ptr == entry;
    assign entry_pop = queue_pop && read_ptr == entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_job <= job_in;
      stored_oldest <= push_oldest;
    end

    clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (entry_push || entry_pop || rst),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      stored_valid <= !rst && entry_push && !entry_pop;
    end

    assign queue_valid[entry] = stored_valid;

    assign queue_job[entry] = stored_job;
    assign queue_oldest[entry] = stored_oldest;
  end

  // QUEUE POINTERS
  logic write_clk;
  logic read_clk;
  logic count_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (job_push || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 2'd1;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (queue_pop || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_ptr + 2'd1;
    end
  end

  // A push and a pop in one cycle leave the count as it is.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((job_push != queue_pop) || rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      queue_count <= '0;
    end else if (job_push) begin
      queue_count <= queue_count + 3'd1;
    end else begin
      queue_count <= queue_count - 3'd1;
    end
  end

  // ACTIVE JOB
  logic       active;
  job_t       act_job;
  logic [6:0] read_row;                   // row of the next read
  logic [6:0] converge_left;
  logic [7:0] emit_left;
  logic [6:0] act_oldest;
  logic       act_owns_stack;
  logic       read_wanted;
  logic       issue;
  logic       emit_read;
  logic       claim;
  logic       stack_free;
  logic       act_job_clk;
  logic       row_clk;
  logic       converge_clk;
  logic       emit_clk;
  logic       owns_clk;

  assign queue_pop = !active && queue_count != '0;
  assign emit_read = converge_left == '0;
  assign read_wanted = active && (!emit_read || act_owns_stack || stack_free);
  assign issue = read_wanted && !bp_wr_en;
  assign claim = issue && emit_read && !act_owns_stack;

  clock_gate u_act_job_gate (
    .clk         (clk),
    .enable      (queue_pop || rst),
    .test_enable (scan_en),
    .gated_clk   (act_job_clk)
  );

  always_ff @(posedge act_job_clk) begin
    act_job <= queue_job[read_ptr];
    act_oldest <= queue_oldest[read_ptr];
  end

  // Each counter and flag of the active job has its own gate, opened only
  // in the cycles that change it.
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (queue_pop || issue || rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      read_row <= '0;
    end else if (queue_pop) begin
      read_row <= queue_job[read_ptr].newest[6:0];
    end else begin
      read_row <= read_row - 7'd1;
    end
  end

  clock_gate u_converge_gate (
    .clk         (clk),
    .enable      (queue_pop || (issue && !emit_read) || rst),
    .test_enable (scan_en),
    .gated_clk   (converge_clk)
  );

  always_ff @(posedge converge_clk) begin
    if (rst) begin
      converge_left <= '0;
    end else if (queue_pop) begin
      converge_left <= queue_job[read_ptr].converge;
    end else begin
      converge_left <= converge_left - 7'd1;
    end
  end

  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (queue_pop || (issue && emit_read) || rst),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (rst) begin
      active <= 1'b0;
      emit_left <= '0;
    end else if (queue_pop) begin
      active <= 1'b1;
      emit_left <= queue_job[read_ptr].emit;
    end else begin
      active <= emit_left != 8'd1;
      emit_left <= emit_left - 8'd1;
    end
  end

  clock_gate u_owns_gate (
    .clk         (clk),
    .enable      (queue_pop || claim || rst),
    .test_enable (scan_en),
    .gated_clk   (owns_clk)
  );

  always_ff @(posedge owns_clk) begin
    act_owns_stack <= !rst && !queue_pop;
  end

  // CONFLICT QUERY
  // A job still needs the rows from its next read down to its oldest, modulo
  // 128. A job of 128 rows has its oldest row just above its newest, so the
  // wrapped range covers the whole slot. Only the compares see q_row.
  function automatic logic row_needed(logic [6:0] row, logic [6:0] oldest, logic [6:0] newest);
    logic above;
    logic below;
    above = row >= oldest;
    below = row <= newest;
    if (newest < oldest) begin
      return above || below;
    end
    return above && below;
  endfunction

  always_comb begin
    q_conflict = active && act_job.slot == q_slot && row_needed(q_row, act_oldest, read_row);
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (queue_valid[entry] && queue_job[entry].slot == q_slot
          && row_needed(q_row, queue_oldest[entry], queue_job[entry].newest[6:0])) begin
        q_conflict = 1'b1;
      end
    end
  end

  // BACKPOINTER MACROS
  // The shadow's write wins the port, and the read waits a cycle.
  logic                bp_ce;
  logic [7:0]          bp_addr;
  logic [ROW_BITS-1:0] row_data;

  assign bp_ce = bp_wr_en || read_wanted;
  assign bp_addr = bp_wr_en ? bp_wr_addr : {act_job.slot, read_row};

  sram_256x256 u_bp0 (
    .clk   (clk),
    .test_mode (scan_mode),
    .ce    (bp_ce),
    .we    (bp_wr_en),
    .addr  (bp_addr),
    .wdata (bp_wr_data[255:0]),
    .rdata (row_data[255:0])
  );

  sram_256x256 u_bp1 (
    .clk   (clk),
    .test_mode (scan_mode),
    .ce    (bp_ce),
    .we    (bp_wr_en),
    .addr  (bp_addr),
    .wdata (bp_wr_data[511:256]),
    .rdata (row_data[511:256])
  );

  sram_256x256 u_bp2 (
    .clk   (clk),
    .test_mode (scan_mode),
    .ce    (bp_ce),
    .we    (bp_wr_en),
    .addr  (bp_addr),
    .wdata (bp_wr_data[767:512]),
    .rdata (row_data[767:512])
  );

  sram_256x256 u_bp3 (
    .clk   (clk),
    .test_mode (scan_mode),
    .ce    (bp_ce),
    .we    (bp_wr_en),
    .addr  (bp_addr),
    .wdata (bp_wr_data[1023:768]),
    .rdata (row_data[1023:768])
  );

  sram_256x256 u_bp4 (
    .clk   (clk),
    .test_mode (scan_mode),
    .ce    (bp_ce),
    .we    (bp_wr_en),
    .addr  (bp_addr),
    .wdata (bp_wr_data[1279:1024]),
    .rdata (row_data[1279:1024])
  );

  // ENTRY SELECT
  // The row follow is the one loop here: macro data, an AND-OR over 128
  // entries, and the parent into the index flops. The index is held in
  // binary and decoded while the macro is read, so the decode stays out of
  // that loop.
  logic               data_valid;
  logic               data_emit;
  logic [6:0]         index;
  logic [ENTRIES-1:0] index_onehot;
  logic [ENTRIES-1:0] masked [10];
  logic [9:0]         entry;
  logic               index_load;
  logic               index_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_emit <= 1'b0;
    end else begin
      data_valid <= issue;
      data_emit <= issue && emit_read;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      index_onehot[i] = index == 7'(i);
    end
  end

  always_comb begin
    for (int bit_pos = 0; bit_pos < 10; bit_pos++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        masked[bit_pos][i] = row_data[10 * i + bit_pos] & index_onehot[i];
      end
      entry[bit_pos] = |masked[bit_pos];
    end
  end

  // A job's first row starts from entry 0. The job is taken from the queue
  // no earlier than the cycle of the previous job's last data, which needs
  // no index, so the load at that cycle can win.
  assign index_load = queue_pop || data_valid;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load || rst),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (queue_pop) begin
      index <= '0;
    end else begin
      index <= entry[9:3];
    end
  end

  // MOVE STACK
  // Moves are pushed newest first and leave from the same end, oldest first.
  // The stack shifts as a whole, so the push and the output use entry 0 only.
  logic              filling;
  logic              draining;
  logic [7:0]        stack_left;          // pushes or pops left in this job
  logic [STEP_W-1:0] stack_step;
  job_t              stack_job;
  logic [2:0]        stack_move [STACK - 1];
  logic [2:0]        stack_end;           // the far entry
  logic              push;
  logic              pop;
  logic              stack_clk;
  logic              stack_end_clk;
  logic              left_clk;
  logic              filling_clk;
  logic              draining_clk;
  logic              step_clk;
  logic              stack_job_clk;
  logic              last_left;

  assign stack_free = !filling && !draining;
  assign push = data_valid && data_emit;
  assign pop = mv_valid && mv_ready;

  clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (push || pop || rst),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  // The shift direction comes straight from a state flop rather than from
  // push, because it fans out to every stack entry.
  always_ff @(posedge stack_clk) begin
    if (filling) begin
      stack_move[0] <= entry[2:0];
      for (int i = 1; i < STACK - 1; i++) begin
        stack_move[i] <= stack_move[i - 1];
      end
    end else begin
      for (int i = 0; i < STACK - 2; i++) begin
        stack_move[i] <= stack_move[i + 1];
      end
      stack_move[STACK - 2] <= stack_end;
    end
  end

  // The far end takes a move only while the stack fills.
  clock_gate u_stack_end_gate (
    .clk         (clk),
    .enable      ((push || pop || rst) && filling),
    .test_enable (scan_en),
    .gated_clk   (stack_end_clk)
  );

  always_ff @(posedge stack_end_clk) begin
    stack_end <= stack_move[STACK - 2];
  end

  assign last_left = stack_left == 8'd1;

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (claim || push || pop || rst),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (rst) begin
      stack_left <= '0;
    end else if (claim) begin
      stack_left <= act_job.emit;
    end else if (push && last_left) begin
      stack_left <= stack_job.emit;
    end else begin
      stack_left <= stack_left - 8'd1;
    end
  end

  clock_gate u_filling_gate (
    .clk         (clk),
    .enable      (claim || (push && last_left) || rst),
    .test_enable (scan_en),
    .gated_clk   (filling_clk)
  );

  always_ff @(posedge filling_clk) begin
    filling <= !rst && claim;
  end

  clock_gate u_draining_gate (
    .clk         (clk),
    .enable      ((!claim && (push || pop) && last_left) || rst),
    .test_enable (scan_en),
    .gated_clk   (draining_clk)
  );

  always_ff @(posedge draining_clk) begin
    draining <= !rst && push;
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (claim || (pop && !push) || rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      stack_step <= '0;
    end else if (claim) begin
      stack_step <= act_job.newest - STEP_W'(act_job.converge) - STEP_W'(act_job.emit) + STEP_W'(1);
    end else begin
      stack_step <= stack_step + STEP_W'(1);
    end
  end

  clock_gate u_stack_job_gate (
    .clk         (clk),
    .enable      (claim || rst),
    .test_enable (scan_en),
    .gated_clk   (stack_job_clk)
  );

  always_ff @(posedge stack_job_clk) begin
    stack_job <= act_job;
  end

  assign mv_valid = draining;
  assign mv_move = stack_move[0];
  assign mv_step = stack_step;
  assign mv_end = mv_valid && stack_left == 8'd1;
  assign mv_job = stack_job;

  // CONTRACT
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(job_push && job_full))
        else $error("job pushed into a full queue");
      assert (!job_push || (job_in.emit != '0 && push_rows <= 8'd128))
        else $error("job with no emitted row or more than 128 rows");
    end
  end

endmodule
