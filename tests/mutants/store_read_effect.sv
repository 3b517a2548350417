// ----------------------------------------------------------------------------
// store_read_effect.sv
// Transmit position and one slice's reads, any read data
// ----------------------------------------------------------------------------

module store_read_effect import gmp_pkg::*; (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    word_valid,
  input  logic                    restart,
  input  logic [6:0]              slot_tributary_2,
  input  logic                    slot_assigned_2,
  input  logic [TRIBUTARIES-1:0]  word_read_3,
  input  logic [TRIBUTARIES-1:0]  word_older_3,
  input  logic [POINTER_BITS-1:0] read_pointer_next [TRIBUTARIES],
  input  logic [63:0]             read_data         [MACROS_PER_SLICE],
  output logic                    valid_0,
  output logic                    multiframe_last_0,
  output logic                    block_start_1,
  output logic                    round_start_1,
  output logic                    multiframe_first_1,
  output logic [4:0]              block_slot_1,
  output logic                    block_start_2,
  output logic                    round_start_2,
  output logic                    block_parity_2,
  output logic                    block_parity_3,
  output logic                    round_start_6,
  output logic                    block_parity_6,
  output logic                    frame_start_8,
  output logic [4:0]              frame_8,
  output logic                    valid_9,
  output logic                    overhead_9,
  output logic [1:0]              row_9,
  output logic [4:0]              frame_9,
  output logic [8*LANE_BYTES-1:0] payload_9
);

  logic       block_start_3;
  logic       half_a_previous_4;
  logic       half_b_used_4;
  logic [2:0] macro_a_4;
  logic [2:0] row_base_a_4;
  logic [2:0] macro_b_4;
  logic [2:0] row_base_b_4;
  logic       overhead_8;
  logic [1:0] offset_8;
  logic       read_enable  [MACROS_PER_SLICE];
  logic [6:0] read_address [MACROS_PER_SLICE];

  tx_position position (
    .clock              (clock),
    .reset              (reset),
    .word_valid         (word_valid),
    .restart            (restart),
    .valid_0            (valid_0),
    .multiframe_last_0  (multiframe_last_0),
    .block_start_1      (block_start_1),
    .round_start_1      (round_start_1),
    .multiframe_first_1 (multiframe_first_1),
    .block_slot_1       (block_slot_1),
    .block_start_2      (block_start_2),
    .round_start_2      (round_start_2),
    .block_parity_2     (block_parity_2),
    .block_start_3      (block_start_3),
    .block_parity_3     (block_parity_3),
    .half_a_previous_4  (half_a_previous_4),
    .half_b_used_4      (half_b_used_4),
    .macro_a_4          (macro_a_4),
    .row_base_a_4       (row_base_a_4),
    .macro_b_4          (macro_b_4),
    .row_base_b_4       (row_base_b_4),
    .round_start_6      (round_start_6),
    .block_parity_6     (block_parity_6),
    .overhead_8         (overhead_8),
    .offset_8           (offset_8),
    .frame_start_8      (frame_start_8),
    .frame_8            (frame_8),
    .valid_9            (valid_9),
    .overhead_9         (overhead_9),
    .row_9              (row_9),
    .frame_9            (frame_9));

  // Read data is left free, so the macros' read pins are no outputs here.
  // A read changes no memory contents, so an extra read shows only through
  // the data that it returns.
  store_read reader (
    .clock             (clock),
    .reset             (reset),
    .slot_tributary_2  (slot_tributary_2),
    .slot_assigned_2   (slot_assigned_2),
    .block_start_3     (block_start_3),
    .word_read_3       (word_read_3),
    .word_older_3      (word_older_3),
    .read_pointer_next (read_pointer_next),
    .half_a_previous_4 (half_a_previous_4),
    .half_b_used_4     (half_b_used_4),
    .macro_a_4         (macro_a_4),
    .row_base_a_4      (row_base_a_4),
    .macro_b_4         (macro_b_4),
    .row_base_b_4      (row_base_b_4),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .overhead_8        (overhead_8),
    .offset_8          (offset_8),
    .payload_9         (payload_9));

endmodule
