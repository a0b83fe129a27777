// Score loader that reorders each step's beats into the double-buffered score memories.
module score_loader
  import beam_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             scan_mode,

  // SCORE STREAM
  input  logic             sc_valid,
  output logic             sc_ready,
  input  logic [319:0]     sc_data,
  input  logic             sc_start,
  input  logic             sc_slot,
  input  logic             sc_first,
  input  logic             sc_last,
  input  logic             sc_head,
  input  logic             sc_tail,
  input  logic [15:0]      sc_tag,

  // STEP BUFFERS
  output logic       [1:0] step_ready,
  output step_info_t [1:0] step_info,
  output logic       [1:0] step_bank,
  input  logic             step_release,
  input  logic             release_slot,
  output logic       [1:0] discarding,

  // SCORE READ PORT
  input  logic             rd_en,
  input  logic             rd_slot,
  input  logic             rd_bank,
  input  logic [6:0]       mv_rd_addr,
  input  logic [6:0]       st_rd_addr,
  output logic [255:0]     mv_rd_data,
  output logic [63:0]      st_rd_data
);

  typedef struct packed {
    logic         start;
    logic         slot;
    step_info_t   info;
    logic [319:0] data;
  } beat_t;

  // PORT REGISTERS
  // The ready flop resets high and is masked by the reset, so that a beat
  // offered in the first cycle after the reset is taken.
  logic  ready_q;
  logic  port_valid;
  beat_t port_beat;

  assign sc_ready = ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sc_valid & sc_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_beat.start <= sc_start;
    port_beat.slot  <= sc_slot;
    port_beat.info  <= '{first: sc_first, last: sc_last, head: sc_head, tail: sc_tail, tag: sc_tag};
    port_beat.data  <= sc_data;
  end

  // SKID BUFFER
  logic        [1:0] skid_count;
  logic              skid_head;
  logic              skid_tail;
  beat_t       [1:0] skid_beat;
  logic              skid_push;
  logic              skid_pop;
  logic        [1:0] skid_count_next;
  logic        [1:0] skid_count_step;

  logic              head_valid;
  beat_t             head;
  logic              take;
  logic              stall;

  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign head       = (skid_count != 2'd0) ? skid_beat[skid_head] : port_beat;
  assign take       = head_valid & ~stall;

  assign skid_push = port_valid & ((skid_count != 2'd0) | stall);
  assign skid_pop  = take & (skid_count != 2'd0);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  logic skid_count_clk;
  logic skid_head_clk;
  logic skid_tail_clk;

  clock_gate u_skid_count_gate (
    .clk         (clk),
    .enable      (rst | (skid_push ^ skid_pop)),
    .test_enable (scan_en),
    .gated_clk   (skid_count_clk)
  );

  // The gate opens on a push or a pop alone, so the count only steps.
  assign skid_count_step = skid_push ? skid_count + 2'd1 : skid_count - 2'd1;

  always_ff @(posedge skid_count_clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_step;
    end
  end

  clock_gate u_skid_head_gate (
    .clk         (clk),
    .enable      (rst | skid_pop),
    .test_enable (scan_en),
    .gated_clk   (skid_head_clk)
  );

  always_ff @(posedge skid_head_clk) begin
    skid_head <= ~rst & ~skid_head;
  end

  clock_gate u_skid_tail_gate (
    .clk         (clk),
    .enable      (rst | skid_push),
    .test_enable (scan_en),
    .gated_clk   (skid_tail_clk)
  );

  always_ff @(posedge skid_tail_clk) begin
    skid_tail <= ~rst & ~skid_tail;
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic  skid_clk;
    beat_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (skid_push & (skid_tail == 1'(i)))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry <= port_beat;
    end

    assign skid_beat[i] = entry;
  end

  // Ready counts the beat that may arrive at this edge and the one that the
  // new ready may take, so both always find room in the two entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~sc_ready);
    end
  end

  // STEP CONTROL
  logic       [6:0] beat_count;
  logic             cur_slot;
  logic             cur_drop;
  logic       [1:0] wr_bank;
  logic [1:0] [1:0] full;                 // [slot][bank]

  logic             at_start;
  logic             drop_beat;
  logic             open_drop;
  logic             open_load;
  logic             wr_en;
  logic             wr_slot;
  logic             wr_sel_bank;
  logic             step_end;
  logic             beat_clk;
  logic             open_clk;

  assign at_start = (beat_count == 7'd0);

  always_comb begin
    stall     = 1'b0;
    drop_beat = 1'b0;
    open_drop = 1'b0;
    open_load = 1'b0;
    if (head_valid && at_start) begin
      if (!head.start) begin
        drop_beat = 1'b1;
      end else if (discarding[head.slot] && !head.info.first) begin
        open_drop = 1'b1;
      end else if (full[head.slot][wr_bank[head.slot]]) begin
        stall = 1'b1;
      end else begin
        open_load = 1'b1;
      end
    end
  end

  assign wr_slot     = at_start ? head.slot : cur_slot;
  assign wr_sel_bank = wr_bank[wr_slot];
  assign wr_en       = open_load | (head_valid & ~at_start & ~cur_drop);
  assign step_end    = wr_en & (beat_count == 7'd127);


  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst | (take & ~drop_beat)),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beat_count <= 7'd0;
    end else begin
      beat_count <= beat_count + 7'd1;
    end
  end

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (rst | (take & ~drop_beat & at_start)),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (rst) begin
      cur_slot <= 1'b0;
      cur_drop <= 1'b0;
    end else begin
      cur_slot <= head.slot;
      cur_drop <= open_drop;
    end
  end

  // BUFFER STATE
  // A buffer counts as full once its last word has reached the macro, one
  // cycle after the beat leaves the skid buffer.
  logic fill_done;
  logic fill_slot;
  logic fill_bank;

  always_ff @(posedge clk) begin
    fill_slot <= wr_slot;
    fill_bank <= wr_sel_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= step_end;
    end
  end

  // Each slot's flags and each buffer's full flag change under gates of their
  // own. A release clears a full flag set in the same cycle.
  for (genvar s = 0; s < 2; s++) begin : g_state_slot
    logic chunk_open;
    logic write_end;
    logic released;
    logic discard_clk;
    logic wr_bank_clk;
    logic step_bank_clk;
    logic discard_flag;
    logic write_bank;
    logic read_bank;

    assign chunk_open = open_load & head.info.first & (head.slot == 1'(s));
    assign write_end  = step_end & (wr_slot == 1'(s));
    assign released   = step_release & (release_slot == 1'(s));

    clock_gate u_discard_gate (
      .clk         (clk),
      .enable      (rst | chunk_open),
      .test_enable (scan_en),
      .gated_clk   (discard_clk)
    );

    always_ff @(posedge discard_clk) begin
      discard_flag <= rst;
    end

    assign discarding[s] = discard_flag;

    clock_gate u_wr_bank_gate (
      .clk         (clk),
      .enable      (rst | write_end),
      .test_enable (scan_en),
      .gated_clk   (wr_bank_clk)
    );

    always_ff @(posedge wr_bank_clk) begin
      write_bank <= ~rst & ~write_bank;
    end

    assign wr_bank[s] = write_bank;

    clock_gate u_step_bank_gate (
      .clk         (clk),
      .enable      (rst | released),
      .test_enable (scan_en),
      .gated_clk   (step_bank_clk)
    );

    always_ff @(posedge step_bank_clk) begin
      read_bank <= ~rst & ~read_bank;
    end

    assign step_bank[s] = read_bank;

    for (genvar k = 0; k < 2; k++) begin : g_full
      logic filled;
      logic emptied;
      logic full_clk;
      logic full_flag;

      assign filled  = fill_done & (fill_slot == 1'(s)) & (fill_bank == 1'(k));
      assign emptied = released & (read_bank == 1'(k));

      clock_gate u_full_gate (
        .clk         (clk),
        .enable      (rst | filled | emptied),
        .test_enable (scan_en),
        .gated_clk   (full_clk)
      );

      always_ff @(posedge full_clk) begin
        full_flag <= ~rst & filled & ~emptied;
      end

      assign full[s][k] = full_flag;
    end
  end

  // SIDEBAND
  step_info_t [1:0][1:0] info;            // [slot][bank]

  for (genvar s = 0; s < 2; s++) begin : g_info_slot
    for (genvar k = 0; k < 2; k++) begin : g_info_bank
      logic       info_clk;
      step_info_t entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (open_load & (head.slot == 1'(s)) & (wr_bank[s] == 1'(k)))),
        .test_enable (scan_en),
        .gated_clk   (info_clk)
      );

      always_ff @(posedge info_clk) begin
        entry <= head.info;
      end

      assign info[s][k] = entry;
    end

    assign step_ready[s] = full[s][step_bank[s]];
    assign step_info[s]  = info[s][step_bank[s]];
  end

  // LANE PERMUTATION
  // Moves lane 2j + e[2] of a word holds the four moves out of predecessor j,
  // so the expansion reads one 32-bit lane for a source state.
  logic [255:0] wr_moves;
  logic [63:0]  wr_stays;

  for (genvar e = 0; e < 8; e++) begin : g_dest
    assign wr_stays[8*e +: 8] = head.data[40*e +: 8];
    for (genvar j = 0; j < 4; j++) begin : g_pred
      assign wr_moves[32*(2*j + e/4) + 8*(e%4) +: 8] = head.data[40*e + 8 + 8*j +: 8];
    end
  end

  // WRITE STAGE
  // Writes are registered so that the far column macros see flop outputs.
  logic [7:0]   mv_write;
  logic [3:0]   st_write;
  logic [6:0]   wr_addr;
  logic [255:0] wr_moves_q;
  logic [63:0]  wr_stays_q;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      mv_write <= '0;
      st_write <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        mv_write[m] <= wr_en & ({wr_slot, wr_sel_bank, beat_count[6]} == 3'(m));
      end
      for (int t = 0; t < 4; t++) begin
        st_write[t] <= wr_en & ({wr_slot, wr_sel_bank} == 2'(t));
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr    <= beat_count;
    wr_moves_q <= wr_moves;
    wr_stays_q <= wr_stays;
  end

  // MACRO CONTROLS
  // Moves macro index {slot, bank, half}, stays macro index {slot, bank}.
  logic [7:0]        mv_read;
  logic [7:0]        mv_ce;
  logic [7:0][5:0]   mv_addr;
  logic [7:0][255:0] mv_out;
  logic [3:0]        st_read;
  logic [3:0]        st_ce;
  logic [3:0][6:0]   st_addr;
  logic [3:0][63:0]  st_out;

  for (genvar m = 0; m < 8; m++) begin : g_mv_ctl
    assign mv_read[m] = rd_en & ({rd_slot, rd_bank, mv_rd_addr[6]} == 3'(m));
    assign mv_ce[m]   = mv_write[m] | mv_read[m];
    assign mv_addr[m] = mv_write[m] ? wr_addr[5:0] : mv_rd_addr[5:0];
  end

  for (genvar t = 0; t < 4; t++) begin : g_st_ctl
    assign st_read[t] = rd_en & ({rd_slot, rd_bank} == 2'(t));
    assign st_ce[t]   = st_write[t] | st_read[t];
    assign st_addr[t] = st_write[t] ? wr_addr : st_rd_addr;
  end

  // SCORE MACROS
  sram_64x256 u_mv_s0_b0_h0 (.clk(clk), .test_mode(scan_mode), .ce(mv_ce[0]), .we(mv_write[0]), .addr(mv_addr[0]), .wdata(wr_moves_q), .rdata(mv_out[0]));
  sram_64x256 u_mv_s0_b0_h1 (.clk(clk), .test_mode(scan_mode), .ce(mv_ce[1]), .we(mv_write[1]), .addr(mv_addr[1]), .wdata(wr_moves_q), .rdata(mv_out[1]));
  sram_64x256 u_mv_s0_b1_h0 (.clk(clk), .test_mode(scan_mode), .ce(mv_ce[2]), .we(mv_write[2]), .addr(mv_addr[2]), .wdata(wr_moves_q), .rdata(mv_out[2]));
  sram_64x256 u_mv_s0_b1_h1 (.clk(clk), .test_mode(scan_mode), .ce(mv_ce[3]), .we(mv_write[3]), .addr(mv_addr[3]), .wdata(wr_moves_q), .rdata(mv_out[3]));
  sram_64x256 u_mv_s1_b0_h0 (.clk(clk), .test_mode(scan_mode), .ce(mv_ce[4]), .we(mv_write[4]), .addr(mv_addr[4]), .wdata(wr_moves_q), .rdata(mv_out[4]));
  sram_64x256 u_mv_s1_b0_h1 (.clk(clk), .test_mode(scan_mode), .ce(mv_ce[5]), .we(mv_write[5]), .addr(mv_addr[5]), .wdata(wr_moves_q), .rdata(mv_out[5]));
  sram_64x256 u_mv_s1_b1_h0 (.clk(clk), .test_mode(scan_mode), .ce(mv_ce[6]), .we(mv_write[6]), .addr(mv_addr[6]), .wdata(wr_moves_q), .rdata(mv_out[6]));
  sram_64x256 u_mv_s1_b1_h1 (.clk(clk), .test_mode(scan_mode), .ce(mv_ce[7]), .we(mv_write[7]), .addr(mv_addr[7]), .wdata(wr_moves_q), .rdata(mv_out[7]));

  sram_128x64 u_st_s0_b0 (.clk(clk), .test_mode(scan_mode), .ce(st_ce[0]), .we(st_write[0]), .addr(st_addr[0]), .wdata(wr_stays_q), .rdata(st_out[0]));
  sram_128x64 u_st_s0_b1 (.clk(clk), .test_mode(scan_mode), .ce(st_ce[1]), .we(st_write[1]), .addr(st_addr[1]), .wdata(wr_stays_q), .rdata(st_out[1]));
  sram_128x64 u_st_s1_b0 (.clk(clk), .test_mode(scan_mode), .ce(st_ce[2]), .we(st_write[2]), .addr(st_addr[2]), .wdata(wr_stays_q), .rdata(st_out[2]));
  sram_128x64 u_st_s1_b1 (.clk(clk), .test_mode(scan_mode), .ce(st_ce[3]), .we(st_write[3]), .addr(st_addr[3]), .wdata(wr_stays_q), .rdata(st_out[3]));

  // READ SELECT
  logic [2:0] mv_sel;
  logic [1:0] st_sel;

  always_ff @(posedge clk) begin
    mv_sel <= {rd_slot, rd_bank, mv_rd_addr[6]};
    st_sel <= {rd_slot, rd_bank};
  end

  assign mv_rd_data = mv_out[mv_sel];
  assign st_rd_data = st_out[st_sel];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(skid_push && skid_count == 2'd2))
        else $error("score loader: skid buffer overflow");
      assert (!step_release || step_ready[release_slot])
        else $error("score loader: release of slot %0d with no ready step", release_slot);
      assert (!rd_en || full[rd_slot][rd_bank])
        else $error("score loader: read of slot %0d bank %0d, which holds no complete step", rd_slot, rd_bank);
      assert ((mv_read & mv_write) == '0 && (st_read & st_write) == '0)
        else $error("score loader: read and write of one macro");
    end
  end

endmodule
