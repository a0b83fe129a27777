// Unit testbench of the score loader: beat layout, discard rules, stalls and resets.
module tb_score_loader;
  import beam_pkg::*;

  // CLOCK AND DUT
  logic             clk = 1'b0;
  logic             rst;
  logic             sc_valid;
  logic             sc_ready;
  logic [319:0]     sc_data;
  logic             sc_start;
  logic             sc_slot;
  logic             sc_first;
  logic             sc_last;
  logic             sc_head;
  logic             sc_tail;
  logic [15:0]      sc_tag;
  logic       [1:0] step_ready;
  step_info_t [1:0] step_info;
  logic       [1:0] step_bank;
  logic             step_release;
  logic             release_slot;
  logic       [1:0] discarding;
  logic             rd_en;
  logic             rd_slot;
  logic             rd_bank;
  logic [6:0]       mv_rd_addr;
  logic [6:0]       st_rd_addr;
  logic [255:0]     mv_rd_data;
  logic [63:0]      st_rd_data;

  always #5 clk = ~clk;

  score_loader u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .sc_valid     (sc_valid),
    .sc_ready     (sc_ready),
    .sc_data      (sc_data),
    .sc_start     (sc_start),
    .sc_slot      (sc_slot),
    .sc_first     (sc_first),
    .sc_last      (sc_last),
    .sc_head      (sc_head),
    .sc_tail      (sc_tail),
    .sc_tag       (sc_tag),
    .step_ready   (step_ready),
    .step_info    (step_info),
    .step_bank    (step_bank),
    .step_release (step_release),
    .release_slot (release_slot),
    .discarding   (discarding),
    .rd_en        (rd_en),
    .rd_slot      (rd_slot),
    .rd_bank      (rd_bank),
    .mv_rd_addr   (mv_rd_addr),
    .st_rd_addr   (st_rd_addr),
    .mv_rd_data   (mv_rd_data),
    .st_rd_data   (st_rd_data)
  );

  // SCORES
  // Each step has an id, and every score byte is a hash of id, beat and byte.
  function automatic logic [7:0] score(input int id, input int beat, input int index);
    logic [31:0] x;
    x = 32'(id) * 32'h9e3779b1 ^ 32'(beat) * 32'h85ebca77 ^ 32'(index) * 32'hc2b2ae3d;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic logic [319:0] beat_data(input int id, input int beat);
    logic [319:0] data;
    for (int i = 0; i < 40; i++) begin
      data[8*i +: 8] = score(id, beat, i);
    end
    return data;
  endfunction

  // EXPECTED STEPS
  typedef enum logic [1:0] {IDLE, WAIT, READ, RELEASE} reader_t;

  reader_t reader;
  typedef struct {
    int         id;
    step_info_t info;
  } step_t;

  step_t expected [2][$];
  logic  [1:0] model_discard;
  int    errors;
  int    loaded;
  int    checked_words;
  bit    wrong_expectation;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Beat 0 of a step is judged with the discard flags at its acceptance.
  task automatic note_accept(input logic start, input logic slot, input step_info_t info, input int id);
    if (start) begin
      if (!model_discard[slot] || info.first) begin
        expected[slot].push_back('{id: id, info: info});
        loaded++;
      end
      if (info.first) begin
        model_discard[slot] = 1'b0;
      end
    end
  endtask

  // A reset drops the loaded steps that were not yet read.
  always @(posedge clk) begin
    if (rst) begin
      loaded -= expected[0].size() + expected[1].size();
      if (reader != IDLE) begin
        loaded--;
      end
      expected[0].delete();
      expected[1].delete();
      model_discard = 2'b11;
    end
  end

  // ENCODER
  int gap_percent = 20;
  int beats_sent;
  int step_beat;

  // Bench signals change at the falling edge, so that the design samples them
  // at the rising edge with no race.
  task automatic send_beat(input logic start, input logic slot, input step_info_t info, input int id, input int beat);
    logic accepted;
    while ($urandom_range(99) < gap_percent) begin
      sc_valid = 1'b0;
      @(negedge clk);
    end
    sc_valid = 1'b1;
    sc_start = start;
    sc_slot  = slot;
    sc_first = info.first;
    sc_last  = info.last;
    sc_head  = info.head;
    sc_tail  = info.tail;
    sc_tag   = info.tag;
    sc_data  = beat_data(id, beat);
    do begin
      accepted = sc_ready;
      @(negedge clk);
    end while (!accepted);
    note_accept(start, slot, info, id);
    beats_sent++;
    sc_valid = 1'b0;
  endtask

  int next_id = 1;

  task automatic send_step(input logic slot, input logic first, input logic last);
    step_info_t info;
    int id;
    id = next_id;
    next_id++;
    info.first = first;
    info.last  = last;
    info.head  = 1'($urandom);
    info.tail  = 1'($urandom);
    info.tag   = 16'(id * 7 + 3);
    for (int b = 0; b < 128; b++) begin
      send_beat(b == 0, slot, info, id, b);
      step_beat = b;
    end
  endtask

  task automatic send_stray_beats(input int count);
    for (int i = 0; i < count; i++) begin
      send_beat(1'b0, 1'($urandom), '0, 0, i);
    end
  endtask

  // EXPANSION
  // Takes a ready step after a random wait, reads all 128 words of both
  // memories and releases it. Long waits fill the buffers and stall the stream.
  logic       cur_slot;
  step_t      cur_step;
  int         wait_cycles;
  int         word;
  int         long_wait_percent = 5;
  logic [1:0] bank_model;
  logic       check_valid;
  int         check_word;
  int         rd_word;
  int         completed;

  function automatic logic [255:0] moves_word(input int id, input int w);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      for (int base = 0; base < 4; base++) begin
        int source;
        int dest;
        source = ((lane >> 1) << 8) | (w << 1) | (lane & 1);
        dest = ((source & 255) << 2) | base;
        data[32*lane + 8*base +: 8] = score(id, dest >> 3, 5*(dest & 7) + 1 + (source >> 8));
      end
    end
    return data;
  endfunction

  function automatic logic [63:0] stays_word(input int id, input int w);
    logic [63:0] data;
    for (int e = 0; e < 8; e++) begin
      data[8*e +: 8] = score(id, w, 5*e);
    end
    return data;
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      reader = IDLE;
      cur_slot = 1'b0;
      rd_en = 1'b0;
      step_release = 1'b0;
      check_valid = 1'b0;
      bank_model = 2'b00;
    end else begin
      step_release = 1'b0;

      // The read issued at the last falling edge has its data out now.
      check_valid = rd_en;
      check_word = rd_word;
      rd_en = 1'b0;
      if (check_valid) begin
        logic [255:0] want_moves;
        logic [63:0]  want_stays;
        want_moves = moves_word(cur_step.id, check_word);
        want_stays = stays_word(cur_step.id, check_word);
        if (wrong_expectation && check_word == 77) begin
          want_stays[5] = ~want_stays[5];
        end
        if (mv_rd_data !== want_moves) begin
          fail($sformatf("slot %0d step %0d moves word %0d: %h, want %h", cur_slot, cur_step.id, check_word, mv_rd_data, want_moves));
        end
        if (st_rd_data !== want_stays) begin
          fail($sformatf("slot %0d step %0d stays word %0d: %h, want %h", cur_slot, cur_step.id, check_word, st_rd_data, want_stays));
        end
        checked_words++;
      end

      case (reader)
        IDLE: begin
          logic taken;
          taken = 1'b0;
          for (int i = 0; i < 2; i++) begin
            logic s;
            s = 1'(i) ^ cur_slot;
            if (!taken && step_ready[s]) begin
              taken = 1'b1;
              if (step_bank[s] !== bank_model[s]) begin
                fail($sformatf("slot %0d reads bank %0d, want %0d", s, step_bank[s], bank_model[s]));
              end
              if (expected[s].size() == 0) begin
                fail($sformatf("slot %0d has a ready step that was never loaded", s));
              end else begin
                cur_step = expected[s].pop_front();
                if (step_info[s] !== cur_step.info) begin
                  fail($sformatf("slot %0d step %0d sideband %h, want %h", s, cur_step.id, step_info[s], cur_step.info));
                end
              end
              cur_slot = s;
              wait_cycles = ($urandom_range(99) < long_wait_percent) ? $urandom_range(2000, 500) : $urandom_range(20);
              reader = WAIT;
            end
          end
        end
        WAIT: begin
          if (wait_cycles == 0) begin
            reader = READ;
            word = 0;
          end else begin
            wait_cycles--;
          end
        end
        READ: begin
          rd_en = 1'b1;
          rd_slot = cur_slot;
          rd_bank = bank_model[cur_slot];
          mv_rd_addr = 7'(word);
          st_rd_addr = 7'(word);
          rd_word = word;
          word++;
          if (word == 128) begin
            reader = RELEASE;
          end
        end
        RELEASE: begin
          step_release = 1'b1;
          release_slot = cur_slot;
          bank_model[cur_slot] = ~bank_model[cur_slot];
          completed++;
          reader = IDLE;
        end
      endcase
    end
  end

  // READY RULES
  int first_cycle_checks;

  int stalled_cycles;
  int skid_full_cycles;

  always @(posedge clk) begin
    if (rst && sc_ready) begin
      fail("sc_ready high during reset");
    end
    if (!rst && sc_valid && !sc_ready) begin
      stalled_cycles++;
    end
    if (!rst && $isunknown({sc_ready, step_ready, step_bank, discarding})) begin
      fail("unknown control output");
    end
    if (u_dut.skid_count == 2'd2) begin
      skid_full_cycles++;
    end
  end

  // SEQUENCE
  task automatic reset_for(input int cycles);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    #1;
    first_cycle_checks++;
    if (!sc_ready) begin
      fail("sc_ready low in the first cycle after reset");
    end
  endtask

  task automatic random_steps(input int count);
    for (int i = 0; i < count; i++) begin
      send_step(1'($urandom), 1'($urandom_range(9) == 0), 1'($urandom_range(9) == 0));
      if ($urandom_range(19) == 0) begin
        send_stray_beats(1);
      end
    end
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while ((expected[0].size() != 0 || expected[1].size() != 0 || reader != IDLE) && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 200000) begin
      fail("steps were never delivered");
    end
  endtask

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    errors = 0;
    loaded = 0;
    checked_words = 0;
    completed = 0;
    stalled_cycles = 0;
    skid_full_cycles = 0;
    beats_sent = 0;
    step_beat = 0;
    first_cycle_checks = 0;
    sc_valid = 1'b0;
    model_discard = 2'b11;
    rst = 1'b1;
    rd_en = 1'b0;
    step_release = 1'b0;

    // Reset, then a step offered in the first cycle after it.
    @(negedge clk);
    reset_for(5);
    send_step(1'b0, 1'b1, 1'b0);

    // Stray beats, a discarded step, then both slots started.
    send_stray_beats(3);
    send_step(1'b1, 1'b0, 1'b0);
    send_step(1'b1, 1'b1, 1'b0);
    send_step(1'b0, 1'b0, 1'b0);
    random_steps(60);
    drain();
    if (discarding !== 2'b00) begin
      fail($sformatf("discarding %b after both slots started", discarding));
    end

    // Back-to-back stream with no gaps and a slow reader.
    gap_percent = 0;
    long_wait_percent = 30;
    random_steps(20);
    drain();
    long_wait_percent = 5;
    gap_percent = 20;

    // Reset in mid-step: the rest of that step and the following steps of
    // each slot without sc_first are dropped.
    fork
      send_step(1'b0, 1'b0, 1'b0);
      begin
        while (step_beat != 50) begin
          @(negedge clk);
        end
        reset_for(4);
      end
    join
    send_step(1'b1, 1'b0, 1'b0);
    send_step(1'b0, 1'b0, 1'b0);
    send_stray_beats(2);
    send_step(1'b0, 1'b1, 1'b0);
    send_step(1'b1, 1'b0, 1'b1);
    if (discarding !== 2'b10) begin
      repeat (3) @(negedge clk);
      if (discarding !== 2'b10) begin
        fail($sformatf("discarding %b, want 10", discarding));
      end
    end
    send_step(1'b1, 1'b1, 1'b0);
    random_steps(40);
    drain();

    // Reset while idle, with a beat waiting at the port for the first cycle.
    reset_for(3);
    send_step(1'b1, 1'b1, 1'b0);
    random_steps(10);
    drain();

    repeat (10) @(negedge clk);
    if (first_cycle_checks != 3) begin
      fail($sformatf("%0d resets checked, want 3", first_cycle_checks));
    end
    $display("steps loaded %0d, read %0d, words checked %0d, beats sent %0d", loaded, completed, checked_words, beats_sent);
    $display("stalled cycles %0d, cycles with a full skid buffer %0d", stalled_cycles, skid_full_cycles);
    if (stalled_cycles == 0 || skid_full_cycles == 0) begin
      fail("the stream never stalled");
    end
    if (completed != loaded) begin
      fail("some loaded steps were never read");
    end
    if (errors == 0 && checked_words >= 128 * completed) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "score loader bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "score loader bench hung");
  end

endmodule
