// Stitching of traceback moves into base beats and the base stream output.
module base_packer
  import beam_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // MOVE STREAM
  input  logic              mv_valid,
  output logic              mv_ready,
  input  logic [2:0]        mv_move,
  input  logic [STEP_W-1:0] mv_step,
  input  logic              mv_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t              mv_job,       // its step fields are the traceback's
  /* verilator lint_on UNUSEDSIGNAL */

  // BASE STREAM
  output logic              bs_valid,
  input  logic              bs_ready,
  output logic [63:0]       bs_data,
  output logic [5:0]        bs_count,
  output logic [15:0]       bs_tag,
  output logic              bs_slot,
  output logic              bs_last,

  // ACCEPTED BEATS
  output logic              ctx_release,
  output logic              ctx_release_slot,
  output logic              ctx_release_ctx,
  output logic              bases_valid,
  output logic [5:0]        bases_count,
  output logic              chunk_done
);

  typedef struct packed {
    logic [63:0] data;
    logic [5:0]  count;
    logic [15:0] tag;
    logic        slot;
    logic        ctx;
    logic        last;
  } beat_t;

  // STITCHING
  logic accept;
  logic head_cut;
  logic tail_cut;
  logic kept;

  assign accept = mv_valid && mv_ready;
  assign head_cut = !mv_job.head && mv_step < STEP_W'(64);
  assign tail_cut = mv_job.final_job && !mv_job.tail && {1'b0, mv_step} + (STEP_W + 1)'(64) >= mv_job.length;
  assign kept = accept && mv_move[2] && !head_cut && !tail_cut;

  // JOB OF THE BEAT BEING PACKED
  logic        job_final;
  logic [15:0] job_tag;
  logic        job_slot;
  logic        job_ctx;
  logic        info_clk;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    job_final <= mv_job.final_job;
    job_tag <= mv_job.tag;
    job_slot <= mv_job.slot;
    job_ctx <= mv_job.ctx;
  end

  // PACKING
  // A full beat is held until the next kept base or the job's end, so the
  // final job's last beat carries 1 to 32 bases, and 0 only when it kept none.
  logic [63:0] pack_data;
  logic [5:0]  pack_count;
  logic        pack_full;
  logic        full_push;
  logic        end_pending;                // the job's last move was taken
  logic        end_beat;                   // the job's end makes a beat
  logic        end_done;
  logic        room;
  logic        count_clk;
  logic        pending_clk;
  logic [63:0] count_mask;

  assign pack_full = pack_count[5];
  assign full_push = kept && pack_full;
  assign end_beat = job_final || pack_count != '0;
  assign end_done = end_pending && (room || !end_beat);
  assign mv_ready = !end_pending && (room || !pack_full);

  // One gate for each base position, so a kept base clocks only its own two
  // flops.
  for (genvar base = 0; base < 32; base++) begin : g_pack
    logic       base_clk;
    logic       base_write;
    logic [1:0] stored_move;

    assign base_write = kept && (full_push ? base == 0 : pack_count == 6'(base));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (base_write || rst),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      stored_move <= mv_move[1:0];
    end

    assign pack_data[2 * base +: 2] = stored_move;
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (end_done || kept || rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || end_done) begin
      pack_count <= '0;
    end else if (full_push) begin
      pack_count <= 6'd1;
    end else begin
      pack_count <= pack_count + 6'd1;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((accept && mv_end) || end_done || rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    end_pending <= !rst && accept && mv_end;
  end

  // Bits above the count are driven low.
  always_comb begin
    for (int base = 0; base < 32; base++) begin
      count_mask[2 * base +: 2] = {2{pack_count > 6'(base)}};
    end
  end

  // BEAT BUFFER
  // Two beats wait here for the port register. Room is judged before this
  // cycle's transfer, so the packing side never looks at bs_ready.
  beat_t       buffer [2];
  logic [1:0]  buffer_count;
  logic        write_ptr;
  logic        read_ptr;
  logic        buffer_push;
  logic        buffer_pop;
  beat_t       new_beat;

  assign room = buffer_count != 2'd2;
  assign buffer_push = full_push || (end_done && end_beat);

  always_comb begin
    new_beat.data = pack_data & count_mask;
    new_beat.count = pack_count;
    new_beat.tag = job_tag;
    new_beat.slot = job_slot;
    new_beat.ctx = job_ctx;
    new_beat.last = end_pending && job_final;
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic  entry_clk;
    beat_t stored_beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((buffer_push && write_ptr == entry) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_beat <= new_beat;
    end

    assign buffer[entry] = stored_beat;
  end

  // BUFFER POINTERS
  logic buffer_count_clk;
  logic write_clk;
  logic read_clk;

  // A push and a pop in one cycle leave the count as it is.
  clock_gate u_buffer_count_gate (
    .clk         (clk),
    .enable      ((buffer_push != buffer_pop) || rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_count_clk)
  );

  always_ff @(posedge buffer_count_clk) begin
    if (rst) begin
      buffer_count <= '0;
    end else if (buffer_push) begin
      buffer_count <= buffer_count + 2'd1;
    end else begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (buffer_push || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_ptr <= !rst && !write_ptr;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (buffer_pop || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_ptr <= !rst && !read_ptr;
  end

  // PORT REGISTER
  // bs_ready drives only the port register's load, the buffer's pop and the
  // accepted-beat flops, through one or two gates. It is not registered
  // first, because a beat taken at an edge must leave the port at that edge.
  logic port_load;
  logic port_ctx;
  logic port_clk;
  logic valid_clk;

  assign port_load = (!bs_valid || bs_ready) && buffer_count != '0;
  assign buffer_pop = port_load;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    bs_data <= buffer[read_ptr].data;
    bs_count <= buffer[read_ptr].count;
    bs_tag <= buffer[read_ptr].tag;
    bs_slot <= buffer[read_ptr].slot;
    port_ctx <= buffer[read_ptr].ctx;
    bs_last <= buffer[read_ptr].last;
  end

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!bs_valid || bs_ready || rst),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    bs_valid <= !rst && buffer_count != '0;
  end

  // ACCEPTED BEATS
  logic last_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      bases_valid <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      bases_valid <= bs_valid && bs_ready;
      last_taken <= bs_valid && bs_ready && bs_last;
    end
  end

  always_ff @(posedge clk) begin
    bases_count <= bs_count;
    ctx_release_slot <= bs_slot;
    ctx_release_ctx <= port_ctx;
  end

  assign ctx_release = last_taken;
  assign chunk_done = last_taken;

endmodule
