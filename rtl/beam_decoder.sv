// K-mer CRF beam-search decoder for two interleaved read chunks.
module beam_decoder
  import beam_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // SCORE STREAM
  input  logic         sc_valid,
  output logic         sc_ready,
  input  logic [319:0] sc_data,
  input  logic         sc_start,
  input  logic         sc_slot,
  input  logic         sc_first,
  input  logic         sc_last,
  input  logic         sc_head,
  input  logic         sc_tail,
  input  logic [15:0]  sc_tag,

  // BASE STREAM
  output logic         bs_valid,
  input  logic         bs_ready,
  output logic [63:0]  bs_data,
  output logic [5:0]   bs_count,
  output logic [15:0]  bs_tag,
  output logic         bs_slot,
  output logic         bs_last,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst_core;
  logic rst_reg;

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

  // Chains are stitched by the flow; until then the outputs are low.
  assign scan_out = '0;

  // SCORE LOADER
  logic             [1:0] step_ready;
  step_info_t       [1:0] step_info;
  logic             [1:0] step_bank;
  logic                   step_release;
  logic                   release_slot;
  logic             [1:0] discarding;
  logic                   sc_rd_en;
  logic                   sc_rd_slot;
  logic                   sc_rd_bank;
  logic             [6:0] mv_rd_addr;
  logic             [6:0] st_rd_addr;
  logic           [255:0] mv_rd_data;
  logic            [63:0] st_rd_data;

  score_loader u_loader (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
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
    .rd_en        (sc_rd_en),
    .rd_slot      (sc_rd_slot),
    .rd_bank      (sc_rd_bank),
    .mv_rd_addr   (mv_rd_addr),
    .st_rd_addr   (st_rd_addr),
    .mv_rd_data   (mv_rd_data),
    .st_rd_data   (st_rd_data)
  );

  // STEP SEQUENCER
  logic                   exp_idle;
  logic                   start;
  logic                   start_slot;
  logic                   start_bank;
  logic                   start_first;
  logic            [15:0] start_margin;
  logic signed     [15:0] start_best;
  logic                   list_done;
  logic                   copy_slot;
  logic             [6:0] copy_row;
  logic                   bp_hold;
  logic                   bp_wr_en;
  logic             [7:0] bp_wr_addr;
  logic   [ROW_BITS-1:0]  bp_wr_data;
  logic                   beam_done;
  logic                   beam_done_slot;
  logic signed     [15:0] best [2];
  logic                   job_push;
  job_t                   job;
  logic                   job_full;
  logic                   q_slot;
  logic             [6:0] q_row;
  logic                   q_conflict;
  logic                   ctx_release;
  logic                   ctx_release_slot;
  logic                   ctx_release_ctx;
  logic            [15:0] margin;
  logic                   step_done;
  logic             [3:0] ctx_held;

  step_sequencer u_sequencer (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .step_ready       (step_ready),
    .step_info        (step_info),
    .step_bank        (step_bank),
    .exp_idle         (exp_idle),
    .start            (start),
    .start_slot       (start_slot),
    .start_bank       (start_bank),
    .start_first      (start_first),
    .start_margin     (start_margin),
    .start_best       (start_best),
    .list_done        (list_done),
    .copy_slot        (copy_slot),
    .copy_row         (copy_row),
    .bp_hold          (bp_hold),
    .bp_wr_en         (bp_wr_en),
    .beam_done        (beam_done),
    .beam_done_slot   (beam_done_slot),
    .best             (best),
    .job_push         (job_push),
    .job              (job),
    .job_full         (job_full),
    .q_slot           (q_slot),
    .q_row            (q_row),
    .q_conflict       (q_conflict),
    .ctx_release      (ctx_release),
    .ctx_release_slot (ctx_release_slot),
    .ctx_release_ctx  (ctx_release_ctx),
    .margin           (margin),
    .step_done        (step_done),
    .ctx_held         (ctx_held)
  );

  // EXPANSION
  logic             [1:0] beam_rd_en;
  logic             [5:0] beam_rd_addr;
  logic            [63:0] beam_rd_data [2];
  logic                   grp_valid;
  logic                   grp_first;
  logic                   grp_last;
  cand_t            [3:0] grp_cand;

  expansion u_expansion (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .start        (start),
    .start_slot   (start_slot),
    .start_bank   (start_bank),
    .start_first  (start_first),
    .start_margin (start_margin),
    .start_best   (start_best),
    .idle         (exp_idle),
    .step_release (step_release),
    .release_slot (release_slot),
    .beam_rd_en   (beam_rd_en),
    .beam_rd_addr (beam_rd_addr),
    .beam_rd_data (beam_rd_data),
    .sc_rd_en     (sc_rd_en),
    .sc_rd_slot   (sc_rd_slot),
    .sc_rd_bank   (sc_rd_bank),
    .mv_rd_addr   (mv_rd_addr),
    .st_rd_addr   (st_rd_addr),
    .mv_rd_data   (mv_rd_data),
    .st_rd_data   (st_rd_data),
    .grp_valid    (grp_valid),
    .grp_first    (grp_first),
    .grp_last     (grp_last),
    .grp_cand     (grp_cand)
  );

  // CANDIDATE SORT
  logic                   srt_valid;
  logic                   srt_first;
  logic                   srt_last;
  cand_t            [3:0] srt_cand;

  candidate_sort u_sort (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_valid  (grp_valid),
    .in_first  (grp_first),
    .in_last   (grp_last),
    .in_cand   (grp_cand),
    .out_valid (srt_valid),
    .out_first (srt_first),
    .out_last  (srt_last),
    .out_cand  (srt_cand)
  );

  // SURVIVOR LIST
  cand_t          [K-1:0] list_entries;

  survivor_list u_list (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .grp_valid (srt_valid),
    .grp_first (srt_first),
    .grp_last  (srt_last),
    .grp_cand  (srt_cand),
    .entries   (list_entries),
    .done      (list_done)
  );

  // SHADOW BANK
  logic             [1:0] beam_wr_en;
  logic             [5:0] beam_wr_addr;
  logic            [63:0] beam_wr_data;

  shadow_bank u_shadow (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .copy           (list_done),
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

  // BEAM MEMORY
  for (genvar slot = 0; slot < 2; slot++) begin : g_beam
    regfile_128x64 u_beam (
      .clk       (clk_core),
      .test_mode (scan_mode),
      .rd_en   (beam_rd_en[slot]),
      .rd_addr ({1'b0, beam_rd_addr}),
      .rd_data (beam_rd_data[slot]),
      .wr_en   (beam_wr_en[slot]),
      .wr_addr ({1'b0, beam_wr_addr}),
      .wr_data (beam_wr_data)
    );
  end

  // TRACEBACK
  logic                   mv_valid;
  logic                   mv_ready;
  logic             [2:0] mv_move;
  logic      [STEP_W-1:0] mv_step;
  logic                   mv_end;
  job_t                   mv_job;

  traceback u_traceback (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .bp_wr_en   (bp_wr_en),
    .bp_wr_addr (bp_wr_addr),
    .bp_wr_data (bp_wr_data),
    .job_push   (job_push),
    .job_in     (job),
    .job_full   (job_full),
    .q_slot     (q_slot),
    .q_row      (q_row),
    .q_conflict (q_conflict),
    .mv_valid   (mv_valid),
    .mv_ready   (mv_ready),
    .mv_move    (mv_move),
    .mv_step    (mv_step),
    .mv_end     (mv_end),
    .mv_job     (mv_job)
  );

  // BASE PACKER
  logic                   bases_valid;
  logic             [5:0] bases_count;
  logic                   chunk_done;

  base_packer u_packer (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .mv_valid         (mv_valid),
    .mv_ready         (mv_ready),
    .mv_move          (mv_move),
    .mv_step          (mv_step),
    .mv_end           (mv_end),
    .mv_job           (mv_job),
    .bs_valid         (bs_valid),
    .bs_ready         (bs_ready),
    .bs_data          (bs_data),
    .bs_count         (bs_count),
    .bs_tag           (bs_tag),
    .bs_slot          (bs_slot),
    .bs_last          (bs_last),
    .ctx_release      (ctx_release),
    .ctx_release_slot (ctx_release_slot),
    .ctx_release_ctx  (ctx_release_ctx),
    .bases_valid      (bases_valid),
    .bases_count      (bases_count),
    .chunk_done       (chunk_done)
  );

  // REGISTER PORT AND BLOCK
  logic        req_int;
  logic        req_sync;
  logic        ack_core;
  logic        ack_sync;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] rdata_core;

  register_port u_reg_port (
    .clk        (clk_reg),
    .rst        (rst_reg),
    .scan_en    (scan_en),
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
    .scan_en     (scan_en),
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

endmodule
