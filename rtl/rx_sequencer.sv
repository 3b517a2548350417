// ----------------------------------------------------------------------------
// rx_sequencer.sv
// Receive slice alignment, block sequence and run control
// ----------------------------------------------------------------------------

module rx_sequencer import gmp_pkg::*; (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       lane_valid,
  input  logic [8:0]                 lane_cycle [SLICES],
  input  logic [1:0]                 lane_row   [SLICES],
  input  logic [4:0]                 lane_frame [SLICES],
  input  logic [SLICES-1:0]          lane_slip,
  input  logic [SLICES-1:0]          lane_locked,
  output logic                       multiframe_ending,
  output logic                       multiframe_end,
  output logic                       slices_aligned,
  output logic                       lock_lost_toggle,
  output logic                       misalignment_toggle,
  output logic                       run,
  output logic                       run_start,
  output logic                       event_valid,
  output logic                       block_start,
  output logic                       row_start,
  output logic [2:0]                 phase,
  output logic [4:0]                 slot,
  output logic [SLOTS_PER_SLICE-1:0] slot_select,
  output logic                       round_start,
  output logic                       round_end,
  output logic                       bank,
  output logic [2:0]                 multiframe_count_gray
);

  // Window phases, bit p set for cycle mod 8 = p
  localparam logic [7:0] START_PHASES = 8'b0110_1011;
  localparam logic [7:0] END_PHASES   = 8'b0101_1011;

  // ==========================================================================
  // Slice comparison
  // ==========================================================================

  logic              positions_equal;
  logic              aligned_now;
  logic              misaligned_now;
  logic              misaligned;
  logic [SLICES-1:0] locked_previous;

  always_comb begin
    positions_equal = 1'b1;
    for (int s = 1; s < SLICES; s++) begin
      if (lane_cycle[s] != lane_cycle[0]
          || lane_row[s] != lane_row[0]
          || lane_frame[s] != lane_frame[0]) begin
        positions_equal = 1'b0;
      end
    end
  end

  // A slip stops the demapper until the next clean multiframe start.
  assign aligned_now    = &lane_locked && positions_equal && !(|lane_slip);
  assign misaligned_now = &lane_locked && !positions_equal;

  // Event hold: a flipped toggle holds for three cycles, so that the two-stage
  // clk_cfg synchronizer sees it; an event inside the hold merges into the
  // last flip. Each toggle has its own hold.
  logic       lock_lost_flip;
  logic       misalignment_flip;
  logic [1:0] lock_lost_hold;
  logic [1:0] misalignment_hold;

  assign lock_lost_flip    = |(locked_previous & ~lane_locked) && !(|lock_lost_hold);
  assign misalignment_flip = misaligned_now && !misaligned && !(|misalignment_hold);

  always_ff @(posedge clock) begin
    if (reset) begin
      slices_aligned      <= 1'b0;
      misaligned          <= 1'b0;
      locked_previous     <= '0;
      lock_lost_toggle    <= 1'b0;
      misalignment_toggle <= 1'b0;
      lock_lost_hold      <= '0;
      misalignment_hold   <= '0;
    end else begin
      slices_aligned    <= aligned_now;
      misaligned        <= misaligned_now;
      locked_previous   <= lane_locked;
      lock_lost_hold    <= {lock_lost_hold[0], lock_lost_flip};
      misalignment_hold <= {misalignment_hold[0], misalignment_flip};
      if (lock_lost_flip) begin
        lock_lost_toggle <= !lock_lost_toggle;
      end
      if (misalignment_flip) begin
        misalignment_toggle <= !misalignment_toggle;
      end
    end
  end

  // Hold check: a toggle inverts only after three cycles at its last value
  lock_lost_held: assert property (@(posedge clock) disable iff (reset)
    lock_lost_toggle != $past(lock_lost_toggle)
    |-> $past(lock_lost_toggle) == $past(lock_lost_toggle, 2)
        && $past(lock_lost_toggle, 2) == $past(lock_lost_toggle, 3));
  misalignment_held: assert property (@(posedge clock) disable iff (reset)
    misalignment_toggle != $past(misalignment_toggle)
    |-> $past(misalignment_toggle) == $past(misalignment_toggle, 2)
        && $past(misalignment_toggle, 2) == $past(misalignment_toggle, 3));

  // ==========================================================================
  // Block sequence
  // ==========================================================================

  // First slot of frame f is (952 f) mod 20.
  function automatic logic [4:0] frame_first_slot(input logic [4:0] frame);
    logic [4:0] result;
    case (frame)
      5'd0, 5'd5, 5'd10, 5'd15: result = 5'd0;
      5'd1, 5'd6, 5'd11, 5'd16: result = 5'd12;
      5'd2, 5'd7, 5'd12, 5'd17: result = 5'd4;
      5'd3, 5'd8, 5'd13, 5'd18: result = 5'd16;
      default:                  result = 5'd8;
    endcase
    return result;
  endfunction

  logic [2:0] window_phase;
  logic       frame_first;
  logic       starts;
  logic       ends;
  logic [4:0] next_slot;
  logic       multiframe_next;

  assign window_phase    = lane_cycle[0][2:0];
  assign frame_first     = lane_cycle[0] == '0 && lane_row[0] == '0;
  assign starts          = lane_valid && START_PHASES[window_phase];
  assign ends            = lane_valid && lane_cycle[0] != '0 && END_PHASES[window_phase];
  assign multiframe_next = lane_valid && frame_first && lane_frame[0] == '0;

  // The last window of a multiframe lies between the last round start of
  // that multiframe and the first of the next, so Cm and the slot map change
  // there.
  assign multiframe_ending = lane_valid && lane_frame[0] == 5'(FRAMES - 1)
                          && lane_row[0] == 2'(ROWS - 1) && lane_cycle[0] == 9'(ROW_CYCLES - 1);

  always_ff @(posedge clock) begin
    if (reset) begin
      multiframe_end <= 1'b0;
    end else begin
      multiframe_end <= multiframe_ending;
    end
  end

  always_comb begin
    if (frame_first) begin
      next_slot = frame_first_slot(lane_frame[0]);
    end else if (slot == 5'(SLOTS_PER_SLICE - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = slot + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      event_valid      <= 1'b0;
      block_start      <= 1'b0;
      row_start        <= 1'b0;
      phase            <= '0;
      slot             <= '0;
      slot_select      <= '0;
      round_start      <= 1'b0;
      round_end        <= 1'b0;
    end else begin
      event_valid      <= lane_valid;
      block_start      <= starts;
      row_start        <= lane_cycle[0] == '0;
      phase            <= window_phase;
      round_start      <= starts && next_slot == '0;
      round_end        <= ends && slot == 5'(SLOTS_PER_SLICE - 1);
      if (starts) begin
        slot <= next_slot;
        for (int b = 0; b < SLOTS_PER_SLICE; b++) begin
          slot_select[b] <= next_slot == 5'(b);
        end
      end
    end
  end

  // ==========================================================================
  // Run control and multiframe count
  // ==========================================================================

  // The demapper starts at a multiframe start and stops as soon as the
  // slices disagree. A multiframe counts as complete when the demapper ran
  // through all of it.
  logic [2:0] multiframe_count;
  logic [2:0] count_following;

  assign count_following = multiframe_count + 3'd1;
  assign bank            = multiframe_count[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      run                   <= 1'b0;
      run_start             <= 1'b0;
      multiframe_count      <= '0;
      multiframe_count_gray <= '0;
    end else begin
      run       <= aligned_now && (run || multiframe_next);
      run_start <= aligned_now && !run && multiframe_next;
      if (multiframe_next && run) begin
        multiframe_count      <= count_following;
        multiframe_count_gray <= count_following ^ (count_following >> 1);
      end
    end
  end

endmodule
