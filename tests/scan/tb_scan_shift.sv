// Shifts patterns through every scan chain of a netlist and checks them at the scan outputs.
`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;       // 100 MHz shift clock

  // PORTS
  logic          shift_clock = 1'b0;
  logic          scan_en = 1'b1;
  logic          scan_mode = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  logic          sc_ready;
  logic          bs_valid;
  logic [63:0]   bs_data;
  logic [5:0]    bs_count;
  logic [15:0]   bs_tag;
  logic          bs_slot;
  logic          bs_last;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  // Both clock ports carry the shift clock, and the functional inputs stand still.
  beam_decoder dut (
    .clk_core   (shift_clock),
    .clk_reg    (shift_clock),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .sc_valid   (1'b0),
    .sc_ready   (sc_ready),
    .sc_data    (320'd0),
    .sc_start   (1'b0),
    .sc_slot    (1'b0),
    .sc_first   (1'b0),
    .sc_last    (1'b0),
    .sc_head    (1'b0),
    .sc_tail    (1'b0),
    .sc_tag     (16'd0),
    .bs_valid   (bs_valid),
    .bs_ready   (1'b0),
    .bs_data    (bs_data),
    .bs_count   (bs_count),
    .bs_tag     (bs_tag),
    .bs_slot    (bs_slot),
    .bs_last    (bs_last),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LIST
  int length [CHAINS];                    // scan flops in shift order
  bit inverts [CHAINS];                   // scan_out carries the complement of scan_in
  bit listed [CHAINS];

  task automatic read_chains(input string path);
    int file;
    string line;
    string kind;
    string name;
    string in_port;
    string out_port;
    int chain;
    int position;
    int flops;
    int invert;
    int next_position [CHAINS];
    int counted [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read the chain list %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "chain %d %s %s flops %d input_inverts %d", chain, in_port, out_port, flops, invert) == 5) begin
        if (chain < 0 || chain >= CHAINS || listed[chain]) begin
          $fatal(1, "SCAN FAIL: chain %0d is out of range or listed twice", chain);
        end
        if (in_port != $sformatf("scan_in[%0d]", chain) || out_port != $sformatf("scan_out[%0d]", chain)) begin
          $fatal(1, "SCAN FAIL: chain %0d runs from %s to %s", chain, in_port, out_port);
        end
        listed[chain] = 1'b1;
        length[chain] = flops;
        inverts[chain] = invert[0];
      end else if ($sscanf(line, "%d %d %s %s %d", chain, position, kind, name, invert) == 5) begin
        if (chain < 0 || chain >= CHAINS || !listed[chain] || position != next_position[chain]) begin
          $fatal(1, "SCAN FAIL: stage %0d of chain %0d is out of order", position, chain);
        end
        next_position[chain]++;
        inverts[chain] ^= invert[0];
        if (kind == "flop") begin
          counted[chain]++;
        end else if (kind != "latch") begin
          $fatal(1, "SCAN FAIL: stage %0d of chain %0d is a %s", position, chain, kind);
        end
      end else begin
        $fatal(1, "SCAN FAIL: cannot read the line '%s' of %s", line, path);
      end
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $fatal(1, "SCAN FAIL: chain %0d is not in %s", c, path);
      end
      if (counted[c] != length[c] || length[c] == 0) begin
        $fatal(1, "SCAN FAIL: chain %0d lists %0d flops and claims %0d", c, counted[c], length[c]);
      end
    end
  endtask

  // PATTERNS
  // Each chain gets its own pseudo-random stream, so a chain that reads from
  // another or has the wrong length shows at once.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT
  initial begin
    string path;
    int compare_bits;
    int longest;
    int cycles;
    int errors;
    logic [31:0] state [CHAINS];
    bit sent [CHAINS][$];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("bits=%d", compare_bits)) begin
      compare_bits = 0;
    end
    read_chains(path);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      state[c] = 32'h9e37_79b9 * (c + 1);
      first_mismatch[c] = -1;
    end
    if (compare_bits == 0) begin
      compare_bits = longest;
    end
    cycles = longest + compare_bits;

    // The bit driven in cycle n is taken by the first flop at the rising edge
    // that ends cycle n, and reaches scan_out in cycle n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = next_state(state[c]);
        scan_in[c] = state[c][0];
        sent[c].push_back(state[c][0]);
      end
      #(PERIOD_NS / 2);

      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle - length[c] < compare_bits) begin
          expected = sent[c][cycle - length[c]] ^ inverts[c];
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = cycle;
            end
          end
        end
      end

      shift_clock = 1'b1;
      #(PERIOD_NS / 2);
      shift_clock = 1'b0;
    end

    // RESULT
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first in cycle %0d",
                 c, length[c], mismatches[c], compare_bits, first_mismatch[c]);
        errors++;
      end else begin
        $display("chain %0d: %0d flops%s, %0d bits shifted through", c, length[c],
                 inverts[c] ? ", inverting" : "", compare_bits);
      end
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
