--- a/model/beam_model.py
+++ b/model/beam_model.py
@@ -20,6 +20,7 @@
 MIN_LENGTH = 129
 MAX_LENGTH = 2048
 MARGIN_FLOOR = 128
+REVISION = 0x11             # PARAMS bits 23:16, major in 7:4 and minor in 3:0
 
 # SCORE PROFILES
 UNIFORM = 0
@@ -47,6 +48,37 @@
     return max(value, MARGIN_FLOOR)
 
 
+def params_register(k):
+    return (REVISION << 16) | ((5 * k // 4) << 8) | k
+
+
+# DISCARD AND DROP FLAGS
+
+class LoaderFlags:
+    """Discard and drop flags of both slots, from the first beats of steps in stream order."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.discarding = [True, True]
+        self.dropped = [False, False]
+
+    def open_step(self, slot, first):
+        """A step's first beat; True if the step is loaded, False if it is dropped."""
+        if self.discarding[slot] and not first:
+            self.dropped[slot] = True
+            return False
+        if first:
+            self.discarding[slot] = False
+        return True
+
+    def status(self, held=0):
+        """STATUS with the held flags of the four contexts in bits 5:2."""
+        return (self.dropped[1] << 7) | (self.dropped[0] << 6) | (held << 2) \
+            | (self.discarding[1] << 1) | int(self.discarding[0])
+
+
 # SCORE GENERATOR
 # The bench computes the same hash in 32-bit logic, so every step must wrap at 32 bits.
 
@@ -210,6 +242,7 @@
     profile: int = UNIFORM
     margin: int = MARGIN_FLOOR
     sent: int = 0               # steps the encoder sends, 0 for all
+    first: int = 0              # first step sent; above 0 a fragment for a discarding slot, which gives no beats
     beats: list = field(default_factory=list)
     sizes: list = field(default_factory=list)
 
@@ -291,6 +324,10 @@
     """Fill chunk.beats and chunk.sizes (valid entries after each step)."""
     if not MIN_LENGTH <= chunk.length <= MAX_LENGTH:
         raise ValueError(f"chunk length {chunk.length}")
+    if chunk.first:
+        chunk.sizes = []
+        chunk.beats = []
+        return chunk.beats
     lists = decode(chunk, k)
     chunk.sizes = [int(step.valid.sum()) for step in lists]
     chunk.beats = []
@@ -396,6 +433,21 @@
         assert got == planted_bases(chunk), "planted path"
     checks += 1
 
+    # register values: the drop flags of the drop_flags run and of a core reset in mid-chunk
+    assert params_register(128) == 0x0011A080
+    flags = LoaderFlags()
+    assert flags.status() == 0x03
+    assert not flags.open_step(0, False) and flags.status() == 0x43
+    assert not flags.open_step(1, False) and flags.status() == 0xC3
+    flags.reset()
+    assert flags.status() == 0x03
+    assert not flags.open_step(1, False) and flags.status() == 0x83
+    assert flags.open_step(0, True) and flags.open_step(0, False) and flags.status() == 0x82
+    assert flags.open_step(1, True) and flags.open_step(1, False) and flags.status() == 0x80
+    flags.reset()
+    assert flags.open_step(0, True) and flags.open_step(1, True) and flags.status() == 0x00
+    checks += 1
+
     # a sparse profile at the margin floor prunes the list
     chunk = Chunk(slot=0, tag=0x0400, length=129, seed=5, profile=SPARSE, margin=128)
     chunk_output(chunk, k)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -55,11 +55,11 @@
         self.events = []
 
     def add(self, slot, length, head=True, tail=True, profile=UNIFORM, margin=128, sent=0, after=None, phase=0,
-            lead=0):
+            lead=0, first=0):
         tag = 0x1000 * (slot + 1) + 0x11 * (len(self.chunks) + 1)
         chunk = Chunk(slot=slot, tag=tag, length=length, head=head, tail=tail,
                       seed=0x1000 + 17 * len(self.chunks) + sum(map(ord, self.name)),
-                      profile=profile, margin=margin, sent=sent or length)
+                      profile=profile, margin=margin, sent=sent or length, first=first)
         chunk.after = 0 if after is None else after + 1
         chunk.phase = phase
         chunk.lead = lead           # the other slot's chunk sends this many steps before this chunk's first
@@ -170,6 +170,17 @@
     run.events.append(event(CORE_RESET, AFTER, delay=300, flags=READ_AFTER, param=30))
     runs.append(run)
 
+    # DROP FLAGS
+    # Fragments are steps without sc_first sent while their slot discards. Slot 0's fragment and then slot 1's set
+    # both flags, a core reset clears them, and slot 1's next fragment sets its flag alone. Slot 0 then starts a
+    # chunk, which sets no flag, before a last core reset cuts it.
+    run = Run("drop_flags")
+    run.add(0, 130, first=5, sent=7, phase=1)
+    run.add(1, 130, first=9, sent=10, phase=2)
+    run.add(1, 130, first=1, sent=3, phase=3)
+    run.add(0, 130, sent=2, phase=4)
+    runs.append(run)
+
     # LONG CHUNK
     run = Run("long")
     run.add(0, 2048)
@@ -188,7 +199,7 @@
 
 
 def watchdog(run):
-    steps = [sum(c.sent for c in run.chunks if c.slot == slot) for slot in (0, 1)]
+    steps = [sum(c.sent - c.first for c in run.chunks if c.slot == slot) for slot in (0, 1)]
     stalls = sum(e["param"] for e in run.events if e["kind"] in (STALL, GAP))
     cycles = 2 * (max(steps) * 5 * model.read_k() // 4 * 2) + 2 * stalls + 40000
     return min(cycles, 0xFFFF_FFFF)
@@ -218,7 +229,8 @@
             (16, chunk.tag), (16, chunk.seed), (16, chunk.margin), (16, chunk.length), (16, chunk.sent),
             (4, chunk.profile), (4, chunk.slot), (4, int(chunk.head)), (4, int(chunk.tail)),
             (8, chunk.phase), (8, chunk.after), (16, chunk.lead))
-        memory[CHUNK_BASE + 2 * n + 1] = word((32, beat), (32, len(chunk.beats)), (32, bases), (32, 0))
+        memory[CHUNK_BASE + 2 * n + 1] = word((32, beat), (32, len(chunk.beats)), (32, bases), (16, chunk.first),
+                                              (16, 0))
         for count, data, last in chunk.beats:
             memory[BEAT_BASE + beat] = word((57, 0), (1, int(last)), (6, count), (64, data))
             beat += 1
@@ -253,8 +265,9 @@
             for n, chunk in enumerate(run.chunks):
                 print(f"{run.name:12s} chunk {n} slot {chunk.slot} tag {chunk.tag:04x} length {chunk.length:4d} "
                       f"sent {chunk.sent:4d} head {int(chunk.head)} tail {int(chunk.tail)} profile {chunk.profile} "
-                      f"margin {chunk.margin:5d} beats {len(chunk.beats):3d} list min {min(chunk.sizes):3d}")
-        print(f"wrote {path.relative_to(model.ROOT)} ({path.stat().st_size} bytes)")
+                      f"margin {chunk.margin:5d} beats {len(chunk.beats):3d} list min {min(chunk.sizes, default=0):3d}")
+        shown = path.relative_to(model.ROOT) if path.is_relative_to(model.ROOT) else path
+        print(f"wrote {shown} ({path.stat().st_size} bytes)")
 
 
 if __name__ == "__main__":
--- a/tb/tb_beam_decoder.sv
+++ b/tb/tb_beam_decoder.sv
@@ -44,7 +44,8 @@
   localparam logic [15:0] BASES_ADDR = 16'h0010;
   localparam logic [15:0] CHUNKS_ADDR = 16'h0014;
   localparam logic [15:0] CONTROL_ADDR = 16'h0018;
-  localparam logic [31:0] PARAMS_VALUE = 32'(K) | (32'(PERIOD) << 8);
+  localparam logic [7:0]  REVISION = 8'h11;
+  localparam logic [31:0] PARAMS_VALUE = 32'(K) | (32'(PERIOD) << 8) | (32'(REVISION) << 16);
 
   // PORTS
   logic         clk_core = 1'b0;
@@ -137,6 +138,7 @@
   int          ch_phase [MAX_CHUNKS];
   int          ch_after [MAX_CHUNKS];
   int          ch_lead [MAX_CHUNKS];       // steps of the other slot's chunk sent before this chunk's first
+  int          ch_first [MAX_CHUNKS];      // first step sent, above 0 for a fragment that gives no beats
   int          ch_beat0 [MAX_CHUNKS];
   int          ch_beats [MAX_CHUNKS];
   int          ch_bases [MAX_CHUNKS];
@@ -166,6 +168,7 @@
   longint      measure_end = 0;
   logic [15:0] margin_written = 16'd128;
   bit          first_seen [2];
+  bit          step_dropped [2];           // a step of the slot was sent while it discarded
 
   // OUTPUT CONTROL
   int          stall_left = 0;
@@ -310,7 +313,7 @@
     logic [127:0] knobs;
     logic [127:0] first;
     logic [127:0] second;
-    path = $sformatf("tests/cases/%s.hex", test_name);
+    path = $sformatf("build/r11/src/tests/cases/%s.hex", test_name);
     for (int n = 0; n < CASE_WORDS; n++) begin
       case_mem[n] = '0;
     end
@@ -356,6 +359,7 @@
       ch_beat0[c] = int'(second[127:96]);
       ch_beats[c] = int'(second[95:64]);
       ch_bases[c] = int'(second[63:32]);
+      ch_first[c] = int'(second[31:16]);
       slot_list[ch_slot[c]][slot_count[ch_slot[c]]] = c;
       slot_count[ch_slot[c]]++;
       in_beats[c] = 0;
@@ -363,7 +367,7 @@
       out_bases[c] = 0;
       plant_next[c] = ch_head[c] ? 0 : 64;
       ch_epoch[c] = -1;
-      ch_done[c] = 1'b0;
+      ch_done[c] = ch_first[c] > 0;
       ch_aborted[c] = 1'b0;
     end
     $display("case %s: %0d chunks, %0d events, %0d beats, K = %0d", path, chunk_count, event_count,
@@ -493,6 +497,8 @@
     margin_written = 16'd128;
     first_seen[0] = 1'b0;
     first_seen[1] = 1'b0;
+    step_dropped[0] = 1'b0;
+    step_dropped[1] = 1'b0;
   endtask
 
   // A read raised while the core is in reset must be acknowledged only after the reset has ended.
@@ -702,6 +708,10 @@
     margin_written = value;
   endtask
 
+  function automatic int first_step(int slot, int position);
+    return (position < slot_count[slot]) ? ch_first[slot_list[slot][position]] : 0;
+  endfunction
+
   task automatic drive_stream();
     int          position [2];
     int          step [2];
@@ -715,8 +725,8 @@
     bit          dropped;
     position[0] = 0;
     position[1] = 0;
-    step[0] = 0;
-    step[1] = 0;
+    step[0] = first_step(0, 0);
+    step[1] = first_step(1, 0);
     plant_state[0] = '0;
     plant_state[1] = '0;
     last = 1;
@@ -768,6 +778,8 @@
           stream_steps++;
           if (step[slot] == 0) begin
             first_seen[slot] = 1'b1;
+          end else if (!first_seen[slot]) begin
+            step_dropped[slot] = 1'b1;
           end
           if (stream_steps == measure_from) begin
             measure_start = cycle;
@@ -781,7 +793,7 @@
       last = slot;
       if (dropped) begin
         position[slot]++;
-        step[slot] = 0;
+        step[slot] = first_step(slot, position[slot]);
         forced = slot;
         continue;
       end
@@ -789,7 +801,7 @@
       step[slot]++;
       if (step[slot] >= ch_sent[c]) begin
         position[slot]++;
-        step[slot] = 0;
+        step[slot] = first_step(slot, position[slot]);
       end
     end
     sc_valid = 1'b0;
@@ -1075,7 +1087,7 @@
     longint total;
     total = 0;
     for (int c = 0; c < chunk_count; c++) begin
-      if (ch_epoch[c] == epoch && !ch_aborted[c]) begin
+      if (ch_epoch[c] == epoch && !ch_aborted[c] && ch_first[c] == 0) begin
         total += ch_length[c];
       end
     end
@@ -1086,7 +1098,7 @@
     reg_expect(STEPS_ADDR, 32'(expected_steps()));
     reg_expect(BASES_ADDR, 32'(count_bases));
     reg_expect(CHUNKS_ADDR, 32'(count_lasts));
-    reg_expect(STATUS_ADDR, {30'd0, !first_seen[1], !first_seen[0]}, 32'h0000_003F);
+    reg_expect(STATUS_ADDR, {24'd0, step_dropped[1], step_dropped[0], 4'd0, !first_seen[1], !first_seen[0]});
   endtask
 
   task automatic finish_run();
@@ -1293,7 +1305,7 @@
     repeat (10) begin
       @(negedge clk_reg);
     end
-    reg_expect(STATUS_ADDR, 32'd3, 32'h0000_003F);
+    reg_expect(STATUS_ADDR, 32'd3);
     reg_expect(MARGIN_ADDR, 32'd128, 32'h0000_FFFF);
 
     // clean chunks after the resets, then a counter clear
@@ -1333,14 +1345,50 @@
     stream_phase = 2;
   endtask
 
+  // Each phase's chunks are sent in full before the scenario goes on.
+  task automatic send_phase(int phase);
+    stream_phase = phase;
+    for (int c = 0; c < chunk_count; c++) begin
+      while (ch_phase[c] == phase && in_beats[c] < 128 * (ch_sent[c] - ch_first[c])) begin
+        @(negedge clk_core);
+      end
+    end
+  endtask
+
+  task automatic drop_flags_scenario();
+    reg_expect(PARAMS_ADDR, PARAMS_VALUE);
+    reg_expect(STATUS_ADDR, 32'h0000_0003);
+
+    // fragments of slot 0 and then slot 1
+    send_phase(1);
+    reg_expect(STATUS_ADDR, 32'h0000_0043);
+    send_phase(2);
+    reg_expect(STATUS_ADDR, 32'h0000_00C3);
+    pulse_core_reset(20, 0);
+    reg_expect(STATUS_ADDR, 32'h0000_0003);
+
+    // a fragment of slot 1 alone, then a chunk of slot 0 that a core reset cuts
+    send_phase(3);
+    reg_expect(STATUS_ADDR, 32'h0000_0083);
+    send_phase(4);
+
+    // The chunk holds a context of slot 0 by now, so the held flags are left out.
+    reg_expect(STATUS_ADDR, 32'h0000_0082, 32'hFFFF_FFC3);
+    pulse_core_reset(20, 0);
+    reg_expect(STATUS_ADDR, 32'h0000_0003);
+    reg_expect(PARAMS_ADDR, PARAMS_VALUE);
+  endtask
+
   // MAIN
   initial begin
     $timeformat(-9, 3, " ns", 0);
     first_seen[0] = 1'b0;
     first_seen[1] = 1'b0;
+    step_dropped[0] = 1'b0;
+    step_dropped[1] = 1'b0;
     void'($value$plusargs("test=%s", test_name));
     load_case();
-    if (test_name == "regs" || test_name == "xstate") begin
+    if (test_name == "regs" || test_name == "xstate" || test_name == "drop_flags") begin
       stream_phase = 0;
     end
     release_resets();
@@ -1352,6 +1400,8 @@
       regs_scenario();
     end else if (test_name == "xstate") begin
       xstate_scenario();
+    end else if (test_name == "drop_flags") begin
+      drop_flags_scenario();
     end else begin
       fork
         reg_expect(PARAMS_ADDR, PARAMS_VALUE);
--- a/tests/unit/tb_registers.sv
+++ b/tests/unit/tb_registers.sv
@@ -13,7 +13,8 @@
   localparam logic [15:0] ADDR_CONTROL = 16'h0018;
 
   localparam logic [15:0] MARGIN_FLOOR = 16'd128;
-  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(PERIOD), 8'(K)};
+  localparam logic [7:0]  REVISION     = 8'h11;
+  localparam logic [31:0] PARAMS_VALUE = {8'd0, REVISION, 8'(PERIOD), 8'(K)};
 
   localparam int TIMEOUT = 100;           // clk_reg cycles for one handshake phase
 
@@ -64,6 +65,7 @@
   logic        chunk_done  = 1'b0;
   logic [1:0]  discarding  = 2'b11;
   logic [3:0]  ctx_held    = 4'b0000;
+  logic [1:0]  dropped     = 2'b00;
 
   reset_sync u_rst_core (
     .clk       (clk_core),
@@ -123,6 +125,7 @@
     .bases_count (bases_count),
     .chunk_done  (chunk_done),
     .discarding  (discarding),
+    .dropped     (dropped),
     .ctx_held    (ctx_held)
   );
 
@@ -151,6 +154,7 @@
         if ($urandom_range(63) == 0) begin
           discarding = 2'($urandom_range(3));
           ctx_held   = 4'($urandom_range(15));
+          dropped    = 2'($urandom_range(3));
         end
       end
       default: begin
@@ -190,11 +194,13 @@
     repeat (2) @(posedge clk_core);
   endtask
 
-  task automatic set_status(input logic [1:0] new_discarding, input logic [3:0] new_ctx_held);
+  task automatic set_status(input logic [1:0] new_discarding, input logic [3:0] new_ctx_held,
+                            input logic [1:0] new_dropped);
     @(posedge clk_core);
     #0.1;
     discarding = new_discarding;
     ctx_held   = new_ctx_held;
+    dropped    = new_dropped;
     @(posedge clk_core);
   endtask
 
@@ -239,7 +245,7 @@
       case (word)
         ADDR_PARAMS[15:2]: value = PARAMS_VALUE;
         ADDR_MARGIN[15:2]: value = {16'd0, model_margin};
-        ADDR_STATUS[15:2]: value = {26'd0, ctx_held, discarding};
+        ADDR_STATUS[15:2]: value = {24'd0, dropped, ctx_held, discarding};
         ADDR_STEPS[15:2]:  value = model_steps;
         ADDR_BASES[15:2]:  value = model_bases;
         ADDR_CHUNKS[15:2]: value = model_chunks;
@@ -560,11 +566,11 @@
     expect_read(16'h001C, '0);
 
     // status
-    for (int code = 0; code < 64; code += 7) begin
-      set_status(2'(code), 4'(code >> 2));
+    for (int code = 0; code < 256; code += 7) begin
+      set_status(2'(code), 4'(code >> 2), 2'(code >> 6));
       expect_read(ADDR_STATUS, 32'(code));
     end
-    set_status(2'b11, 4'b0000);
+    set_status(2'b11, 4'b0000, 2'b00);
 
     // counters
     core_pulses(5, 2, 3, 6'd32);
--- a/tests/unit/tb_score_loader.sv
+++ b/tests/unit/tb_score_loader.sv
@@ -21,6 +21,7 @@
   logic             step_release;
   logic             release_slot;
   logic       [1:0] discarding;
+  logic       [1:0] dropped;
   logic             rd_en;
   logic             rd_slot;
   logic             rd_bank;
@@ -52,6 +53,7 @@
     .step_release (step_release),
     .release_slot (release_slot),
     .discarding   (discarding),
+    .dropped      (dropped),
     .rd_en        (rd_en),
     .rd_slot      (rd_slot),
     .rd_bank      (rd_bank),
@@ -101,8 +103,32 @@
     $display("ERROR %0t: %s", $time, message);
   endtask
 
+  // DROP FLAGS
+  // A step dropped while its slot discards sets the slot's flag at the first
+  // edge after its first beat's transfer, and only a reset clears the flag.
+  logic [1:0] model_dropped;
+  logic [1:0] drop_due;                   // a dropped first beat was transferred at the last edge
+  int         flags_set;
+
+  always @(posedge clk) begin
+    #1;
+    if (rst) begin
+      model_dropped = 2'b00;
+    end else begin
+      flags_set += $countones(drop_due & ~model_dropped);
+      model_dropped = model_dropped | drop_due;
+    end
+    drop_due = 2'b00;
+    if (dropped !== model_dropped) begin
+      fail($sformatf("drop flags %b, want %b", dropped, model_dropped));
+    end
+  end
+
   // Beat 0 of a step is judged with the discard flags at its acceptance.
   task automatic note_accept(input logic start, input logic slot, input step_info_t info, input int id);
+    if (start && model_discard[slot] && !info.first) begin
+      drop_due[slot] = 1'b1;
+    end
     if (start) begin
       if (!model_discard[slot] || info.first) begin
         expected[slot].push_back('{id: id, info: info});
@@ -320,7 +346,7 @@
     if (!rst && sc_valid && !sc_ready) begin
       stalled_cycles++;
     end
-    if (!rst && $isunknown({sc_ready, step_ready, step_bank, discarding})) begin
+    if (!rst && $isunknown({sc_ready, step_ready, step_bank, discarding, dropped})) begin
       fail("unknown control output");
     end
     if (u_dut.skid_count == 2'd2) begin
@@ -374,6 +400,9 @@
     first_cycle_checks = 0;
     sc_valid = 1'b0;
     model_discard = 2'b11;
+    model_dropped = 2'b00;
+    drop_due = 2'b00;
+    flags_set = 0;
     rst = 1'b1;
     rd_en = 1'b0;
     step_release = 1'b0;
@@ -428,6 +457,19 @@
     random_steps(40);
     drain();
 
+    // A step of a discarding slot right behind one that waits for a buffer.
+    reset_for(2);
+    gap_percent = 0;
+    long_wait_percent = 100;
+    send_step(1'b0, 1'b1, 1'b0);
+    send_step(1'b0, 1'b0, 1'b0);
+    send_step(1'b0, 1'b0, 1'b0);
+    send_step(1'b0, 1'b0, 1'b0);
+    send_step(1'b1, 1'b0, 1'b0);
+    drain();
+    long_wait_percent = 5;
+    gap_percent = 20;
+
     // Reset while idle, with a beat waiting at the port for the first cycle.
     reset_for(3);
     send_step(1'b1, 1'b1, 1'b0);
@@ -435,11 +477,15 @@
     drain();
 
     repeat (10) @(negedge clk);
-    if (first_cycle_checks != 3) begin
-      fail($sformatf("%0d resets checked, want 3", first_cycle_checks));
+    if (first_cycle_checks != 4) begin
+      fail($sformatf("%0d resets checked, want 4", first_cycle_checks));
     end
     $display("steps loaded %0d, read %0d, words checked %0d, beats sent %0d", loaded, completed, checked_words, beats_sent);
     $display("stalled cycles %0d, cycles with a full skid buffer %0d", stalled_cycles, skid_full_cycles);
+    $display("drop flags set %0d times", flags_set);
+    if (flags_set < 4) begin
+      fail("fewer than four drop flags were set");
+    end
     if (stalled_cycles == 0 || skid_full_cycles == 0) begin
       fail("the stream never stalled");
     end
--- a/tests/cases/drop_flags.hex
+++ b/tests/cases/drop_flags.hex
@@ -0,0 +1,15 @@
+// generated by model/gen_cases.py
+@0000 bea0000400000004f5913e5d00800001
+@0001 0000a640000000000000000000000000
+@0010 10111421008000820007001101000000
+@0011 00000000000000000000000000050000
+@0012 2022143200800082000a011102000000
+@0013 00000000000000000000000000090000
+@0014 20331443008000820003011103000000
+@0015 00000000000000000000000000010000
+@0016 10441454008000820002001104000000
+@0017 00000000000000040000006c00000000
+@0200 000000000000001d00a3b24764b299e6
+@0201 0000000000000020ce22a1ba9c08856b
+@0202 0000000000000020d67b124f8571ae9b
+@0203 000000000000004f0000000014a5f352
