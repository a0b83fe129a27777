// Unit testbench of the shadow bank against a cycle model of its drain.
module tb_shadow_bank;
  import beam_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_seen = 1'b1;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_seen <= rst;
  end

  // DEVICE
  logic                       copy = 1'b0;
  cand_t              [K-1:0] list_entries;
  logic                       copy_slot = 1'b0;
  logic                 [6:0] copy_row = '0;
  logic                       bp_hold = 1'b0;
  logic                       bp_wr_en;
  logic                 [7:0] bp_wr_addr;
  logic        [ROW_BITS-1:0] bp_wr_data;
  logic                 [1:0] beam_wr_en;
  logic                 [5:0] beam_wr_addr;
  logic                [63:0] beam_wr_data;
  logic                       beam_done;
  logic                       beam_done_slot;
  logic signed         [15:0] best [2];

  shadow_bank dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .copy           (copy),
    .list_entries   (list_entries),
    .copy_slot      (copy_slot),
    .copy_row       (copy_row),
    .bp_hold        (bp_hold),
    .bp_wr_en       (bp_wr_en),
    .bp_wr_addr     (bp_wr_addr),
    .bp_wr_data     (bp_wr_data),
    .beam_wr_en     (beam_wr_en),
    .beam_wr_addr   (beam_wr_addr),
    .beam_wr_data   (beam_wr_data),
    .beam_done      (beam_done),
    .beam_done_slot (beam_done_slot),
    .best           (best)
  );

  // REFERENCE
  cand_t [K-1:0]      copied;
  logic               copied_slot;
  logic [6:0]         copied_row;
  logic               pending = 1'b0;
  logic               row_go = 1'b0;      // write issued, one cycle after the hold is sampled
  logic               draining = 1'b0;
  int                 word = 0;
  logic signed [15:0] best_model [2] = '{16'sd0, 16'sd0};

  function automatic logic [ROW_BITS-1:0] row_bits(input cand_t [K-1:0] entries);
    logic [ROW_BITS-1:0] bits;
    bits = '0;
    for (int entry = 0; entry < K; entry++) begin
      bits[10 * entry +: 10] = {entries[entry].parent, entries[entry].move};
    end
    return bits;
  endfunction

  function automatic logic [63:0] beam_bits(input cand_t [K-1:0] entries, input int index);
    logic [63:0] bits;
    bits = '0;
    for (int half = 0; half < 2; half++) begin
      cand_t entry;
      entry = entries[2 * index + half];
      bits[32 * half +: 27] = {entry.valid, entry.score, entry.state};
    end
    return bits;
  endfunction

  function automatic logic shadow_free();
    return !pending && (!draining || word == BEAM_WORDS - 1);
  endfunction

  // MONITOR
  int errors = 0;
  int copies = 0;
  int rows_written = 0;
  int beams_done = 0;
  int copies_at_done = 0;
  int held_cycles = 0;

  task automatic miss(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISS cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      if (rst_seen && (bp_wr_en || beam_wr_en != '0 || beam_done)) begin
        miss("write during reset");
      end
      pending <= 1'b0;
      row_go <= 1'b0;
      draining <= 1'b0;
      best_model <= '{16'sd0, 16'sd0};
    end else begin
      logic row_due;
      logic [1:0] beam_due;

      if (rst_seen && (best[0] != 16'sd0 || best[1] != 16'sd0)) begin
        miss("best not cleared by reset");
      end
      if (best[0] != best_model[0] || best[1] != best_model[1]) begin
        miss($sformatf("best %0d %0d, expected %0d %0d", best[0], best[1],
                       best_model[0], best_model[1]));
      end

      // Backpointer row
      row_due = row_go;
      row_go <= pending && !bp_hold && !row_go;
      if (bp_wr_en != row_due) begin
        miss($sformatf("bp_wr_en %0d, expected %0d", bp_wr_en, row_due));
      end else if (row_due) begin
        if (bp_wr_addr != {copied_slot, copied_row}) begin
          miss($sformatf("row address %h, expected %h", bp_wr_addr, {copied_slot, copied_row}));
        end
        if (bp_wr_data != row_bits(copied)) begin
          miss("row data");
        end
        rows_written++;
      end
      if (pending && bp_hold) begin
        held_cycles++;
      end

      // Beam words
      beam_due = '0;
      if (draining) begin
        beam_due[copied_slot] = 1'b1;
      end
      if (beam_wr_en != beam_due) begin
        miss($sformatf("beam_wr_en %b, expected %b", beam_wr_en, beam_due));
      end else if (draining) begin
        if (beam_wr_addr != 6'(word)) begin
          miss($sformatf("beam word %0d, expected %0d", beam_wr_addr, word));
        end
        if (beam_wr_data != beam_bits(copied, word)) begin
          miss($sformatf("beam word %0d data %h, expected %h", word, beam_wr_data,
                         beam_bits(copied, word)));
        end
      end
      if (beam_done != (draining && word == BEAM_WORDS - 1)) begin
        miss($sformatf("beam_done %0d at word %0d", beam_done, word));
      end else if (beam_done) begin
        if (beam_done_slot != copied_slot) begin
          miss("beam_done_slot");
        end
        beams_done++;
      end

      // Model update
      if (draining) begin
        if (word == BEAM_WORDS - 1) begin
          draining <= 1'b0;
        end
        word <= word + 1;
      end
      if (row_due) begin
        pending <= 1'b0;
        draining <= 1'b1;
        word <= 0;
      end
      if (copy) begin
        if (draining && word == BEAM_WORDS - 1) begin
          copies_at_done++;
        end
        pending <= 1'b1;
        copied <= list_entries;
        copied_slot <= copy_slot;
        copied_row <= copy_row;
        best_model[copy_slot] <= list_entries[0].score;
        copies++;
      end
    end
  end

  // STIMULUS
  int seed = 1;
  int cycles = 20000;

  task automatic drive_cycle();
    for (int entry = 0; entry < K; entry++) begin
      list_entries[entry] = {$urandom, $urandom};
    end
    copy_slot = 1'($urandom);
    copy_row = 7'($urandom);

    if (bp_hold) begin
      bp_hold = $urandom_range(0, 5) != 0;
    end else begin
      bp_hold = $urandom_range(0, 9) == 0;
    end

    if (rst || !shadow_free()) begin
      copy = 1'b0;
    end else if (draining) begin
      copy = $urandom_range(0, 1) == 0;
    end else begin
      copy = $urandom_range(0, 3) == 0;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      drive_cycle();
      if (step == cycles / 2) begin
        // Core reset in mid-drain
        while (!draining) begin
          @(negedge clk);
          drive_cycle();
        end
        repeat ($urandom_range(1, BEAM_WORDS - 2)) begin
          @(negedge clk);
          drive_cycle();
        end
        rst = 1'b1;
        copy = 1'b0;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    end
    @(negedge clk);
    copy = 1'b0;
    bp_hold = 1'b0;
    repeat (BEAM_WORDS + 4) @(negedge clk);

    $display("K=%0d copies=%0d rows=%0d beams=%0d copies_at_done=%0d held_cycles=%0d errors=%0d",
             K, copies, rows_written, beams_done, copies_at_done, held_cycles, errors);
    if (errors != 0 || copies < 10 || copies_at_done == 0 || held_cycles == 0) begin
      $fatal(1, "FAIL tb_shadow_bank: %0d misses", errors);
    end
    $display("PASS tb_shadow_bank");
    $finish;
  end

endmodule
