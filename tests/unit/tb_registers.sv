// Unit testbench of the register port and register block with both clocks and resets.
`timescale 1ns / 1ps

module tb_registers;
  import beam_pkg::*;

  localparam logic [15:0] ADDR_PARAMS  = 16'h0000;
  localparam logic [15:0] ADDR_MARGIN  = 16'h0004;
  localparam logic [15:0] ADDR_STATUS  = 16'h0008;
  localparam logic [15:0] ADDR_STEPS   = 16'h000C;
  localparam logic [15:0] ADDR_BASES   = 16'h0010;
  localparam logic [15:0] ADDR_CHUNKS  = 16'h0014;
  localparam logic [15:0] ADDR_CONTROL = 16'h0018;

  localparam logic [15:0] MARGIN_FLOOR = 16'd128;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(PERIOD), 8'(K)};

  localparam int TIMEOUT = 100;           // clk_reg cycles for one handshake phase

  // CLOCKS
  // The core clock starts at an odd offset and drifts against clk_reg, so
  // the crossings meet every phase during the run.
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    #0.137;
    forever begin
      #0.416 clk_core = 1'b1;
      #0.417 clk_core = 1'b0;
    end
  end

  initial begin
    #3.71;
    forever begin
      #5 clk_reg = ~clk_reg;
    end
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        rst_core;
  logic        rst_reg;
  logic        reg_req    = 1'b0;
  logic        reg_ack;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic [31:0] reg_rdata;
  logic        req_int;
  logic        req_sync;
  logic        ack_core;
  logic        ack_sync;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] rdata_core;
  logic [15:0] margin;
  logic        step_done   = 1'b0;
  logic        bases_valid = 1'b0;
  logic [5:0]  bases_count = '0;
  logic        chunk_done  = 1'b0;
  logic [1:0]  discarding  = 2'b11;
  logic [3:0]  ctx_held    = 4'b0000;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .rst       (rst_core)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .rst       (rst_reg)
  );

  register_port u_reg_port (
    .clk        (clk_reg),
    .rst        (rst_reg),
    .scan_en    (1'b0),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .req_int    (req_int),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_sync   (ack_sync),
    .rdata_core (rdata_core)
  );

  sync_2ff u_req_sync (
    .clk (clk_core),
    .d   (req_int),
    .q   (req_sync)
  );

  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .d   (ack_core),
    .q   (ack_sync)
  );

  register_block u_registers (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (1'b0),
    .req_sync    (req_sync),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_core    (ack_core),
    .rdata_core  (rdata_core),
    .margin      (margin),
    .step_done   (step_done),
    .bases_valid (bases_valid),
    .bases_count (bases_count),
    .chunk_done  (chunk_done),
    .discarding  (discarding),
    .ctx_held    (ctx_held)
  );

  // MISSES
  int misses = 0;

  function automatic void miss(input string text);
    misses++;
    $display("MISS at %0.3f ns: %s", $realtime, text);
  endfunction

  // CORE TRAFFIC
  // 0 quiet, 1 random pulses, 2 every counter in every cycle
  int traffic = 0;

  always @(posedge clk_core) begin
    #0.1;
    case (traffic)
      0: begin
      end
      1: begin
        step_done   = $urandom_range(3) == 0;
        bases_valid = $urandom_range(1) == 0;
        bases_count = 6'($urandom_range(32));
        chunk_done  = $urandom_range(7) == 0;
        if ($urandom_range(63) == 0) begin
          discarding = 2'($urandom_range(3));
          ctx_held   = 4'($urandom_range(15));
        end
      end
      default: begin
        step_done   = 1'b1;
        bases_valid = 1'b1;
        bases_count = 6'($urandom_range(32, 1));
        chunk_done  = 1'b1;
      end
    endcase
  end

  task automatic stop_traffic();
    traffic = 0;
    @(posedge clk_core);
    #0.1;
    step_done   = 1'b0;
    bases_valid = 1'b0;
    bases_count = '0;
    chunk_done  = 1'b0;
    repeat (2) @(posedge clk_core);
  endtask

  task automatic core_pulses(input int steps, input int chunks, input int base_beats, input logic [5:0] count);
    for (int cycle = 0; cycle < steps || cycle < chunks || cycle < base_beats; cycle++) begin
      @(posedge clk_core);
      #0.1;
      step_done   = cycle < steps;
      chunk_done  = cycle < chunks;
      bases_valid = cycle < base_beats;
      bases_count = count;
      @(posedge clk_core);
      #0.1;
      step_done   = 1'b0;
      chunk_done  = 1'b0;
      bases_valid = 1'b0;
    end
    repeat (2) @(posedge clk_core);
  endtask

  task automatic set_status(input logic [1:0] new_discarding, input logic [3:0] new_ctx_held);
    @(posedge clk_core);
    #0.1;
    discarding = new_discarding;
    ctx_held   = new_ctx_held;
    @(posedge clk_core);
  endtask

  // REFERENCE MODEL
  // A register model in clk_core that makes each access at the edge where
  // the synchronised request is first seen outside reset.
  logic        model_ack    = 1'b0;
  logic [15:0] model_margin = MARGIN_FLOOR;
  logic [31:0] model_steps  = '0;
  logic [31:0] model_bases  = '0;
  logic [31:0] model_chunks = '0;
  logic [31:0] model_rdata  = '0;
  logic        model_live   = 1'b0;
  int          accesses     = 0;
  realtime     access_time  = 0;
  int          clear_hits   = 0;          // clears that met all three increments
  int          first_cycle_accesses = 0;  // accesses in the first cycle after a core reset
  logic        rst_core_before = 1'b1;

  always @(posedge clk_core) begin
    logic        access;
    logic        clear;
    logic [13:0] word;
    logic [31:0] value;

    word   = req_addr[15:2];
    access = req_sync === 1'b1 && model_ack === 1'b0 && rst_core === 1'b0;
    clear  = access && req_write && word == ADDR_CONTROL[15:2] && req_wdata[0];

    // compare
    if (model_live) begin
      if (ack_core !== model_ack) begin
        miss($sformatf("ack_core %b, expected %b", ack_core, model_ack));
      end
      if (margin !== model_margin) begin
        miss($sformatf("margin %h, expected %h", margin, model_margin));
      end
    end

    // access
    if (access) begin
      case (word)
        ADDR_PARAMS[15:2]: value = PARAMS_VALUE;
        ADDR_MARGIN[15:2]: value = {16'd0, model_margin};
        ADDR_STATUS[15:2]: value = {26'd0, ctx_held, discarding};
        ADDR_STEPS[15:2]:  value = model_steps;
        ADDR_BASES[15:2]:  value = model_bases;
        ADDR_CHUNKS[15:2]: value = model_chunks;
        default:           value = '0;
      endcase
      model_rdata <= req_write ? 32'd0 : value;
      accesses++;
      access_time = $realtime;
      if (rst_core_before) begin
        first_cycle_accesses++;
      end
    end
    rst_core_before <= rst_core === 1'b1;

    if (rst_core === 1'b1 && req_sync === 1'b0) begin
      model_live <= 1'b1;
    end
    model_ack <= req_sync && (model_ack || !rst_core);

    // registers
    if (rst_core) begin
      model_margin <= MARGIN_FLOOR;
    end else if (access && req_write && word == ADDR_MARGIN[15:2]) begin
      model_margin <= req_wdata[15:0] < MARGIN_FLOOR ? MARGIN_FLOOR : req_wdata[15:0];
    end

    if (rst_core || clear) begin
      model_steps  <= '0;
      model_bases  <= '0;
      model_chunks <= '0;
    end else begin
      model_steps  <= model_steps + 32'(step_done);
      model_bases  <= model_bases + (bases_valid ? 32'(bases_count) : 32'd0);
      model_chunks <= model_chunks + 32'(chunk_done);
    end
    if (clear && step_done && bases_valid && bases_count != 0 && chunk_done) begin
      clear_hits++;
    end
  end

  // PORT MONITORS
  logic        reg_live       = 1'b0;
  logic        ack_before     = 1'b0;
  logic [31:0] rdata_before   = '0;
  logic        rst_reg_before = 1'b0;
  logic        req_before     = 1'b0;
  logic        sync_before    = 1'b0;
  realtime     request_time   = 0;
  int          acks           = 0;
  int          first_cycle_requests = 0;  // requests seen in the first cycle after a register reset

  always @(posedge req_int) begin
    request_time = $realtime;
  end

  always @(posedge clk_reg) begin
    if (reg_live) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        miss("reg_ack or reg_rdata unknown after reset");
      end
      if (ack_before && reg_ack && reg_rdata !== rdata_before) begin
        miss($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
      end
      if (rst_reg_before && reg_ack !== 1'b0) begin
        miss("reg_ack high during a register reset");
      end
      if (reg_ack && !ack_before) begin
        acks++;
        if (access_time < request_time) begin
          miss("reg_ack rose with no core access since the request was raised");
        end
        if (!req_before) begin
          miss("reg_ack rose with reg_req low");
        end
      end
      if (!reg_ack && ack_before && !rst_reg_before && (req_before || sync_before)) begin
        miss("reg_ack fell before reg_req and the synchronised acknowledge were low");
      end
      if (rst_reg_before && !rst_reg && reg_req) begin
        first_cycle_requests++;
      end
    end
    if (rst_reg === 1'b1) begin
      reg_live <= 1'b1;
    end
    ack_before     <= reg_ack;
    rdata_before   <= reg_rdata;
    rst_reg_before <= rst_reg;
    req_before     <= reg_req;
    sync_before    <= ack_sync;
  end

  // HOST
  // One four-phase access. Inputs change 1 ns after an edge, read data are
  // checked against the model, and made counts the core accesses.
  task automatic handshake(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                           input int hold, output logic [31:0] rdata, output int made);
    int first_count;
    int cycles;

    first_count = accesses;
    #1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < TIMEOUT);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      miss($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
    end else if (reg_rdata !== model_rdata) begin
      miss($sformatf("reg_rdata %h at %h, model %h", reg_rdata, addr, model_rdata));
    end

    repeat (hold) @(posedge clk_reg);
    #1;
    reg_req = 1'b0;

    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < TIMEOUT);
    if (reg_ack !== 1'b0) begin
      miss($sformatf("reg_ack stuck high after access to %h", addr));
    end
    made = accesses - first_count;
  endtask

  task automatic access_reg(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input int hold, output logic [31:0] rdata);
    int made;

    handshake(write, addr, wdata, hold, rdata, made);
    if (made != 1) begin
      miss($sformatf("access to %h made %0d times", addr, made));
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;

    access_reg(1'b1, addr, wdata, 0, rdata);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;

    access_reg(1'b0, addr, '0, 0, rdata);
    if (rdata !== expected) begin
      miss($sformatf("read %h gave %h, expected %h", addr, rdata, expected));
    end
  endtask

  task automatic expect_reset_values();
    expect_read(ADDR_PARAMS, PARAMS_VALUE);
    expect_read(ADDR_MARGIN, 32'(MARGIN_FLOOR));
    expect_read(ADDR_STEPS, '0);
    expect_read(ADDR_BASES, '0);
    expect_read(ADDR_CHUNKS, '0);
    expect_read(ADDR_CONTROL, '0);
  endtask

  // RESETS
  task automatic wait_reset_end();
    @(posedge clk_reg);
    while (rst_core !== 1'b0 || rst_reg !== 1'b0) begin
      @(posedge clk_reg);
    end
    repeat (4) @(posedge clk_reg);
  endtask

  // CORE RESET DURING AN ACCESS
  // Phase 0: before the request is seen. Phase 1: after the core acknowledged
  // and before reg_ack. Phase 2: while reg_ack is high. Phase 3: after
  // reg_req fell.
  task automatic core_reset_in_phase(input int phase, input logic write, input logic [15:0] addr,
                                     input logic [31:0] wdata, input realtime length,
                                     output logic [31:0] rdata);
    int hold;

    hold = phase == 3 ? 0 : 6;
    fork
      access_reg(write, addr, wdata, hold, rdata);
      begin
        case (phase)
          0: wait (reg_req === 1'b1);
          1: @(posedge ack_core);
          2: @(posedge reg_ack);
          default: @(negedge reg_req);
        endcase
        #0.05;
        rst_core_n = 1'b0;
        @(posedge rst_core);
        case (phase)
          0: begin
            if (req_sync !== 1'b0 || ack_core !== 1'b0) begin
              miss("core reset not ahead of the request");
            end
          end
          1: begin
            if (ack_core !== 1'b1 || reg_ack !== 1'b0) begin
              miss("core reset not between the core acknowledge and reg_ack");
            end
          end
          2: begin
            if (reg_ack !== 1'b1 || reg_req !== 1'b1) begin
              miss("core reset not while reg_ack was high");
            end
          end
          default: begin
            if (reg_req !== 1'b0 || reg_ack !== 1'b1) begin
              miss("core reset not between the fall of reg_req and of reg_ack");
            end
          end
        endcase
        #(length);
        rst_core_n = 1'b1;
      end
    join
    wait_reset_end();
  endtask

  // With the core quiet every read has an exact expected value. A write
  // acknowledged before the reset must not be made again after it.
  task automatic core_reset_phases_quiet(input realtime length);
    logic [31:0] rdata;

    for (int phase = 0; phase < 4; phase++) begin
      write_reg(ADDR_CONTROL, 32'h0000_0001);
      core_pulses(9, 0, 0, 6'd0);
      expect_read(ADDR_STEPS, 32'd9);
      core_reset_in_phase(phase, 1'b0, ADDR_STEPS, '0, length, rdata);
      if (rdata !== (phase == 0 ? 32'd0 : 32'd9)) begin
        miss($sformatf("STEPS read across a core reset in phase %0d gave %h", phase, rdata));
      end
      expect_reset_values();

      core_reset_in_phase(phase, 1'b1, ADDR_MARGIN, 32'h0000_0300 + 32'(phase), length, rdata);
      expect_read(ADDR_MARGIN, phase == 0 ? 32'h0000_0300 : 32'(MARGIN_FLOOR));
    end
  endtask

  // With every counter pulsing in every cycle the model gives the values. A
  // counter read across the reset must never show the cleared value.
  task automatic core_reset_phases_busy(input realtime length);
    logic [31:0] rdata;

    traffic = 2;
    for (int phase = 0; phase < 4; phase++) begin
      repeat (40) @(posedge clk_core);
      @(posedge clk_reg);
      core_reset_in_phase(phase, 1'b0, ADDR_BASES, '0, length, rdata);
      if (phase != 0 && rdata === 32'd0) begin
        miss($sformatf("BASES read across a core reset in phase %0d gave 0", phase));
      end
    end
    stop_traffic();
    @(posedge clk_reg);
  endtask

  // SEQUENCE
  logic [31:0] margin_values [11] = '{
    32'h0000_0000, 32'h0000_0001, 32'h0000_007F, 32'h0000_0080, 32'h0000_0081,
    32'h0000_00FF, 32'h0000_7FFF, 32'h0000_8000, 32'h0000_FFFF, 32'hABCD_0005,
    32'h1234_5678
  };
  logic [31:0] value;
  logic [15:0] margin_value;
  int          made;
  int          acks_before;

  initial begin
    // reset values
    repeat (6) @(posedge clk_reg);
    #1.3 rst_reg_n = 1'b1;
    #7.9 rst_core_n = 1'b1;
    wait_reset_end();
    expect_reset_values();
    expect_read(ADDR_STATUS, 32'd3);

    // every address, with the byte bits ignored
    expect_read(ADDR_PARAMS | 16'h3, PARAMS_VALUE);
    expect_read(ADDR_MARGIN | 16'h1, 32'(MARGIN_FLOOR));
    expect_read(16'h001C, '0);
    expect_read(16'h0100, '0);
    expect_read(16'h8008, '0);
    expect_read(16'hFFFC, '0);

    // margin and its floor
    foreach (margin_values[index]) begin
      write_reg(ADDR_MARGIN, margin_values[index]);
      margin_value = margin_values[index][15:0] < MARGIN_FLOOR ? MARGIN_FLOOR : margin_values[index][15:0];
      expect_read(ADDR_MARGIN, 32'(margin_value));
    end
    write_reg(ADDR_MARGIN | 16'h2, 32'h0000_1234);
    expect_read(ADDR_MARGIN, 32'h0000_1234);

    // read-only and unlisted words ignore writes
    write_reg(ADDR_PARAMS, '1);
    write_reg(ADDR_STATUS, '1);
    write_reg(ADDR_STEPS, '1);
    write_reg(ADDR_BASES, '1);
    write_reg(ADDR_CHUNKS, '1);
    write_reg(16'h001C, '1);
    write_reg(16'h0104, '1);
    expect_read(ADDR_PARAMS, PARAMS_VALUE);
    expect_read(ADDR_MARGIN, 32'h0000_1234);
    expect_read(ADDR_STATUS, 32'd3);
    expect_read(ADDR_STEPS, '0);
    expect_read(ADDR_BASES, '0);
    expect_read(ADDR_CHUNKS, '0);
    expect_read(16'h001C, '0);

    // status
    for (int code = 0; code < 64; code += 7) begin
      set_status(2'(code), 4'(code >> 2));
      expect_read(ADDR_STATUS, 32'(code));
    end
    set_status(2'b11, 4'b0000);

    // counters
    core_pulses(5, 2, 3, 6'd32);
    expect_read(ADDR_STEPS, 32'd5);
    expect_read(ADDR_BASES, 32'd96);
    expect_read(ADDR_CHUNKS, 32'd2);
    core_pulses(0, 0, 4, 6'd7);
    expect_read(ADDR_BASES, 32'd124);
    core_pulses(0, 0, 1, 6'd0);
    expect_read(ADDR_BASES, 32'd124);
    write_reg(ADDR_CONTROL, 32'h0000_0000);
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_read(ADDR_STEPS, 32'd5);
    expect_read(ADDR_CHUNKS, 32'd2);
    write_reg(ADDR_CONTROL, 32'h0000_0001);
    expect_read(ADDR_STEPS, '0);
    expect_read(ADDR_BASES, '0);
    expect_read(ADDR_CHUNKS, '0);
    expect_read(ADDR_CONTROL, '0);

    // a clear wins over increments in the same cycle
    traffic = 2;
    repeat (20) @(posedge clk_reg);
    write_reg(ADDR_CONTROL, 32'h0000_0001);
    stop_traffic();
    @(posedge clk_reg);
    access_reg(1'b0, ADDR_STEPS, '0, 0, value);
    if (value == 0 || value > 32'd200) begin
      miss($sformatf("STEPS %0d after a clear under traffic", value));
    end
    expect_read(ADDR_CHUNKS, value);
    if (clear_hits == 0) begin
      miss("no clear met increments in the same cycle");
    end

    // random accesses under random traffic
    traffic = 1;
    for (int count = 0; count < 300; count++) begin
      logic [15:0] addr;

      addr = {9'd0, 5'($urandom_range(9)), 2'($urandom_range(3))};
      if ($urandom_range(3) == 0) begin
        if (addr[15:2] == ADDR_CONTROL[15:2] && $urandom_range(3) != 0) begin
          write_reg(addr, 32'hFFFF_FFFE);
        end else begin
          write_reg(addr, $urandom);
        end
      end else begin
        access_reg(1'b0, addr, '0, $urandom_range(3), value);
      end
      repeat ($urandom_range(2)) @(posedge clk_reg);
    end
    stop_traffic();
    @(posedge clk_reg);

    // core reset at each phase of an access
    write_reg(ADDR_MARGIN, 32'h0000_0777);
    core_reset_phases_quiet(2.0);
    core_reset_phases_quiet(60.0);
    core_reset_phases_busy(2.0);
    core_reset_phases_busy(60.0);
    if (first_cycle_accesses == 0) begin
      miss("no access waited for the end of a core reset");
    end

    // register reset alone, with the core busy
    write_reg(ADDR_MARGIN, 32'h0000_0234);
    traffic = 1;
    repeat (10) @(posedge clk_reg);
    #2.2 rst_reg_n = 1'b0;
    #63.1 rst_reg_n = 1'b1;
    wait_reset_end();
    stop_traffic();
    @(posedge clk_reg);
    expect_read(ADDR_MARGIN, 32'h0000_0234);
    access_reg(1'b0, ADDR_STEPS, '0, 0, value);
    if (value == 0) begin
      miss("STEPS did not count through a register reset");
    end

    // register reset as the core takes a write, which then completes
    acks_before = acks;
    made = accesses;
    #1;
    reg_write = 1'b1;
    reg_addr  = ADDR_MARGIN;
    reg_wdata = 32'h0000_0345;
    reg_req   = 1'b1;
    @(posedge req_sync);
    #0.05 rst_reg_n = 1'b0;
    @(posedge rst_reg);
    reg_req = 1'b0;
    #31.0 rst_reg_n = 1'b1;
    wait_reset_end();
    if (acks != acks_before || accesses != made + 1) begin
      miss("write cut by a register reset was acknowledged or made again");
    end
    if (margin !== 16'h0345) begin
      miss($sformatf("margin %h after a register reset cut the write", margin));
    end
    expect_read(ADDR_MARGIN, 32'h0000_0345);

    // register reset while reg_ack is high
    core_pulses(3, 0, 0, 6'd0);
    @(posedge clk_reg);
    fork
      access_reg(1'b0, ADDR_STEPS, '0, 8, value);
      begin
        @(posedge reg_ack);
        #1.1 rst_reg_n = 1'b0;
        @(posedge rst_reg);
        reg_req = 1'b0;
        #22.0 rst_reg_n = 1'b1;
      end
    join
    wait_reset_end();
    expect_read(ADDR_STEPS, value);

    // A register reset of one to three cycles cuts a request that the core
    // then takes, and the host keeps requesting. A core reset holds back the
    // retried request, so only its own acknowledge may answer it.
    traffic = 1;
    for (int cycles = 1; cycles <= 3; cycles++) begin
      repeat (3) @(posedge clk_reg);
      #9.0 rst_reg_n = 1'b0;
      @(posedge clk_reg);
      fork
        handshake(1'b0, ADDR_BASES, '0, 0, value, made);
        begin
          #(10.0 * cycles - 9.0) rst_reg_n = 1'b1;
        end
        begin
          #16.0 rst_core_n = 1'b0;
          #40.0 rst_core_n = 1'b1;
        end
      join
      if (made < 1 || made > 2) begin
        miss($sformatf("request cut by a register reset made %0d times", made));
      end
      wait_reset_end();
    end

    // The same short register reset, with the host dropping its request at
    // the reset. No acknowledge may follow.
    for (int cycles = 1; cycles <= 3; cycles++) begin
      repeat (3) @(posedge clk_reg);
      acks_before = acks;
      made = accesses;
      #9.0 rst_reg_n = 1'b0;
      @(posedge clk_reg);
      fork
        begin
          #(10.0 * cycles - 9.0) rst_reg_n = 1'b1;
        end
        begin
          #1;
          reg_write = 1'b0;
          reg_addr  = ADDR_CHUNKS;
          reg_req   = 1'b1;
          @(posedge rst_reg);
          reg_req = 1'b0;
        end
      join
      wait_reset_end();
      repeat (4) @(posedge clk_reg);
      if (acks != acks_before || accesses != made + 1) begin
        miss($sformatf("request cut by a register reset acknowledged %0d and made %0d times",
                       acks - acks_before, accesses - made));
      end
    end
    stop_traffic();
    @(posedge clk_reg);

    // an access in the first cycle after each reset ends
    write_reg(ADDR_MARGIN, 32'h0000_0456);
    #3.3 rst_reg_n = 1'b0;
    #41.0 rst_reg_n = 1'b1;
    @(negedge rst_reg);
    expect_read(ADDR_MARGIN, 32'h0000_0456);
    if (first_cycle_requests == 0) begin
      miss("no request in the first cycle after a register reset");
    end

    made = first_cycle_accesses;
    #2.7 rst_core_n = 1'b0;
    fork
      expect_read(ADDR_MARGIN, 32'(MARGIN_FLOOR));
      begin
        #28.0 rst_core_n = 1'b1;
      end
    join
    if (first_cycle_accesses != made + 1) begin
      miss("access was not made in the first cycle after the core reset");
    end
    wait_reset_end();

    // both resets, the core one after the core acknowledged
    core_pulses(4, 0, 0, 6'd0);
    @(posedge clk_reg);
    acks_before = acks;
    made = accesses;
    #1;
    reg_write = 1'b0;
    reg_addr  = ADDR_STEPS;
    reg_req   = 1'b1;
    @(posedge req_sync);
    #0.05 rst_reg_n = 1'b0;
    @(posedge ack_core);
    #0.05 rst_core_n = 1'b0;
    @(posedge rst_reg);
    reg_req = 1'b0;
    #35.0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    wait_reset_end();
    if (acks != acks_before || accesses != made + 1) begin
      miss("read cut by both resets was acknowledged or made again");
    end
    expect_reset_values();

    // summary
    $display("accesses %0d, acknowledges %0d, clear hits %0d, first-cycle accesses %0d",
             accesses, acks, clear_hits, first_cycle_accesses);
    if (misses == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d misses", misses);
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule

// Latch model of the kit's clock gate cell for simulation.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
