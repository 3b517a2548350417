// ----------------------------------------------------------------------------
// pointer_sync.sv
// Gray pointer and multiframe count synchronizers
// ----------------------------------------------------------------------------

module pointer_sync import gmp_pkg::*; (
  input  logic                    transmit_clock,
  input  logic                    receive_clock,
  input  logic [POINTER_BITS-1:0] write_pointer_gray      [TRIBUTARIES],
  output logic [POINTER_BITS-1:0] write_pointer_gray_sync [TRIBUTARIES],
  input  logic [POINTER_BITS-1:0] read_pointer_gray       [TRIBUTARIES],
  output logic [POINTER_BITS-1:0] read_pointer_gray_sync  [TRIBUTARIES],
  input  logic [2:0]              multiframe_count_gray,
  output logic [2:0]              multiframe_count_gray_sync,
  input  logic                    map_retake,
  output logic                    map_retake_sync
);

  for (genvar t = 0; t < TRIBUTARIES; t++) begin : tributary

    // Write pointer into clk_tx
    sync_cell #(
      .WIDTH  (POINTER_BITS),
      .STAGES (2)
    ) u_write_pointer (
      .clock (transmit_clock),
      .d     (write_pointer_gray[t]),
      .q     (write_pointer_gray_sync[t])
    );

    // Read pointer into clk_rx
    sync_cell #(
      .WIDTH  (POINTER_BITS),
      .STAGES (2)
    ) u_read_pointer (
      .clock (receive_clock),
      .d     (read_pointer_gray[t]),
      .q     (read_pointer_gray_sync[t])
    );

  end

  // Multiframe count into clk_tx
  sync_cell #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_multiframe_count (
    .clock (transmit_clock),
    .d     (multiframe_count_gray),
    .q     (multiframe_count_gray_sync)
  );

  // Transmit map retake into clk_rx
  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_map_retake (
    .clock (receive_clock),
    .d     (map_retake),
    .q     (map_retake_sync)
  );

endmodule
