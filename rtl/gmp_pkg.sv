// ----------------------------------------------------------------------------
// gmp_pkg.sv
// Sizes and frame constants of the GMP port
// ----------------------------------------------------------------------------

package gmp_pkg;

  // Size
  localparam int SLICES        = 4;
  localparam int SLOTS_PER_SLICE = 20;
  localparam int SLOTS         = SLOTS_PER_SLICE * SLICES;
  localparam int TRIBUTARIES   = SLOTS;
  localparam int MACROS_PER_SLICE = 5;
  localparam int STORE_MACROS  = MACROS_PER_SLICE * SLICES;

  // Lane and frame format
  localparam int LANE_BYTES       = 10;
  localparam int BUS_BITS         = 8 * LANE_BYTES * SLICES;
  localparam int BLOCK_BYTES      = 16;
  localparam int ROW_CYCLES       = 381;
  localparam int ROWS             = 4;
  localparam int FRAME_CYCLES     = ROW_CYCLES * ROWS;
  localparam int BLOCKS_PER_ROW   = 238;
  localparam int BLOCKS_PER_FRAME = BLOCKS_PER_ROW * ROWS;
  localparam int FRAMES           = 20;
  localparam int MULTIFRAME_CYCLES = FRAME_CYCLES * FRAMES;

  // GMP
  localparam int POSITIONS     = 952;
  localparam int CM_MAX        = POSITIONS;
  localparam int CM_BITS       = 10;
  localparam int CM_FIELD_BITS = 14;
  localparam int CND_BITS      = 11;

  // Store
  localparam int STORE_WORDS   = 16;
  localparam int POINTER_BITS  = 5;
  localparam int START_FILL    = 8;

  // Transmit cadence
  localparam int TX_LATENCY    = 64;
  localparam int PERIOD_BITS   = 17;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h474D_5000 + SLICES;

endpackage
