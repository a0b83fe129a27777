--- a/rtl/beam_decoder.sv
+++ b/rtl/beam_decoder.sv
@@ -69,6 +69,7 @@
   logic                   step_release;
   logic                   release_slot;
   logic             [1:0] discarding;
+  logic             [1:0] dropped;
   logic                   sc_rd_en;
   logic                   sc_rd_slot;
   logic                   sc_rd_bank;
@@ -98,6 +99,7 @@
     .step_release (step_release),
     .release_slot (release_slot),
     .discarding   (discarding),
+    .dropped      (dropped),
     .rd_en        (sc_rd_en),
     .rd_slot      (sc_rd_slot),
     .rd_bank      (sc_rd_bank),
@@ -401,6 +403,7 @@
     .bases_count (bases_count),
     .chunk_done  (chunk_done),
     .discarding  (discarding),
+    .dropped     (dropped),
     .ctx_held    (ctx_held)
   );
 
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -19,6 +19,7 @@
   input  logic [5:0]  bases_count,
   input  logic        chunk_done,
   input  logic [1:0]  discarding,
+  input  logic [1:0]  dropped,
   input  logic [3:0]  ctx_held
 );
 
@@ -32,7 +33,8 @@
   localparam logic [13:0] WORD_CONTROL = 14'd6;
 
   localparam logic [15:0] MARGIN_FLOOR = 16'd128;
-  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(PERIOD), 8'(K)};
+  localparam logic [7:0]  REVISION     = 8'h11;    // major 7:4, minor 3:0
+  localparam logic [31:0] PARAMS_VALUE = {8'd0, REVISION, 8'(PERIOD), 8'(K)};
 
   logic [13:0] word;
   logic        access;
@@ -148,7 +150,7 @@
     case (word)
       WORD_PARAMS: read_value = PARAMS_VALUE;
       WORD_MARGIN: read_value = {16'd0, margin};
-      WORD_STATUS: read_value = {26'd0, ctx_held, discarding};
+      WORD_STATUS: read_value = {24'd0, dropped, ctx_held, discarding};
       WORD_STEPS:  read_value = steps;
       WORD_BASES:  read_value = bases;
       WORD_CHUNKS: read_value = chunks;
--- a/rtl/score_loader.sv
+++ b/rtl/score_loader.sv
@@ -26,6 +26,7 @@
   input  logic             step_release,
   input  logic             release_slot,
   output logic       [1:0] discarding,
+  output logic       [1:0] dropped,
 
   // SCORE READ PORT
   input  logic             rd_en,
@@ -237,13 +238,18 @@
     .gated_clk   (open_clk)
   );
 
+  // The drop flags change only where a step opens or drops, so they share the
+  // open-step gate. A core reset alone clears them.
   always_ff @(posedge open_clk) begin
     if (rst) begin
       cur_slot <= 1'b0;
       cur_drop <= 1'b0;
+      dropped  <= 2'b00;
     end else begin
-      cur_slot <= head.slot;
-      cur_drop <= open_drop;
+      cur_slot   <= head.slot;
+      cur_drop   <= open_drop;
+      dropped[0] <= dropped[0] | (open_drop & ~head.slot);
+      dropped[1] <= dropped[1] | (open_drop & head.slot);
     end
   end
 
