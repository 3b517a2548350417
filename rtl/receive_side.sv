// ----------------------------------------------------------------------------
// receive_side.sv
// Receive demapper, store writes and receive state
// ----------------------------------------------------------------------------

module receive_side import gmp_pkg::*; (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 transmit_reset,
  input  logic                 transmit_map_pending,
  input  logic [319:0]         rx_data,
  input  logic                 rx_valid,
  input  logic [SLICES-1:0]    rx_frame_start,
  output logic                 store_write_enable      [STORE_MACROS],
  output logic [6:0]           store_write_address     [STORE_MACROS],
  output logic [63:0]          store_write_data        [STORE_MACROS],
  output logic [7:0]           store_write_byte_enable [STORE_MACROS],
  output logic                 context_write_enable,
  output logic [6:0]           context_write_address,
  output logic [63:0]          context_write_data,
  output logic [7:0]           context_write_byte_enable,
  output logic [2:0]           multiframe_count_gray,
  output logic [4:0]           write_pointer_gray      [TRIBUTARIES],
  input  logic [4:0]           read_pointer_gray_sync  [TRIBUTARIES],
  input  logic                 map_request_toggle,
  input  logic [7:0]           committed_slot_map      [SLOTS],
  output logic                 map_taken_toggle,
  input  logic                 release_toggle,
  input  logic                 access_request_toggle,
  input  logic [10:2]          access_address,
  output logic                 access_done_toggle,
  output logic [RECEIVE_READ_BITS-1:0] access_read_data,
  output logic                 ready,
  output logic [SLICES-1:0]    lane_locked,
  output logic                 slices_aligned,
  output logic                 lock_lost_toggle,
  output logic                 misalignment_toggle);

  // Stages from the sequencer to the block look-up
  localparam int CONTROL_DELAY = 2;
  localparam int CONTROL_BITS  = 11;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [79:0] lane_data      [SLICES];
  logic        lane_valid     [SLICES];
  logic [8:0]  lane_cycle     [SLICES];
  logic [1:0]  lane_row       [SLICES];
  logic [4:0]  lane_frame     [SLICES];
  logic [SLICES-1:0] lane_slip;
  logic        overhead_ready_lane [SLICES];
  logic [4:0]  overhead_frame [SLICES];
  jc_bytes_t   overhead       [SLICES];
  logic [SLICES-1:0] overhead_ready;

  for (genvar s = 0; s < SLICES; s++) begin : lane
    rx_lane lane_unit (
      .clock            (clock),
      .reset            (reset),
      .port_data        (rx_data[80 * s +: 80]),
      .port_valid       (rx_valid),
      .port_frame_start (rx_frame_start[s]),
      .lane_data        (lane_data[s]),
      .lane_valid       (lane_valid[s]),
      .lane_cycle       (lane_cycle[s]),
      .lane_row         (lane_row[s]),
      .lane_frame       (lane_frame[s]),
      .lane_slip        (lane_slip[s]),
      .locked           (lane_locked[s]),
      .overhead_ready   (overhead_ready_lane[s]),
      .overhead_frame   (overhead_frame[s]),
      .overhead         (overhead[s]));

    assign overhead_ready[s] = overhead_ready_lane[s];
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                       multiframe_ending;
  logic                       multiframe_end;
  logic                       run;
  logic                       run_start;
  logic                       event_valid;
  logic                       block_start;
  logic                       row_start;
  logic [2:0]                 phase;
  logic [4:0]                 slot;
  logic [SLOTS_PER_SLICE-1:0] slot_select;
  logic                       round_start;
  logic                       round_end;
  logic                       bank;

  rx_sequencer sequencer (
    .clock                 (clock),
    .reset                 (reset),
    .lane_valid            (lane_valid[0]),
    .lane_cycle            (lane_cycle),
    .lane_row              (lane_row),
    .lane_frame            (lane_frame),
    .lane_slip             (lane_slip),
    .lane_locked           (lane_locked),
    .multiframe_ending     (multiframe_ending),
    .multiframe_end        (multiframe_end),
    .slices_aligned        (slices_aligned),
    .lock_lost_toggle      (lock_lost_toggle),
    .misalignment_toggle   (misalignment_toggle),
    .run                   (run),
    .run_start             (run_start),
    .event_valid           (event_valid),
    .block_start           (block_start),
    .row_start             (row_start),
    .phase                 (phase),
    .slot                  (slot),
    .slot_select           (slot_select),
    .round_start           (round_start),
    .round_end             (round_end),
    .bank                  (bank),
    .multiframe_count_gray (multiframe_count_gray));

  // Window control at the block look-up stage
  logic       store_event_valid;
  logic       store_block_start;
  logic       store_row_start;
  logic [2:0] store_phase;
  logic [4:0] store_slot;

  rx_delay #(.WIDTH(CONTROL_BITS), .STAGES(CONTROL_DELAY)) control_delay (
    .clock (clock),
    .reset (reset),
    .d     ({event_valid, block_start, row_start, phase, slot}),
    .q     ({store_event_valid, store_block_start, store_row_start, store_phase, store_slot}));

  // ==========================================================================
  // Slot map
  // ==========================================================================

  logic                   block_event     [SLICES];
  logic [6:0]             block_tributary [SLICES];
  logic [TRIBUTARIES-1:0] first_block;
  logic [6:0]             overhead_slot;
  logic                   overhead_busy;
  logic                   walking;
  logic                   overhead_assigned;
  logic [6:0]             overhead_tributary;
  logic                   switch_now;
  logic [TRIBUTARIES-1:0] touched;
  logic [TRIBUTARIES-1:0] held;
  logic [TRIBUTARIES-1:0] store_cleared;

  rx_map map (
    .clock              (clock),
    .reset              (reset),
    .committed_slot_map (committed_slot_map),
    .map_request_toggle (map_request_toggle),
    .map_taken_toggle   (map_taken_toggle),
    .release_toggle     (release_toggle),
    .multiframe_ending  (multiframe_ending),
    .run                (run),
    .block_start        (block_start),
    .round_start        (round_start),
    .slot_select        (slot_select),
    .block_event        (block_event),
    .block_tributary    (block_tributary),
    .first_block        (first_block),
    .overhead_slot      (overhead_slot),
    .overhead_busy      (overhead_busy),
    .walking            (walking),
    .overhead_assigned  (overhead_assigned),
    .overhead_tributary (overhead_tributary),
    .switch_now         (switch_now),
    .touched            (touched),
    .held               (held),
    .store_cleared      (store_cleared));

  // ==========================================================================
  // Justification control and accumulators
  // ==========================================================================

  logic [CM_BITS-1:0]     cm_next [TRIBUTARIES];
  logic [TRIBUTARIES-1:0] data_flag;
  logic                   history_enable;
  logic                   history_write_enable;
  logic [6:0]             history_address;
  logic [63:0]            history_write_data;
  logic [63:0]            history_read_data;
  logic                   history_request;
  logic                   history_valid;
  logic [54:0]            history_data;
  logic [6:0]             access_row;
  logic                   history_cleared;

  justification_decode decode (
    .clock                     (clock),
    .reset                     (reset),
    .overhead                  (overhead),
    .overhead_ready            (overhead_ready),
    .overhead_frame            (overhead_frame),
    .run                       (run),
    .bank                      (bank),
    .overhead_slot             (overhead_slot),
    .overhead_busy             (overhead_busy),
    .walking                   (walking),
    .overhead_assigned         (overhead_assigned),
    .overhead_tributary        (overhead_tributary),
    .switch_now                (switch_now),
    .touched                   (touched),
    .cm_next                   (cm_next),
    .history_enable            (history_enable),
    .history_write_enable      (history_write_enable),
    .history_address           (history_address),
    .history_write_data        (history_write_data),
    .history_read_data         (history_read_data),
    .access_request            (history_request),
    .access_row                (access_row),
    .access_valid              (history_valid),
    .access_data               (history_data),
    .context_write_enable      (context_write_enable),
    .context_write_address     (context_write_address),
    .context_write_data        (context_write_data),
    .context_write_byte_enable (context_write_byte_enable),
    .cleared                   (history_cleared));

  rx_distributor distributor (
    .clock            (clock),
    .reset            (reset),
    .cm_next          (cm_next),
    .multiframe_end   (multiframe_end),
    .switch_now       (switch_now),
    .touched          (touched),
    .round_start      (round_start),
    .data_flag        (data_flag));

  // ==========================================================================
  // Write pointers
  // ==========================================================================

  logic                   write_event   [SLICES];
  logic [3:0]             write_address [SLICES];
  logic [TRIBUTARIES-1:0] overflow;
  logic                   store_run;

  // After a transmit reset the transmit side runs no rounds until it has
  // taken its map again, so the stores take no word and count no overflow
  // until then.
  assign store_run = run && !transmit_map_pending;

  write_pointer pointers (
    .clock                  (clock),
    .reset                  (reset),
    .transmit_reset         (transmit_reset),
    .run                    (store_run),
    .run_start              (run_start),
    .first_block            (first_block),
    .data_flag              (data_flag),
    .held                   (held),
    .store_cleared          (store_cleared),
    .read_pointer_gray_sync (read_pointer_gray_sync),
    .round_end              (round_end),
    .block_event            (block_event),
    .block_tributary        (block_tributary),
    .write_event            (write_event),
    .write_address          (write_address),
    .write_pointer_gray     (write_pointer_gray),
    .overflow               (overflow));

  // ==========================================================================
  // Store writes
  // ==========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : slice
    logic        enable      [MACROS_PER_SLICE];
    logic [6:0]  address     [MACROS_PER_SLICE];
    logic [63:0] data        [MACROS_PER_SLICE];
    logic [7:0]  byte_enable [MACROS_PER_SLICE];

    store_write write_unit (
      .clock                   (clock),
      .reset                   (reset),
      .lane_data               (lane_data[s]),
      .event_valid             (store_event_valid),
      .block_start             (store_block_start),
      .row_start               (store_row_start),
      .phase                   (store_phase),
      .slot                    (store_slot),
      .block_write             (write_event[s]),
      .block_address           (write_address[s]),
      .store_write_enable      (enable),
      .store_write_address     (address),
      .store_write_data        (data),
      .store_write_byte_enable (byte_enable));

    for (genvar k = 0; k < MACROS_PER_SLICE; k++) begin : macro
      assign store_write_enable[MACROS_PER_SLICE * s + k]      = enable[k];
      assign store_write_address[MACROS_PER_SLICE * s + k]     = address[k];
      assign store_write_data[MACROS_PER_SLICE * s + k]        = data[k];
      assign store_write_byte_enable[MACROS_PER_SLICE * s + k] = byte_enable[k];
    end
  end

  // ==========================================================================
  // Receive state
  // ==========================================================================

  logic        counter_enable;
  logic        counter_write_enable;
  logic [6:0]  counter_address;
  logic [63:0] counter_write_data;
  logic [63:0] counter_read_data;
  logic        counter_request;
  logic        counter_valid;
  logic [15:0] counter_data;
  logic        counters_cleared;

  rx_counters counters (
    .clock                (clock),
    .reset                (reset),
    .overflow             (overflow),
    .counter_enable       (counter_enable),
    .counter_write_enable (counter_write_enable),
    .counter_address      (counter_address),
    .counter_write_data   (counter_write_data),
    .counter_read_data    (counter_read_data),
    .access_request       (counter_request),
    .access_row           (access_row),
    .access_valid         (counter_valid),
    .access_data          (counter_data),
    .cleared              (counters_cleared));

  // Overflow counts
  state_ram #(
    .USED_BITS (OVERFLOW_ROW_BITS)
  ) rx_state0 (
    .clock        (clock),
    .enable       (counter_enable),
    .write_enable (counter_write_enable),
    .address      (counter_address),
    .write_data   (counter_write_data),
    .read_data    (counter_read_data));

  // Justification history and CRC error counts
  state_ram #(
    .USED_BITS (HISTORY_ROW_BITS)
  ) rx_state1 (
    .clock        (clock),
    .enable       (history_enable),
    .write_enable (history_write_enable),
    .address      (history_address),
    .write_data   (history_write_data),
    .read_data    (history_read_data));

  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= history_cleared && counters_cleared;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  rx_access access (
    .clock                 (clock),
    .reset                 (reset),
    .ready                 (ready),
    .access_request_toggle (access_request_toggle),
    .access_address        (access_address),
    .access_done_toggle    (access_done_toggle),
    .access_read_data      (access_read_data),
    .history_request       (history_request),
    .counter_request       (counter_request),
    .access_row            (access_row),
    .history_valid         (history_valid),
    .history_data          (history_data),
    .counter_valid         (counter_valid),
    .counter_data          (counter_data));

endmodule
