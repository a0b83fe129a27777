`timescale 1ns/1ps

module tb_beam_decoder;

  import beam_pkg::*;

  // CASE FILE LAYOUT
  localparam int CASE_WORDS = 4096;
  localparam int CHUNK_BASE = 'h010;
  localparam int EVENT_BASE = 'h100;
  localparam int BEAT_BASE = 'h200;
  localparam int MAX_CHUNKS = (EVENT_BASE - CHUNK_BASE) / 2;
  localparam logic [15:0] MAGIC = 16'hBEA0;
  localparam logic [31:0] HASH_CHECK = 32'hF5913E5D;   // score_hash(0x1234, 0x5678, 1027, 777, 3)

  // SCORE PROFILES
  localparam int UNIFORM = 0;
  localparam int SPARSE = 1;
  localparam int PLANTED = 2;
  localparam int COARSE = 3;
  localparam logic [7:0] PLANT_SCORE = 8'd64;

  // EVENTS
  localparam int CORE_RESET = 1;
  localparam int REG_RESET = 2;
  localparam int STALL = 3;
  localparam int GAP = 4;
  localparam int STATUS_CHECK = 5;
  localparam int ON_INPUT = 0;
  localparam int AFTER = 1;
  localparam int ON_OUTPUT = 2;
  localparam int ABANDON = 1;
  localparam int READ_DURING = 2;
  localparam int READ_AFTER = 4;
  localparam int WRITE_BEFORE = 8;
  localparam int POLL = 16;
  localparam int RELEASE = 32;

  // REGISTERS
  localparam logic [15:0] PARAMS_ADDR = 16'h0000;
  localparam logic [15:0] MARGIN_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] STEPS_ADDR = 16'h000C;
  localparam logic [15:0] BASES_ADDR = 16'h0010;
  localparam logic [15:0] CHUNKS_ADDR = 16'h0014;
  localparam logic [15:0] CONTROL_ADDR = 16'h0018;
  localparam logic [31:0] PARAMS_VALUE = 32'(K) | (32'(PERIOD) << 8);

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         sc_valid = 1'b0;
  logic         sc_ready;
  logic [319:0] sc_data = '0;
  logic         sc_start = 1'b0;
  logic         sc_slot = 1'b0;
  logic         sc_first = 1'b0;
  logic         sc_last = 1'b0;
  logic         sc_head = 1'b0;
  logic         sc_tail = 1'b0;
  logic [15:0]  sc_tag = '0;
  logic         bs_valid;
  logic         bs_ready = 1'b0;
  logic [63:0]  bs_data;
  logic [5:0]   bs_count;
  logic [15:0]  bs_tag;
  logic         bs_slot;
  logic         bs_last;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  beam_decoder dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .sc_valid   (sc_valid),
    .sc_ready   (sc_ready),
    .sc_data    (sc_data),
    .sc_start   (sc_start),
    .sc_slot    (sc_slot),
    .sc_first   (sc_first),
    .sc_last    (sc_last),
    .sc_head    (sc_head),
    .sc_tail    (sc_tail),
    .sc_tag     (sc_tag),
    .bs_valid   (bs_valid),
    .bs_ready   (bs_ready),
    .bs_data    (bs_data),
    .bs_count   (bs_count),
    .bs_tag     (bs_tag),
    .bs_slot    (bs_slot),
    .bs_last    (bs_last),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name = "workload";
  real         period_ns = 0.8333;
  logic [127:0] case_mem [CASE_WORDS];
  int          errors = 0;
  longint      cycle = 0;
  longint      watchdog_cycles = 0;
  logic [31:0] rand_state = 32'h1F2E3D4C;

  // CHUNK TABLE
  int          chunk_count = 0;
  int          event_count = 0;
  logic [15:0] ch_tag [MAX_CHUNKS];
  logic [15:0] ch_seed [MAX_CHUNKS];
  logic [15:0] ch_margin [MAX_CHUNKS];
  int          ch_length [MAX_CHUNKS];
  int          ch_sent [MAX_CHUNKS];
  int          ch_profile [MAX_CHUNKS];
  int          ch_slot [MAX_CHUNKS];
  bit          ch_head [MAX_CHUNKS];
  bit          ch_tail [MAX_CHUNKS];
  int          ch_phase [MAX_CHUNKS];
  int          ch_after [MAX_CHUNKS];
  int          ch_lead [MAX_CHUNKS];       // steps of the other slot's chunk sent before this chunk's first
  int          ch_beat0 [MAX_CHUNKS];
  int          ch_beats [MAX_CHUNKS];
  int          ch_bases [MAX_CHUNKS];
  int          slot_list [2][MAX_CHUNKS];
  int          slot_count [2];

  // PROGRESS OF EACH CHUNK
  int          in_beats [MAX_CHUNKS];      // score beats accepted
  int          out_beats [MAX_CHUNKS];     // base beats accepted
  int          out_bases [MAX_CHUNKS];
  int          plant_next [MAX_CHUNKS];    // next planted step that a base must match
  int          ch_epoch [MAX_CHUNKS];      // counter epoch of the chunk's first beat
  bit          ch_done [MAX_CHUNKS];
  bit          ch_aborted [MAX_CHUNKS];

  // STREAM CONTROL
  int          stream_phase = 15;
  int          stream_steps = 0;
  bit          stream_done = 1'b0;
  bit          abandon_request = 1'b0;
  int          gap_left = 0;
  int          gap_rate = 0;
  int          idle_rate = 0;
  int          measure_from = 0;
  int          measure_to = 0;
  longint      measure_start = 0;
  longint      measure_end = 0;
  logic [15:0] margin_written = 16'd128;
  bit          first_seen [2];

  // OUTPUT CONTROL
  int          stall_left = 0;
  bit          armed = 1'b0;
  int          arm_chunk = 0;
  int          arm_beat = 0;
  int          arm_stall = 0;
  int          epoch = 0;
  longint      count_bases = 0;
  longint      count_lasts = 0;
  int          beats_checked = 0;
  int          bases_checked = 0;

  // REGISTER HOST
  bit          reg_busy = 1'b0;
  int          ack_count = 0;
  logic        ack_prev = 1'b0;
  logic        req_prev = 1'b0;
  logic        req_at_edge = 1'b0;
  logic [31:0] rdata_prev = '0;
  realtime     ack_time = 0.0;

  // RESET MODELS
  // Copies of the two-flop synchronisers, starting out of reset so that nothing is judged before a reset has acted.
  logic        core_meta = 1'b1;
  logic        core_sync = 1'b1;
  logic        core_in_reset = 1'b0;
  bit          core_reset_seen = 1'b0;
  int          core_quiet = 0;
  realtime     core_reset_end = 0.0;
  logic        reg_meta = 1'b1;
  logic        reg_sync = 1'b1;
  logic        reg_in_reset = 1'b0;
  bit          reg_reset_seen = 1'b0;
  bit          check_ready_after_reset = 1'b0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_meta <= rst_core_n;
    core_sync <= core_meta;
    core_in_reset <= !core_sync;
  end

  always @(posedge clk_reg) begin
    reg_meta <= rst_reg_n;
    reg_sync <= reg_meta;
    reg_in_reset <= !reg_sync;
  end

  // MESSAGES
  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic logic [31:0] next_rand();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  // SCORE GENERATOR
  function automatic logic [31:0] score_hash(logic [15:0] seed, logic [15:0] tag, logic [10:0] step,
                                             logic [9:0] dest, logic [2:0] index);
    logic [31:0] h;
    h = {seed, tag} * 32'h9E3779B1 + {8'd0, step, dest, index};
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Planted move of a step: bit 2 set for a stay, else bits 1:0 the base.
  function automatic logic [2:0] plant_move(int c, int step);
    logic [31:0] h;
    h = score_hash(ch_seed[c], ch_tag[c], 11'(step), 10'd0, 3'd7);
    return (h[2:0] == 3'd0) ? 3'b100 : {1'b0, h[9:8]};
  endfunction

  function automatic logic [9:0] plant_after(logic [9:0] state, logic [2:0] move);
    return move[2] ? state : {state[7:0], move[1:0]};
  endfunction

  function automatic logic [7:0] transition_score(int c, int step, logic [9:0] dest, int index,
                                                  logic [9:0] plant_from, logic [2:0] plant);
    logic [31:0] h;
    logic [9:0]  plant_to;
    h = score_hash(ch_seed[c], ch_tag[c], 11'(step), dest, 3'(index));
    case (ch_profile[c])
      UNIFORM: return h[31:24];
      SPARSE: return (h[2:0] == 3'd0) ? 8'd0 - {3'd0, h[12:8]} : 8'h80 + {3'd0, h[20:16]};
      COARSE: return 8'd0 - {1'b0, h[1:0], 5'd0};
      default: begin
        plant_to = plant_after(plant_from, plant);
        if (dest == plant_to && index == (plant[2] ? 0 : 1 + int'(plant_from[9:8]))) begin
          return PLANT_SCORE;
        end
        return 8'hFF - {1'b0, h[30:24]};
      end
    endcase
  endfunction

  function automatic logic [319:0] beat_data(int c, int step, int beat, logic [9:0] plant_from, logic [2:0] plant);
    logic [319:0] data;
    data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int index = 0; index < 5; index++) begin
        data[8 * (5 * lane + index) +: 8] = transition_score(c, step, 10'(8 * beat + lane), index, plant_from, plant);
      end
    end
    return data;
  endfunction

  // CASE LOADING
  task automatic load_case();
    string path;
    logic [127:0] header;
    logic [127:0] knobs;
    logic [127:0] first;
    logic [127:0] second;
    path = $sformatf("tests/cases/%s.hex", test_name);
    for (int n = 0; n < CASE_WORDS; n++) begin
      case_mem[n] = '0;
    end
    $readmemh(path, case_mem);
    header = case_mem[0];
    if (header[127:112] !== MAGIC) begin
      fail($sformatf("%s is missing or not a case file", path));
      finish_run();
    end
    if (header[31:16] != 16'(K)) begin
      fail($sformatf("%s was generated for K = %0d, the design has K = %0d", path, header[31:16], K));
      finish_run();
    end
    if (header[63:32] != HASH_CHECK || score_hash(16'h1234, 16'h5678, 11'd1027, 10'd777, 3'd3) != HASH_CHECK) begin
      fail("score hash differs from the model's");
      finish_run();
    end
    chunk_count = int'(header[111:96]);
    event_count = int'(header[95:80]);
    knobs = case_mem[1];
    watchdog_cycles = longint'(knobs[127:96]);
    measure_from = int'(knobs[95:80]);
    measure_to = int'(knobs[79:64]);
    gap_rate = int'(knobs[63:56]);
    idle_rate = int'(knobs[55:48]);
    slot_count[0] = 0;
    slot_count[1] = 0;
    for (int c = 0; c < chunk_count; c++) begin
      first = case_mem[CHUNK_BASE + 2 * c];
      second = case_mem[CHUNK_BASE + 2 * c + 1];
      ch_tag[c] = first[127:112];
      ch_seed[c] = first[111:96];
      ch_margin[c] = first[95:80];
      ch_length[c] = int'(first[79:64]);
      ch_sent[c] = int'(first[63:48]);
      ch_profile[c] = int'(first[47:44]);
      ch_slot[c] = int'(first[43:40]);
      ch_head[c] = first[36];
      ch_tail[c] = first[32];
      ch_phase[c] = int'(first[31:24]);
      ch_after[c] = int'(first[23:16]);
      ch_lead[c] = int'(first[15:0]);
      ch_beat0[c] = int'(second[127:96]);
      ch_beats[c] = int'(second[95:64]);
      ch_bases[c] = int'(second[63:32]);
      slot_list[ch_slot[c]][slot_count[ch_slot[c]]] = c;
      slot_count[ch_slot[c]]++;
      in_beats[c] = 0;
      out_beats[c] = 0;
      out_bases[c] = 0;
      plant_next[c] = ch_head[c] ? 0 : 64;
      ch_epoch[c] = -1;
      ch_done[c] = 1'b0;
      ch_aborted[c] = 1'b0;
    end
    $display("case %s: %0d chunks, %0d events, %0d beats, K = %0d", path, chunk_count, event_count,
             int'(header[79:64]), K);
  endtask

  // REGISTER HOST
  task automatic reg_lock();
    while (reg_busy) begin
      @(negedge clk_reg);
    end
    reg_busy = 1'b1;
  endtask

  task automatic reg_raise(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge clk_reg);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic reg_wait_ack(output logic [31:0] data);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the access to 0x%04x", reg_addr));
    end
    ack_time = $realtime;
    data = reg_rdata;
  endtask

  task automatic reg_drop();
    int waited;
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] result);
    reg_lock();
    reg_raise(write, address, data);
    reg_wait_ack(result);
    reg_drop();
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] returned;
    reg_access(1'b1, address, data, returned);
    if (returned !== '0) begin
      fail($sformatf("a write to 0x%04x returns 0x%08x on reg_rdata", address, returned));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%04x reads 0x%08x, expected 0x%08x", address, value, expected));
    end
  endtask

  // REGISTER PORT MONITOR
  // The request is taken at the edge where the block samples it, so the host's changes at the falling edge never race.
  always @(posedge clk_reg) begin
    req_at_edge <= reg_req;
  end

  always @(negedge clk_reg) begin
    if (reg_reset_seen && !reg_in_reset && $isunknown(reg_ack)) begin
      fail("reg_ack is unknown after reset");
    end
    if ((reg_in_reset || (reg_reset_seen && !reg_sync)) && reg_ack === 1'b1) begin
      fail("reg_ack is high during the register reset");
    end
    if ((reg_in_reset || (reg_reset_seen && !reg_sync)) && reg_rdata !== 32'd0) begin
      fail($sformatf("reg_rdata is 0x%08x during the register reset", reg_rdata));
    end
    if (req_at_edge && !req_prev) begin
      ack_count = 0;
    end
    if (reg_reset_seen && reg_ack === 1'b1 && ack_prev !== 1'b1) begin
      if (!req_at_edge) begin
        fail("reg_ack rose with no request");
      end
      if (ack_count > 0) begin
        fail("a second acknowledge for one request");
      end
      ack_count++;
      if ($isunknown(reg_rdata) && !reg_write) begin
        fail("reg_rdata is unknown with reg_ack high");
      end
    end
    if (reg_reset_seen && reg_ack === 1'b1 && ack_prev === 1'b1 && reg_rdata !== rdata_prev) begin
      fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x while reg_ack was high", rdata_prev, reg_rdata));
    end
    if (reg_in_reset) begin
      ack_count = 0;
      reg_reset_seen = 1'b1;
    end
    ack_prev = reg_ack;
    req_prev = req_at_edge;
    rdata_prev = reg_rdata;
  end

  // RESETS
  task automatic core_reset_released();
    for (int c = 0; c < chunk_count; c++) begin
      if (in_beats[c] > 0 && !ch_done[c]) begin
        ch_aborted[c] = 1'b1;
      end
    end
    epoch++;
    count_bases = 0;
    count_lasts = 0;
    margin_written = 16'd128;
    first_seen[0] = 1'b0;
    first_seen[1] = 1'b0;
  endtask

  // A read raised while the core is in reset must be acknowledged only after the reset has ended.
  task automatic read_during_core_reset();
    logic [31:0] value;
    reg_lock();
    while (core_in_reset !== 1'b1) begin
      @(negedge clk_core);
    end
    reg_raise(1'b0, MARGIN_ADDR, '0);
    if (core_in_reset !== 1'b1) begin
      $display("note: the core reset ended before the read could be raised within it");
    end
    reg_wait_ack(value);
    if (ack_time <= core_reset_end) begin
      fail("a register access was acknowledged during the core reset");
    end
    if (value !== 32'd128) begin
      fail($sformatf("MARGIN reads 0x%08x after a core reset", value));
    end
    reg_drop();
    reg_busy = 1'b0;
  endtask

  task automatic pulse_core_reset(int cycles, int flags);
    #0.11;
    rst_core_n = 1'b0;
    core_reset_end = 1.0e18;
    if (flags & ABANDON) begin
      abandon_request = 1'b1;
    end
    if (flags & READ_DURING) begin
      fork
        read_during_core_reset();
      join_none
    end
    repeat (cycles) begin
      @(negedge clk_core);
    end
    #0.23;
    rst_core_n = 1'b1;
    core_reset_released();
    wait_core_reset_end_after_release();
    if (flags & READ_AFTER) begin
      fork
        read_in_first_cycle();
      join_none
    end
  endtask

  task automatic wait_core_reset_end_after_release();
    while (core_in_reset !== 1'b0) begin
      @(negedge clk_core);
    end
    core_reset_end = $realtime;
  endtask

  task automatic read_in_first_cycle();
    logic [31:0] value;
    reg_lock();
    reg_raise(1'b0, MARGIN_ADDR, '0);
    reg_wait_ack(value);
    reg_drop();
    reg_busy = 1'b0;
    if (value !== 32'd128) begin
      fail($sformatf("MARGIN reads 0x%08x after a core reset", value));
    end
  endtask

  function automatic logic [15:0] effective_margin(logic [15:0] value);
    return (value < 16'd128) ? 16'd128 : value;
  endfunction

  // The host lowers reg_req while the register reset is asserted, so an access in flight is abandoned. A write that
  // the core has already taken must still complete. The host keeps the port through the reset and reads MARGIN in
  // the first cycle after it.
  task automatic pulse_reg_reset(int cycles, int flags, logic [15:0] margin);
    logic [31:0] value;
    reg_lock();
    if (flags & (READ_DURING | WRITE_BEFORE)) begin
      reg_raise((flags & WRITE_BEFORE) != 0, MARGIN_ADDR, 32'(margin));
      @(negedge clk_reg);
    end
    if (flags & WRITE_BEFORE) begin
      margin_written = margin;
    end
    #0.37;
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    reg_req <= 1'b0;
    repeat (cycles) begin
      @(negedge clk_core);
    end
    #0.29;
    rst_reg_n = 1'b1;
    while (reg_sync !== 1'b1 || reg_in_reset !== 1'b1) begin
      @(negedge clk_reg);
    end
    reg_write <= 1'b0;
    reg_addr <= MARGIN_ADDR;
    reg_req <= 1'b1;
    reg_wait_ack(value);
    reg_drop();
    reg_busy = 1'b0;
    if (value[15:0] !== effective_margin(margin_written)) begin
      fail($sformatf("MARGIN reads 0x%08x after a register reset", value));
    end
  endtask

  // CORE PORT CHECKS
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      core_quiet = 0;
    end else if (core_quiet < 1000) begin
      core_quiet++;
    end
    if ((core_in_reset || core_reset_seen) && !core_sync) begin
      core_reset_seen = 1'b1;
      check_ready_after_reset = 1'b1;
      if (sc_ready !== 1'b0) begin
        fail("sc_ready is not low during the core reset");
      end
      if (bs_valid !== 1'b0) begin
        fail("bs_valid is not low during the core reset");
      end
    end else if (check_ready_after_reset && core_sync) begin
      check_ready_after_reset = 1'b0;
      if (sc_ready !== 1'b1 && rst_core_n) begin
        fail("sc_ready is not high in the first cycle after the core reset");
      end
    end
    if (core_reset_seen && !core_in_reset && $isunknown({sc_ready, bs_valid, bs_last})) begin
      fail($sformatf("control output unknown after reset: sc_ready %b bs_valid %b bs_last %b",
                     sc_ready, bs_valid, bs_last));
    end
  end

  // SCORE STREAM
  task automatic present_beat(int c, int step, int beat, logic [9:0] plant_from, logic [2:0] plant);
    while (gap_left > 0 || (gap_rate > 0 && int'(next_rand() & 32'hFF) < gap_rate)) begin
      sc_valid = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
      end
      @(negedge clk_core);
    end
    sc_valid = 1'b1;
    sc_start = (beat == 0);
    sc_slot = 1'(ch_slot[c]);
    sc_first = (step == 0);
    sc_last = (step == ch_length[c] - 1);
    sc_head = ch_head[c];
    sc_tail = ch_tail[c];
    sc_tag = ch_tag[c];
    sc_data = beat_data(c, step, beat, plant_from, plant);
  endtask

  // Returns 0 when the encoder drops the beat after a reset.
  task automatic wait_accept(output bit accepted);
    logic ready;
    accepted = 1'b0;
    forever begin
      ready = sc_ready;
      @(negedge clk_core);
      if (ready === 1'b1) begin
        accepted = 1'b1;
        return;
      end
      if (abandon_request) begin
        abandon_request = 1'b0;
        sc_valid = 1'b0;
        return;
      end
    end
  endtask

  function automatic bit slot_ready(int slot, int position, int step, int other_position, int other_step);
    int c;
    int other;
    if (position >= slot_count[slot]) begin
      return 1'b0;
    end
    c = slot_list[slot][position];
    if (ch_phase[c] > stream_phase) begin
      return 1'b0;
    end
    if (step == 0 && ch_after[c] > 0 && !ch_done[ch_after[c] - 1] && !ch_aborted[ch_after[c] - 1]) begin
      return 1'b0;
    end
    if (step == 0 && other_step < ch_lead[c]) begin
      return 1'b0;
    end
    // A margin write waits until the other slot's chunk has certainly taken its own margin.
    if (step == 0 && ch_margin[c] != margin_written && other_position < slot_count[1 - slot]) begin
      other = slot_list[1 - slot][other_position];
      if (other_step > 0 && other_step < 3 && other_step < ch_sent[other]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic set_margin(logic [15:0] value);
    $display("MARGIN written as %0d at %0t, cycle %0d", value, $realtime, cycle);
    reg_write_word(MARGIN_ADDR, 32'(value));
    reg_expect(MARGIN_ADDR, 32'(effective_margin(value)), 32'h0000_FFFF);
    margin_written = value;
  endtask

  task automatic drive_stream();
    int          position [2];
    int          step [2];
    logic [9:0]  plant_state [2];
    int          last;
    int          forced;
    int          slot;
    int          c;
    logic [2:0]  plant;
    bit          accepted;
    bit          dropped;
    position[0] = 0;
    position[1] = 0;
    step[0] = 0;
    step[1] = 0;
    plant_state[0] = '0;
    plant_state[1] = '0;
    last = 1;
    forced = -1;
    @(negedge clk_core);
    while (position[0] < slot_count[0] || position[1] < slot_count[1]) begin
      slot = -1;
      if (forced >= 0 && slot_ready(forced, position[forced], step[forced], position[1 - forced], step[1 - forced])) begin
        slot = forced;
      end else if (forced < 0) begin
        for (int attempt = 0; attempt < 2; attempt++) begin
          int candidate;
          candidate = (attempt == 0) ? 1 - last : last;
          if (slot < 0 && slot_ready(candidate, position[candidate], step[candidate],
                                     position[1 - candidate], step[1 - candidate])) begin
            slot = candidate;
          end
        end
      end
      if (slot < 0) begin
        sc_valid = 1'b0;
        @(negedge clk_core);
        continue;
      end
      forced = -1;
      c = slot_list[slot][position[slot]];
      if (step[slot] == 0) begin
        plant_state[slot] = '0;
        if (ch_margin[c] != margin_written) begin
          sc_valid = 1'b0;
          set_margin(ch_margin[c]);
          @(negedge clk_core);
        end
      end
      plant = plant_move(c, step[slot]);
      dropped = 1'b0;
      for (int beat = 0; beat < 128; beat++) begin
        present_beat(c, step[slot], beat, plant_state[slot], plant);
        wait_accept(accepted);
        if (!accepted) begin
          dropped = 1'b1;
          break;
        end
        if (in_beats[c] == 0) begin
          ch_epoch[c] = epoch;
        end
        in_beats[c]++;
        if (beat == 0) begin
          stream_steps++;
          if (step[slot] == 0) begin
            first_seen[slot] = 1'b1;
          end
          if (stream_steps == measure_from) begin
            measure_start = cycle;
          end
          if (stream_steps == measure_to) begin
            measure_end = cycle;
          end
        end
      end
      sc_valid = 1'b0;
      last = slot;
      if (dropped) begin
        position[slot]++;
        step[slot] = 0;
        forced = slot;
        continue;
      end
      plant_state[slot] = plant_after(plant_state[slot], plant);
      step[slot]++;
      if (step[slot] >= ch_sent[c]) begin
        position[slot]++;
        step[slot] = 0;
      end
    end
    sc_valid = 1'b0;
    stream_done = 1'b1;
  endtask

  // BASE STREAM
  function automatic int current_out(int slot);
    for (int n = 0; n < slot_count[slot]; n++) begin
      int c;
      c = slot_list[slot][n];
      if (!ch_done[c] && !ch_aborted[c]) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic void check_planted(int c, logic [63:0] data, int count, bit last);
    int high;
    logic [2:0] move;
    high = ch_tail[c] ? ch_length[c] : ch_length[c] - 64;
    for (int n = 0; n < count; n++) begin
      move = 3'b100;
      while (plant_next[c] < high && move[2]) begin
        move = plant_move(c, plant_next[c]);
        plant_next[c]++;
      end
      if (move[2]) begin
        fail($sformatf("chunk %04x gives more bases than its planted path", ch_tag[c]));
        return;
      end
      if (data[2 * n +: 2] !== move[1:0]) begin
        fail($sformatf("chunk %04x base of step %0d is %0d, planted %0d", ch_tag[c], plant_next[c] - 1,
                       data[2 * n +: 2], move[1:0]));
        return;
      end
    end
    if (last) begin
      while (plant_next[c] < high) begin
        move = plant_move(c, plant_next[c]);
        plant_next[c]++;
        if (!move[2]) begin
          fail($sformatf("chunk %04x ends before its planted path", ch_tag[c]));
          return;
        end
      end
    end
  endfunction

  function automatic void check_beat();
    int c;
    int index;
    logic [127:0] expected;
    logic [63:0] mask;
    int count;
    bit last;
    if ($isunknown({bs_data, bs_count, bs_tag, bs_slot, bs_last})) begin
      fail("a base beat has unknown bits");
      return;
    end
    c = current_out(int'(bs_slot));
    if (c < 0) begin
      fail($sformatf("unexpected base beat: slot %0d tag %04x count %0d", bs_slot, bs_tag, bs_count));
      return;
    end
    if (in_beats[c] == 0) begin
      fail($sformatf("base beat for chunk %04x before any of its scores", ch_tag[c]));
    end
    count = int'(bs_count);
    last = bs_last;
    if (bs_tag !== ch_tag[c]) begin
      fail($sformatf("slot %0d beat %0d carries tag %04x, expected %04x", bs_slot, out_beats[c], bs_tag, ch_tag[c]));
    end
    count_bases += count;
    count_lasts += last;
    beats_checked++;
    bases_checked += count;
    index = out_beats[c];
    if (index >= ch_beats[c]) begin
      fail($sformatf("chunk %04x gives more than its %0d beats", ch_tag[c], ch_beats[c]));
      ch_done[c] = 1'b1;
      return;
    end
    expected = case_mem[BEAT_BASE + ch_beat0[c] + index];
    mask = (count >= 32) ? '1 : (64'd1 << (2 * count)) - 64'd1;
    if (count > 32) begin
      fail($sformatf("chunk %04x beat %0d count %0d", ch_tag[c], index, count));
    end
    if (count != int'(expected[69:64]) || last != expected[70] || (bs_data & mask) !== (expected[63:0] & mask)) begin
      fail($sformatf("chunk %04x beat %0d: count %0d last %0d data %016x, expected count %0d last %0d data %016x",
                     ch_tag[c], index, count, last, bs_data & mask, expected[69:64], expected[70], expected[63:0]));
    end
    if (ch_profile[c] == PLANTED) begin
      check_planted(c, bs_data, count, last);
    end
    out_beats[c]++;
    out_bases[c] += count;
    if (last) begin
      ch_done[c] = 1'b1;
      if (out_beats[c] != ch_beats[c] || out_bases[c] != ch_bases[c]) begin
        fail($sformatf("chunk %04x ended after %0d of %0d beats, %0d of %0d bases", ch_tag[c], out_beats[c],
                       ch_beats[c], out_bases[c], ch_bases[c]));
      end
    end
  endfunction

  logic        held_valid = 1'b0;
  logic [87:0] held_beat = '0;

  always @(negedge clk_core) begin
    int c;
    if (armed && bs_valid === 1'b1) begin
      c = current_out(int'(bs_slot));
      if (c == arm_chunk && out_beats[c] == arm_beat) begin
        armed = 1'b0;
        stall_left = arm_stall;
      end
    end
    if (!core_reset_seen) begin
      bs_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      bs_ready = 1'b0;
    end else begin
      bs_ready = !(idle_rate > 0 && int'(next_rand() & 32'hFF) < idle_rate);
    end
    if (held_valid && core_quiet > 4 && core_sync && !core_in_reset) begin
      if (bs_valid !== 1'b1 || {bs_data, bs_count, bs_tag, bs_slot, bs_last} !== held_beat) begin
        fail("a base beat changed or was withdrawn before its transfer");
      end
    end
    if (core_reset_seen && bs_valid === 1'b1 && bs_ready) begin
      check_beat();
    end
    held_valid = (bs_valid === 1'b1) && !bs_ready;
    held_beat = {bs_data, bs_count, bs_tag, bs_slot, bs_last};
  end

  // EVENTS
  task automatic run_events();
    logic [127:0] item;
    int kind;
    int trigger;
    int chunk;
    int flags;
    int param;
    for (int e = 0; e < event_count; e++) begin
      item = case_mem[EVENT_BASE + e];
      kind = int'(item[127:124]);
      trigger = int'(item[123:120]);
      chunk = int'(item[119:112]);
      flags = int'(item[79:64]);
      param = int'(item[31:0]);
      case (trigger)
        ON_INPUT: begin
          while (in_beats[chunk] < 128 * int'(item[111:96]) + int'(item[95:80]) + 1) begin
            @(negedge clk_core);
          end
        end
        AFTER: begin
          repeat (int'(item[63:32])) begin
            @(negedge clk_core);
          end
        end
        default: begin
          arm_chunk = chunk;
          arm_beat = int'(item[95:80]);
          arm_stall = (kind == STALL) ? param : 0;
          armed = 1'b1;
          while (armed) begin
            @(negedge clk_core);
          end
        end
      endcase
      $display("event %0d (kind %0d) at %0t, cycle %0d", e, kind, $realtime, cycle);
      case (kind)
        CORE_RESET: begin
          fork
            automatic int cycles = param;
            automatic int options = flags;
            pulse_core_reset(cycles, options);
          join_none
        end
        REG_RESET: begin
          fork
            automatic int cycles = param & 'hFFFF;
            automatic int options = flags;
            automatic logic [15:0] margin = 16'(param >> 16);
            pulse_reg_reset(cycles, options, margin);
          join_none
        end
        STALL: begin
          if (trigger != ON_OUTPUT) begin
            stall_left = param;
          end
        end
        GAP: begin
          gap_left = param;
        end
        STATUS_CHECK: begin
          fork
            automatic logic [31:0] expectation = 32'(param);
            automatic int options = flags;
            automatic int steps = int'(item[111:96]);
            check_status(expectation, options, steps);
          join_none
        end
        default: begin
          fail($sformatf("unknown event kind %0d", kind));
        end
      endcase
    end
  endtask

  function automatic bit status_matches(logic [31:0] value, logic [31:0] expectation);
    logic [7:0] masked;
    masked = value[7:0] & expectation[31:24];
    return value[31:8] == '0 && (masked == expectation[23:16] || masked == expectation[15:8]);
  endfunction

  // With POLL the base stream is stalled and STATUS is read until it matches. With RELEASE the list must also have
  // come to rest with exactly the given number of periods done, and the stall is then ended.
  task automatic check_status(logic [31:0] expectation, int flags, int steps);
    logic [31:0] value;
    logic [31:0] steps_before;
    logic [31:0] steps_after;
    bit          settled;
    settled = 1'b0;
    steps_before = '0;
    steps_after = '1;
    forever begin
      reg_access(1'b0, STATUS_ADDR, '0, value);
      if (flags & RELEASE) begin
        reg_access(1'b0, STEPS_ADDR, '0, steps_before);
        repeat (2000) begin
          @(negedge clk_core);
        end
        reg_access(1'b0, STEPS_ADDR, '0, steps_after);
      end
      settled = status_matches(value, expectation) && (!(flags & RELEASE) || steps_after == steps_before);
      if (settled || !(flags & POLL) || stall_left == 0) begin
        break;
      end
      repeat (1000) begin
        @(negedge clk_core);
      end
    end
    if (!settled) begin
      fail($sformatf("STATUS reads 0x%08x and STEPS %0d then %0d, expected 0x%02x under mask 0x%02x and no periods",
                     value, steps_before, steps_after, expectation[23:16], expectation[31:24]));
      return;
    end
    $display("STATUS reads 0x%08x with STEPS at rest at %0d, cycle %0d", value, steps_after, cycle);
    if (flags & RELEASE) begin
      if (steps_after != 32'(steps)) begin
        fail($sformatf("STEPS rests at %0d, expected %0d", steps_after, steps));
      end
      stall_left = 0;
    end
  endtask

  // END OF RUN
  task automatic wait_outputs();
    bit pending;
    do begin
      repeat (64) begin
        @(negedge clk_core);
      end
      pending = !stream_done;
      for (int c = 0; c < chunk_count; c++) begin
        if (!ch_done[c] && !ch_aborted[c]) begin
          pending = 1'b1;
        end
      end
    end while (pending);
    repeat (400) begin
      @(negedge clk_core);
    end
  endtask

  function automatic longint expected_steps();
    longint total;
    total = 0;
    for (int c = 0; c < chunk_count; c++) begin
      if (ch_epoch[c] == epoch && !ch_aborted[c]) begin
        total += ch_length[c];
      end
    end
    return total;
  endfunction

  task automatic check_counters();
    reg_expect(STEPS_ADDR, 32'(expected_steps()));
    reg_expect(BASES_ADDR, 32'(count_bases));
    reg_expect(CHUNKS_ADDR, 32'(count_lasts));
    reg_expect(STATUS_ADDR, {30'd0, !first_seen[1], !first_seen[0]}, 32'h0000_003F);
  endtask

  task automatic finish_run();
    if (measure_to > 0) begin
      if (measure_end > measure_start && measure_start > 0) begin
        real per_step;
        per_step = real'(measure_end - measure_start) / real'(measure_to - measure_from);
        if (per_step == real'(longint'(per_step))) begin
          $display("FIGURE cycles_per_step %0d", longint'(per_step));
        end else begin
          $display("FIGURE cycles_per_step %.2f", per_step);
        end
      end else begin
        fail("the throughput window was not reached");
      end
    end
    $display("checked %0d beats and %0d bases of %0d chunks", beats_checked, bases_checked, chunk_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real limit;
    wait (watchdog_cycles > 0);
    limit = real'(watchdog_cycles) * period_ns;
    #(limit);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    for (int c = 0; c < chunk_count; c++) begin
      if (!ch_done[c] && !ch_aborted[c]) begin
        $display("chunk %04x: %0d of %0d score beats sent, %0d of %0d base beats received", ch_tag[c], in_beats[c],
                 128 * ch_sent[c], out_beats[c], ch_beats[c]);
      end
    end
    $display("BENCH FAIL");
    $finish;
  end

  // SCENARIOS
  task automatic release_resets();
    #37.3;
    rst_reg_n = 1'b1;
    #19.9;
    rst_core_n = 1'b1;
    wait_core_reset_end_after_release();
    while (reg_in_reset !== 1'b0 || !reg_reset_seen) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic wait_chunks(int first, int last);
    for (int c = first; c <= last; c++) begin
      while (!ch_done[c] && !ch_aborted[c]) begin
        @(negedge clk_core);
      end
    end
  endtask

  task automatic regs_scenario();
    logic [31:0] value;
    logic [31:0] held;

    // reset values
    reg_expect(PARAMS_ADDR, PARAMS_VALUE);
    reg_expect(MARGIN_ADDR, 32'd128);
    reg_expect(STATUS_ADDR, 32'd3);
    reg_expect(STEPS_ADDR, 32'd0);
    reg_expect(BASES_ADDR, 32'd0);
    reg_expect(CHUNKS_ADDR, 32'd0);
    reg_expect(CONTROL_ADDR, 32'd0);
    reg_expect(16'h001C, 32'd0);
    reg_expect(16'h0100, 32'd0);
    reg_expect(16'hFFFC, 32'd0);

    // writes
    reg_write_word(PARAMS_ADDR, 32'hFFFF_FFFF);
    reg_expect(PARAMS_ADDR, PARAMS_VALUE);
    reg_write_word(STEPS_ADDR, 32'h0000_1234);
    reg_expect(STEPS_ADDR, 32'd0);
    reg_write_word(16'h001C, 32'h0000_0200);
    reg_expect(16'h001C, 32'd0);
    reg_expect(MARGIN_ADDR, 32'd128);
    reg_write_word(MARGIN_ADDR, 32'h1234_0300);
    reg_expect(MARGIN_ADDR, 32'h0000_0300, 32'h0000_FFFF);
    reg_write_word(MARGIN_ADDR, 32'h0000_0040);
    reg_expect(MARGIN_ADDR, 32'd128, 32'h0000_FFFF);
    reg_write_word(MARGIN_ADDR, 32'h0000_0081);
    reg_expect(MARGIN_ADDR, 32'h0000_0081, 32'h0000_FFFF);
    reg_write_word(MARGIN_ADDR, 32'h0000_007F);
    reg_expect(MARGIN_ADDR, 32'd128, 32'h0000_FFFF);
    reg_write_word(16'h0006, 32'h0000_00C8);
    reg_expect(16'h0007, 32'h0000_00C8, 32'h0000_FFFF);
    reg_write_word(MARGIN_ADDR, 32'h0000_FFFF);
    reg_expect(MARGIN_ADDR, 32'h0000_FFFF, 32'h0000_FFFF);
    reg_write_word(MARGIN_ADDR, 32'd128);
    reg_expect(MARGIN_ADDR, 32'd128, 32'h0000_FFFF);

    // counters over two chunks
    stream_phase = 1;
    wait_chunks(0, 1);
    check_counters();

    // a counter read acknowledged, then a core reset while reg_req is still high
    reg_lock();
    reg_raise(1'b0, STEPS_ADDR, '0);
    reg_wait_ack(held);
    if (held !== 32'(expected_steps()) || held == 0) begin
      fail($sformatf("STEPS reads 0x%08x before the reset, expected %0d", held, expected_steps()));
    end
    @(negedge clk_reg);
    pulse_core_reset(60, 0);
    repeat (3) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b1 || reg_rdata !== held) begin
      fail("the acknowledged read did not hold across the core reset");
    end
    reg_drop();
    reg_busy = 1'b0;
    reg_expect(STEPS_ADDR, 32'd0);

    // an acknowledged MARGIN write is not made again after a core reset
    reg_lock();
    reg_raise(1'b1, MARGIN_ADDR, 32'd500);
    reg_wait_ack(value);
    if (value !== '0) begin
      fail($sformatf("a MARGIN write returns 0x%08x on reg_rdata", value));
    end
    @(negedge clk_reg);
    pulse_core_reset(60, 0);
    repeat (2) begin
      @(negedge clk_reg);
    end
    reg_drop();
    reg_busy = 1'b0;
    reg_expect(MARGIN_ADDR, 32'd128, 32'h0000_FFFF);

    // core reset in each phase of a read
    for (int phase = 0; phase < 5; phase++) begin
      reg_lock();
      reg_raise(1'b0, PARAMS_ADDR, '0);
      if (phase == 0) begin
        fork
          pulse_core_reset(40, 0);
        join_none
      end
      if (phase == 1) begin
        #4.0;
        fork
          pulse_core_reset(40, 0);
        join_none
      end
      reg_wait_ack(value);
      if (phase == 2) begin
        fork
          pulse_core_reset(40, 0);
        join_none
        repeat (2) begin
          @(negedge clk_reg);
        end
      end
      if (phase == 3) begin
        reg_req <= 1'b0;
        fork
          pulse_core_reset(40, 0);
        join_none
      end
      reg_drop();
      if (value !== PARAMS_VALUE) begin
        fail($sformatf("PARAMS reads 0x%08x with a core reset in phase %0d", value, phase));
      end
      if (phase == 4) begin
        fork
          pulse_core_reset(40, 0);
        join_none
        while (core_in_reset !== 1'b1) begin
          @(negedge clk_core);
        end
        reg_raise(1'b0, PARAMS_ADDR, '0);
        reg_wait_ack(value);
        if (ack_time <= core_reset_end) begin
          fail("a register read was acknowledged during the core reset");
        end
        if (value !== PARAMS_VALUE) begin
          fail($sformatf("PARAMS reads 0x%08x after waiting for the core reset", value));
        end
        reg_drop();
      end
      reg_busy = 1'b0;
      while (!rst_core_n || core_in_reset !== 1'b0) begin
        @(negedge clk_core);
      end
      repeat (4) begin
        @(negedge clk_reg);
      end
    end

    // an access in the first register cycle after a core reset ends
    pulse_core_reset(20, READ_AFTER);
    repeat (10) begin
      @(negedge clk_reg);
    end
    reg_expect(STATUS_ADDR, 32'd3, 32'h0000_003F);
    reg_expect(MARGIN_ADDR, 32'd128, 32'h0000_FFFF);

    // clean chunks after the resets, then a counter clear
    stream_phase = 2;
    wait_chunks(2, 3);
    wait_outputs();
    check_counters();
    reg_write_word(CONTROL_ADDR, 32'd1);
    epoch++;
    count_bases = 0;
    count_lasts = 0;
    reg_expect(STEPS_ADDR, 32'd0);
    reg_expect(BASES_ADDR, 32'd0);
    reg_expect(CHUNKS_ADDR, 32'd0);
    reg_expect(CONTROL_ADDR, 32'd0);
  endtask

  task automatic xstate_scenario();
    repeat (300) begin
      @(negedge clk_core);
    end
    stream_phase = 1;
    while (!ch_aborted[0] && !ch_done[0]) begin
      @(negedge clk_core);
    end
    while (core_in_reset !== 1'b0) begin
      @(negedge clk_core);
    end
    for (int c = 0; c < chunk_count; c++) begin
      while (ch_phase[c] == 1 && in_beats[c] < 128 * ch_sent[c]) begin
        @(negedge clk_core);
      end
    end
    repeat (300) begin
      @(negedge clk_core);
    end
    stream_phase = 2;
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    first_seen[0] = 1'b0;
    first_seen[1] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    load_case();
    if (test_name == "regs" || test_name == "xstate") begin
      stream_phase = 0;
    end
    release_resets();
    fork
      drive_stream();
      run_events();
    join_none
    if (test_name == "regs") begin
      regs_scenario();
    end else if (test_name == "xstate") begin
      xstate_scenario();
    end else begin
      fork
        reg_expect(PARAMS_ADDR, PARAMS_VALUE);
      join_none
    end
    wait_outputs();
    check_counters();
    finish_run();
  end

endmodule
