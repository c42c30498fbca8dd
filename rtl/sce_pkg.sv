// Sorrento-CE shared definitions

package sce_pkg;

  localparam int TRKW = 6;
  localparam int FRAMEW = 28;

  typedef logic [27:0] frame_t;

  // page id {job[1:0], kind, slot[8:0]}
  typedef logic [11:0] page_t;

  // host acceptance window and tracker-to-header delay
  localparam int G_CYCLES = 32;

  // edges from the tracker page match (E8) to the header output register (E10)
  localparam int D_EDGES = 3;

  // every engine wait must cover G_CYCLES + D_EDGES
  localparam int AGE_CYCLES = G_CYCLES + D_EDGES;

  // job states
  localparam logic [2:0] JOB_FREE = 3'd0;
  localparam logic [2:0] JOB_LOADING = 3'd1;
  localparam logic [2:0] JOB_ACTIVE = 3'd2;
  localparam logic [2:0] JOB_DONE = 3'd3;
  localparam logic [2:0] JOB_ABORTED = 3'd4;

endpackage
