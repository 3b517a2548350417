// ----------------------------------------------------------------------------
// gmp_pkg.sv
// Sizes and frame constants of the GMP port
// ----------------------------------------------------------------------------

package gmp_pkg;

  // Size: four slices, or the count that the build defines as GMP_SLICES
  // (2 to 4)
`ifdef GMP_SLICES
  localparam int SLICES        = `GMP_SLICES;
`else
  localparam int SLICES        = 4;
`endif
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

  // Used bits of the receive state rows
  // Overflow row: count in [15:0]. History row: record in [22:0], CRC-8
  // errors in [47:32], CRC-5 errors in [63:48].
  localparam logic [63:0] OVERFLOW_ROW_BITS = 64'h0000_0000_0000_FFFF;
  localparam logic [63:0] HISTORY_ROW_BITS  = 64'hFFFF_FFFF_007F_FFFF;

  // Used bits of the context row, one record in each half
  // Record: applied Cm in [9:0], CnD in [20:10], valid in [23]. The CRC flags
  // in [22:21] are kept in the history row only.
  localparam logic [31:0] CONTEXT_RECORD_BITS = 32'h009F_FFFF;
  localparam logic [63:0] CONTEXT_ROW_BITS    = {2{CONTEXT_RECORD_BITS}};

  // Justification bytes as captured, defined bits only
  typedef struct packed {
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc3;
    logic [5:0] jc4;
    logic [4:0] jc5;
    logic [4:0] jc6;
  } jc_bytes_t;

  // Transmit cadence
  localparam int TX_LATENCY    = 64;
  localparam int PERIOD_BITS   = 17;

  // Register map: "GMP" in bytes 3 to 1, the revision in bits 7 to 4 and
  // the slice count in bits 3 to 0
  localparam logic [3:0]  REVISION = 4'd3;
  localparam logic [31:0] ID_VALUE = {24'h474D50, REVISION, 4'(SLICES)};

  // Read data bits of each side, up to the top field of RX_JC and TX_JC
  localparam int RECEIVE_READ_BITS  = CM_BITS + CND_BITS + 2;
  localparam int TRANSMIT_READ_BITS = CM_BITS + CND_BITS + POINTER_BITS;

endpackage
