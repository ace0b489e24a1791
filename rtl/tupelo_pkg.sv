// Shared sizes and constants of the prefilter.
package tupelo_pkg;

  // FILTER PRECISION
  parameter int WEIGHT_BITS = 8;             // sub-texel weight bits, 7 to 9
  parameter int FRAC_BITS   = 4;             // level fraction bits
  parameter int CHAN_BITS   = 10;
  parameter int TEXEL_BITS  = 3 * CHAN_BITS;

  // PORTS
  parameter int LOAD_BITS   = 128;
  parameter int REQ_BITS    = 107;
  parameter int RES_BITS    = 46;
  parameter int TAG_BITS    = 16;
  parameter int COORD_BITS  = 13;            // unsigned 5.8
  parameter int JAC_BITS    = 16;            // signed 8.8

  // STORAGE MAP
  parameter int ADDR_BITS   = 9;
  parameter int WORD_BITS   = 32;
  parameter logic [8:0] BASE_L0      = 9'd0;
  parameter logic [8:0] BASE_L1      = 9'd320;
  parameter logic [8:0] BASE_L2      = 9'd256;
  parameter logic [8:0] BASE_L3      = 9'd384;
  parameter logic [8:0] BASE_L4      = 9'd272;
  parameter logic [8:0] BASE_L5      = 9'd388;
  parameter logic [8:0] BASE_SCRATCH = 9'd400;
  parameter int NUM_LEVELS  = 6;
  parameter int NUM_BANKS   = 4;

  // TILE SEQUENCE
  parameter int QUADS_PER_TILE = 256;
  parameter int BUILD_CYCLES   = 26;         // last quad transfer to the build edge
  parameter int L0_WRITE_EDGE  = 3;          // quad transfer to its level-0 write
  parameter int READ_EDGE      = 6;          // request transfer to its macro read
  parameter int DRAIN_CYCLES   = READ_EDGE - L0_WRITE_EDGE;

  // SAMPLER
  parameter int CREDITS     = 13;            // requests in flight plus results queued

endpackage
