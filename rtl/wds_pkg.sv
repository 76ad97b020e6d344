// ==========================================================================
// wds_pkg.sv : shared sizes and timing constants
// ==========================================================================
package wds_pkg;

  // host FIFO
  localparam int FIFO_DEPTH    = 8;
  localparam int PTR_BITS      = FIFO_DEPTH;          // Johnson code, 2 x depth states

  // burst and beat
  localparam int DATA_BITS     = 256;
  localparam int BEAT_BITS     = 128;
  localparam int PAR_BITS      = 8;
  localparam int CHECK_BITS    = 9;
  localparam int LANES         = 140;
  localparam int TSVS          = 142;
  localparam int LANE_VLD      = 137;
  localparam int LANE_SID      = 138;
  localparam int LANE_FIRST    = 139;

  // SID buffers
  localparam int SIDS          = 4;
  localparam int BUF_DEPTH     = 64;
  localparam int BUF_ADDR_BITS = 6;

  // pipeline: grant register to first beat on the TSV pins
  localparam int LATENCY       = 4;
  // port edge of a reservation to the beat that it claims
  localparam int RSV_LEAD      = 11;

  // die schedule
  localparam int SCHED_ENTRIES = 16;

  // register ring
  localparam int RING_NODES    = 5;

endpackage
