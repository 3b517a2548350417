// ----------------------------------------------------------------------------
// transmit_side.sv
// Transmit clock domain of the GMP port
// ----------------------------------------------------------------------------

module transmit_side import gmp_pkg::*, tx_state_pkg::*; (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      receive_reset,
  input  logic                      tx_multiframe_start,
  output logic [319:0]              tx_data,
  output logic                      tx_valid,
  output logic                      store_read_enable       [STORE_MACROS],
  output logic [6:0]                store_read_address      [STORE_MACROS],
  input  logic [63:0]               store_read_data         [STORE_MACROS],
  output logic                      context_read_enable,
  output logic [6:0]                context_read_address,
  input  logic [63:0]               context_read_data,
  input  logic [2:0]                multiframe_count_gray_sync,
  output logic [4:0]                read_pointer_gray       [TRIBUTARIES],
  input  logic [4:0]                write_pointer_gray_sync [TRIBUTARIES],
  input  logic                      map_request_toggle,
  input  logic [7:0]                committed_slot_map      [SLOTS],
  input  logic [TRIBUTARIES-1:0]    committed_pass_through,
  output logic                      map_taken_toggle,
  output logic                      map_retake,
  input  logic                      release_toggle,
  input  logic                      access_request,
  input  logic                      access_write,
  input  logic [10:2]               access_address,
  input  logic [ACCESS_WRITE_BITS-1:0] access_write_data,
  input  logic [3:0]                access_write_strobe,
  output logic                      access_done,
  output logic [TRANSMIT_READ_BITS-1:0] access_read_data,
  output logic                      ready,
  output logic [16:0]               marker_period,
  output logic                      marker_period_good,
  output logic                      period_alarm_toggle);

  // ==========================================================================
  // Cadence and frame position
  // ==========================================================================

  logic       word_valid;
  logic       restart;
  logic       valid_0;
  logic       multiframe_last_0;
  logic       jc_complete_0;
  logic       multiframe_boundary;
  logic       block_start_1;
  logic       round_start_1;
  logic       multiframe_first_1;
  logic [4:0] block_slot_1;
  logic       block_start_2;
  logic       round_start_2;
  logic       block_parity_2;
  logic       block_start_3;
  logic       block_parity_3;
  logic       half_a_previous_4;
  logic       half_b_used_4;
  logic [2:0] macro_a_4;
  logic [2:0] row_base_a_4;
  logic [2:0] macro_b_4;
  logic [2:0] row_base_b_4;
  logic       round_start_6;
  logic       overhead_8;
  logic [1:0] offset_8;
  logic       frame_start_8;
  logic [4:0] frame_8;
  logic       valid_9;
  logic       overhead_9;
  logic [1:0] row_9;
  logic [4:0] frame_9;

  tx_cadence cadence (
    .clock               (clock),
    .reset               (reset),
    .tx_multiframe_start (tx_multiframe_start),
    .word_valid          (word_valid),
    .restart             (restart),
    .marker_period       (marker_period),
    .marker_period_good  (marker_period_good),
    .period_alarm_toggle (period_alarm_toggle));

  tx_position position (
    .clock              (clock),
    .reset              (reset),
    .word_valid         (word_valid),
    .restart            (restart),
    .valid_0            (valid_0),
    .multiframe_last_0  (multiframe_last_0),
    .jc_complete_0      (jc_complete_0),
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
    .overhead_8         (overhead_8),
    .offset_8           (offset_8),
    .frame_start_8      (frame_start_8),
    .frame_8            (frame_8),
    .valid_9            (valid_9),
    .overhead_9         (overhead_9),
    .row_9              (row_9),
    .frame_9            (frame_9));

  // Last word of a multiframe, or the word before a restart
  assign multiframe_boundary = (valid_0 && multiframe_last_0) || (word_valid && restart);

  // Decision scan of the next multiframe's frame 0
  logic last_frame_scan;
  logic first_frame;

  assign last_frame_scan = frame_start_8 && frame_8 == 5'(FRAMES - 1);
  assign first_frame     = frame_8 == '0;

  // ==========================================================================
  // Slot map and accumulators
  // ==========================================================================

  logic [6:0]             slot_tributary_2 [SLICES];
  logic [SLICES-1:0]      slot_assigned_2;
  logic [4:0]             scan_column;
  logic [7:0]             scan_entry [SLICES];
  logic [TRIBUTARIES-1:0] pass_through;
  logic [TRIBUTARIES-1:0] held;
  logic [TRIBUTARIES-1:0] restart_tributaries;
  logic                   let_go_waiting;
  logic [TRIBUTARIES-1:0] data_word;
  logic [CM_BITS-1:0]     cm_sent [TRIBUTARIES];
  logic [SLICES-1:0]      sent_valid;
  logic [6:0]             sent_tributary [SLICES];
  logic [CM_BITS-1:0]     sent_cm        [SLICES];
  logic [SLICES-1:0]      staged_valid;
  logic [6:0]             staged_tributary [SLICES];
  logic [CM_BITS-1:0]     staged_cm        [SLICES];

  tx_map map (
    .clock                  (clock),
    .reset                  (reset),
    .multiframe_boundary    (multiframe_boundary),
    .last_frame_scan        (last_frame_scan),
    .map_request_toggle     (map_request_toggle),
    .committed_slot_map     (committed_slot_map),
    .committed_pass_through (committed_pass_through),
    .map_taken_toggle       (map_taken_toggle),
    .map_retake             (map_retake),
    .release_toggle         (release_toggle),
    .block_start_1          (block_start_1),
    .block_slot_1           (block_slot_1),
    .slot_tributary_2       (slot_tributary_2),
    .slot_assigned_2        (slot_assigned_2),
    .scan_column            (scan_column),
    .scan_entry             (scan_entry),
    .pass_through           (pass_through),
    .held                   (held),
    .restart_tributaries    (restart_tributaries),
    .let_go_waiting         (let_go_waiting));

  tx_distributor distributor (
    .clock               (clock),
    .reset               (reset),
    .multiframe_boundary (multiframe_boundary),
    .round_start_1       (round_start_1),
    .multiframe_first_1  (multiframe_first_1),
    .held                (held),
    .sent_load           (jc_complete_0),
    .sent_valid          (sent_valid),
    .sent_tributary      (sent_tributary),
    .sent_cm             (sent_cm),
    .data_word           (data_word),
    .cm_sent             (cm_sent));

  // ==========================================================================
  // Read pointers and store reads
  // ==========================================================================

  logic [TRIBUTARIES-1:0]  word_read_3;
  logic [TRIBUTARIES-1:0]  word_older_3;
  logic [POINTER_BITS-1:0] read_pointer_next [TRIBUTARIES];
  logic [TRIBUTARIES-1:0]  startup;
  logic [6:0]              pending_tributary;
  logic [PENDING_BITS-1:0] pending_count;
  logic [TRIBUTARIES-1:0]  pending_waiting;
  logic                    flush_done;
  logic                    base_valid;
  logic [6:0]              base_tributary;
  logic                    base_received;
  logic                    row_offset_enable;
  logic                    row_freeze;

  tx_read_pointer read_pointer (
    .clock                   (clock),
    .reset                   (reset),
    .receive_reset           (receive_reset),
    .block_start_2           (block_start_2),
    .round_start_2           (round_start_2),
    .block_parity_2          (block_parity_2),
    .slot_tributary_2        (slot_tributary_2),
    .slot_assigned_2         (slot_assigned_2),
    .data_word               (data_word),
    .held                    (held),
    .restart_tributaries     (restart_tributaries),
    .decision_valid          (base_valid),
    .decision_tributary      (base_tributary),
    .decision_impaired       (row_offset_enable || row_freeze),
    .decision_received       (base_received),
    .block_parity_3          (block_parity_3),
    .word_read_3             (word_read_3),
    .word_older_3            (word_older_3),
    .round_start_6           (round_start_6),
    .write_pointer_gray_sync (write_pointer_gray_sync),
    .read_pointer_gray       (read_pointer_gray),
    .read_pointer_next       (read_pointer_next),
    .startup                 (startup),
    .pending_tributary       (pending_tributary),
    .pending_count           (pending_count),
    .pending_waiting         (pending_waiting),
    .flush_done              (flush_done));

  logic [8*LANE_BYTES-1:0] payload_9 [SLICES];
  logic [8*LANE_BYTES-1:0] lane_data [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : slice

    logic        read_enable  [MACROS_PER_SLICE];
    logic [6:0]  read_address [MACROS_PER_SLICE];
    logic [63:0] read_data    [MACROS_PER_SLICE];

    for (genvar k = 0; k < MACROS_PER_SLICE; k++) begin : macro
      assign store_read_enable[MACROS_PER_SLICE*s + k]  = read_enable[k];
      assign store_read_address[MACROS_PER_SLICE*s + k] = read_address[k];
      assign read_data[k] = store_read_data[MACROS_PER_SLICE*s + k];
    end

    store_read reader (
      .clock             (clock),
      .reset             (reset),
      .slot_tributary_2  (slot_tributary_2[s]),
      .slot_assigned_2   (slot_assigned_2[s]),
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
      .payload_9         (payload_9[s]));

  end

  // ==========================================================================
  // Cm decision and impairment
  // ==========================================================================

  logic                       first_ready;
  logic                       staged_discard;
  logic                       decision_request;
  logic [6:0]                 decision_tributary;
  logic                       decision_grant;
  logic                       decision_finished;
  logic [63:0]                state_read_data;
  logic [63:0]                program_read_data;
  logic [1:0]                 base_lane;
  logic                       base_held;
  logic [CM_BITS-1:0]         base_cm;
  logic [CND_BITS-1:0]        base_cnd;
  logic [POINTER_BITS-1:0]    base_fill;
  logic [INTEGRATOR_BITS-1:0] base_integrator;
  logic [CM_BITS-1:0]         row_held_cm;
  logic [7:0]                 row_rate_count;
  logic [15:0]                row_underflows;
  logic [CND_BITS-1:0]        row_cnd_sent;
  logic                       row_corrupt_enable;
  logic [7:0]                 row_offset;
  logic [RATE_BITS-1:0]       row_rate;
  logic [13:0]                row_cm_mask;
  logic [7:0]                 row_crc_mask;
  logic                       overhead_valid;
  logic [1:0]                 overhead_lane;
  logic [6:0]                 overhead_tributary;
  logic [CM_BITS-1:0]         overhead_cm;
  logic [13:0]                overhead_field;
  logic [7:0]                 overhead_crc8;
  logic [CND_BITS-1:0]        overhead_cnd;
  logic [4:0]                 overhead_crc5;
  logic                       state_write;
  logic [63:0]                state_write_data;

  cm_decision decision (
    .clock                      (clock),
    .reset                      (reset),
    .receive_reset              (receive_reset),
    .frame_start_8              (frame_start_8),
    .frame_8                    (frame_8),
    .first_ready                (first_ready),
    .staged_discard             (staged_discard),
    .scan_column                (scan_column),
    .scan_entry                 (scan_entry),
    .pass_through               (pass_through),
    .held                       (held),
    .restart_tributaries        (restart_tributaries),
    .let_go_waiting             (let_go_waiting),
    .startup                    (startup),
    .write_pointer_gray_sync    (write_pointer_gray_sync),
    .read_pointer_next          (read_pointer_next),
    .decision_request           (decision_request),
    .decision_tributary         (decision_tributary),
    .decision_grant             (decision_grant),
    .decision_finished          (decision_finished),
    .integrator_read            (state_read_data[INTEGRATOR_LOW +: INTEGRATOR_BITS]),
    .held_cm_read               (state_read_data[HELD_CM_LOW +: CM_BITS]),
    .rate_count_read            (state_read_data[RATE_COUNT_LOW +: 8]),
    .underflows_read            (state_read_data[UNDERFLOW_LOW +: 16]),
    .cnd_sent_read              (state_read_data[CND_SENT_LOW +: CND_BITS]),
    .offset_enable_read         (program_read_data[OFFSET_ENABLE]),
    .freeze_read                (program_read_data[FREEZE]),
    .corrupt_enable_read        (program_read_data[CORRUPT_ENABLE]),
    .offset_read                (program_read_data[OFFSET_LOW +: 8]),
    .rate_read                  (program_read_data[RATE_LOW +: RATE_BITS]),
    .cm_mask_read               (program_read_data[CM_MASK_LOW +: 14]),
    .crc_mask_read              (program_read_data[CRC_MASK_LOW +: 8]),
    .context_read_enable        (context_read_enable),
    .context_read_address       (context_read_address),
    .context_read_data          (context_read_data),
    .multiframe_count_gray_sync (multiframe_count_gray_sync),
    .base_valid                 (base_valid),
    .base_lane                  (base_lane),
    .base_tributary             (base_tributary),
    .base_held                  (base_held),
    .base_cm                    (base_cm),
    .base_cnd                   (base_cnd),
    .base_received              (base_received),
    .base_fill                  (base_fill),
    .base_integrator            (base_integrator),
    .row_held_cm                (row_held_cm),
    .row_rate_count             (row_rate_count),
    .row_underflows             (row_underflows),
    .row_cnd_sent               (row_cnd_sent),
    .row_offset_enable          (row_offset_enable),
    .row_freeze                 (row_freeze),
    .row_corrupt_enable         (row_corrupt_enable),
    .row_offset                 (row_offset),
    .row_rate                   (row_rate),
    .row_cm_mask                (row_cm_mask),
    .row_crc_mask               (row_crc_mask),
    .overhead_ready             (overhead_valid));

  impairment impair (
    .clock              (clock),
    .reset              (reset),
    .base_valid         (base_valid),
    .base_lane          (base_lane),
    .base_tributary     (base_tributary),
    .base_held          (base_held),
    .base_cm            (base_cm),
    .base_cnd           (base_cnd),
    .base_fill          (base_fill),
    .base_integrator    (base_integrator),
    .row_held_cm        (row_held_cm),
    .row_rate_count     (row_rate_count),
    .row_underflows     (row_underflows),
    .row_cnd_sent       (row_cnd_sent),
    .row_offset_enable  (row_offset_enable),
    .row_freeze         (row_freeze),
    .row_corrupt_enable (row_corrupt_enable),
    .row_offset         (row_offset),
    .row_rate           (row_rate),
    .row_cm_mask        (row_cm_mask),
    .row_crc_mask       (row_crc_mask),
    .overhead_valid     (overhead_valid),
    .overhead_lane      (overhead_lane),
    .overhead_tributary (overhead_tributary),
    .overhead_cm        (overhead_cm),
    .overhead_field     (overhead_field),
    .overhead_crc8      (overhead_crc8),
    .overhead_cnd       (overhead_cnd),
    .overhead_crc5      (overhead_crc5),
    .state_write        (state_write),
    .state_write_data   (state_write_data));

  // ==========================================================================
  // State memories
  // ==========================================================================

  logic        state_enable;
  logic        state_write_enable;
  logic [6:0]  state_address;
  logic [63:0] state_data;
  logic        program_enable;
  logic        program_write_enable;
  logic [6:0]  program_address;
  logic [63:0] program_data;

  tx_state_control state_control (
    .clock                (clock),
    .reset                (reset),
    .ready                (ready),
    .state_enable         (state_enable),
    .state_write_enable   (state_write_enable),
    .state_address        (state_address),
    .state_write_data     (state_data),
    .state_read_data      (state_read_data),
    .program_enable       (program_enable),
    .program_write_enable (program_write_enable),
    .program_address      (program_address),
    .program_write_data   (program_data),
    .program_read_data    (program_read_data),
    .decision_request     (decision_request),
    .decision_tributary   (decision_tributary),
    .decision_grant       (decision_grant),
    .decision_write       (state_write),
    .decision_write_data  (state_write_data),
    .decision_held        (base_held),
    .decision_finished    (decision_finished),
    .pending_tributary    (pending_tributary),
    .pending_count        (pending_count),
    .pending_waiting      (pending_waiting),
    .flush_done           (flush_done),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_write_strobe  (access_write_strobe),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .held                 (held),
    .staged_valid         (staged_valid),
    .staged_tributary     (staged_tributary),
    .staged_cm            (staged_cm),
    .sent_valid           (sent_valid),
    .sent_tributary       (sent_tributary),
    .sent_cm              (sent_cm),
    .cm_sent              (cm_sent));

  state_ram #(
    .USED_BITS (STATE_ROW_FIELDS)
  ) tx_state (
    .clock        (clock),
    .enable       (state_enable),
    .write_enable (state_write_enable),
    .address      (state_address),
    .write_data   (state_data),
    .read_data    (state_read_data));

  state_ram #(
    .USED_BITS (PROGRAM_FIELDS)
  ) impairment_program (
    .clock        (clock),
    .enable       (program_enable),
    .write_enable (program_write_enable),
    .address      (program_address),
    .write_data   (program_data),
    .read_data    (program_read_data));

  // ==========================================================================
  // Lanes and output
  // ==========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : lane

    tx_lane output_lane (
      .clock              (clock),
      .reset              (reset),
      .overhead_write     (overhead_valid && int'(overhead_lane) == s),
      .overhead_tributary (overhead_tributary),
      .overhead_cm        (overhead_cm),
      .overhead_field     (overhead_field),
      .overhead_crc8      (overhead_crc8),
      .overhead_cnd       (overhead_cnd),
      .overhead_crc5      (overhead_crc5),
      .staged_valid       (staged_valid[s]),
      .staged_tributary   (staged_tributary[s]),
      .staged_cm          (staged_cm[s]),
      .staged_discard     (staged_discard),
      .frame_start_8      (frame_start_8),
      .first_frame        (first_frame),
      .first_ready        (first_ready),
      .held               (held),
      .sent_valid         (sent_valid[s]),
      .sent_tributary     (sent_tributary[s]),
      .sent_cm            (sent_cm[s]),
      .valid_9            (valid_9),
      .overhead_9         (overhead_9),
      .row_9              (row_9),
      .frame_9            (frame_9),
      .payload_9          (payload_9[s]),
      .lane_data          (lane_data[s]));

    assign tx_data[8*LANE_BYTES*s +: 8*LANE_BYTES] = lane_data[s];

  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= valid_9;
    end
  end

endmodule
