// Parameters and types shared by the beam decoder's units.
package beam_pkg;

  // SIZES
  localparam int K = 128;                 // survivor list entries
  localparam int GROUPS = K / 4;          // candidate groups in a period
  localparam int PERIOD = 5 * K / 4;      // cycles of one list period
  localparam int BEAM_WORDS = K / 2;      // beam memory words a step
  localparam int STEP_W = 11;             // step number within a chunk
  localparam int ROW_BITS = 1280;         // backpointer row, 128 entries of 10 bits

  // LIST ENTRY AND CANDIDATE
  typedef struct packed {
    logic               valid;
    logic signed [15:0] score;
    logic [9:0]         state;
    logic [6:0]         parent;
    logic [2:0]         move;             // 3'b000 stay, {1'b1, base} move
  } cand_t;

  // HYPOTHESIS AS STORED IN BEAM MEMORY
  typedef struct packed {
    logic               valid;
    logic signed [15:0] score;
    logic [9:0]         state;
  } hyp_t;

  // STEP SIDEBAND
  typedef struct packed {
    logic        first;
    logic        last;
    logic        head;
    logic        tail;
    logic [15:0] tag;
  } step_info_t;

  // TRACEBACK JOB
  typedef struct packed {
    logic              slot;
    logic              ctx;               // context that the job holds
    logic              final_job;         // the chunk's final traceback
    logic              head;
    logic              tail;
    logic [15:0]       tag;
    logic [STEP_W-1:0] newest;            // step of the first row read
    logic [6:0]        converge;          // rows followed without output
    logic [7:0]        emit;              // rows whose moves are emitted, 1 to 128
    logic [STEP_W:0]   length;            // chunk length, valid in the final job
  } job_t;

endpackage
