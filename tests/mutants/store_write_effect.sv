// ----------------------------------------------------------------------------
// store_write_effect.sv
// Store writes as the macros take them
// ----------------------------------------------------------------------------

module store_write_effect import gmp_pkg::*; (
  input  logic        clock,
  input  logic        reset,
  input  logic [79:0] lane_data,
  input  logic        event_valid,
  input  logic        block_start,
  input  logic        row_start,
  input  logic [2:0]  phase,
  input  logic [4:0]  slot,
  input  logic        block_write,
  input  logic [3:0]  block_address,
  output logic [7:0]  written_bytes   [MACROS_PER_SLICE],
  output logic [6:0]  written_address [MACROS_PER_SLICE],
  output logic [63:0] written_data    [MACROS_PER_SLICE]
);

  logic        enable      [MACROS_PER_SLICE];
  logic [6:0]  address     [MACROS_PER_SLICE];
  logic [63:0] data        [MACROS_PER_SLICE];
  logic [7:0]  byte_enable [MACROS_PER_SLICE];

  store_write write_unit (
    .clock                   (clock),
    .reset                   (reset),
    .lane_data               (lane_data),
    .event_valid             (event_valid),
    .block_start             (block_start),
    .row_start               (row_start),
    .phase                   (phase),
    .slot                    (slot),
    .block_write             (block_write),
    .block_address           (block_address),
    .store_write_enable      (enable),
    .store_write_address     (address),
    .store_write_data        (data),
    .store_write_byte_enable (byte_enable));

  // Bytes that a write changes
  // The macro writes a byte only where its enable is set, so an enable with
  // no byte enable leaves the memory as it was.
  for (genvar k = 0; k < MACROS_PER_SLICE; k++) begin : macro
    logic [63:0] mask;

    for (genvar i = 0; i < 8; i++) begin : lane
      assign mask[8*i +: 8] = {8{written_bytes[k][i]}};
    end

    assign written_bytes[k]   = enable[k] ? byte_enable[k] : 8'h00;
    assign written_address[k] = (written_bytes[k] != 8'h00) ? address[k] : 7'd0;
    assign written_data[k]    = data[k] & mask;
  end

endmodule
