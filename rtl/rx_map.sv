// ----------------------------------------------------------------------------
// rx_map.sv
// Receive slot map, map changes and block look-up
// ----------------------------------------------------------------------------

module rx_map import gmp_pkg::*; (
  input  logic                       clock,
  input  logic                       reset,
  input  logic [7:0]                 committed_slot_map [SLOTS],
  input  logic                       map_request_toggle,
  output logic                       map_taken_toggle,
  input  logic                       release_toggle,
  input  logic                       multiframe_ending,
  input  logic                       run,
  input  logic                       block_start,
  input  logic                       round_start,
  input  logic [SLOTS_PER_SLICE-1:0] slot_select,
  output logic                       block_event     [SLICES],
  output logic [6:0]                 block_tributary [SLICES],
  output logic [TRIBUTARIES-1:0]     first_block,
  input  logic [6:0]                 overhead_slot,
  input  logic                       overhead_busy,
  output logic                       walking,
  output logic                       overhead_assigned,
  output logic [6:0]                 overhead_tributary,
  output logic                       switch_now,
  output logic [TRIBUTARIES-1:0]     touched,
  output logic [TRIBUTARIES-1:0]     held,
  output logic [TRIBUTARIES-1:0]     store_cleared
);

  // A released tributary restarts this many cycles after the release is
  // seen, so that a read pointer cleared at the release has crossed.
  localparam int RELEASE_DELAY = 16;

  // A touched write pointer jumps to zero at the switch. The switch waits
  // this many cycles after the walk, so that the transmit side, whose walk
  // ends earlier, already holds the tributary when the jump crosses.
  localparam int SWITCH_DELAY = 64;

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    FINISH,
    READY
  } walk_state_t;

  function automatic logic entry_assigned(input logic [7:0] entry);
    return entry[7] && entry[6:0] < 7'(TRIBUTARIES);
  endfunction

  // ==========================================================================
  // Active map
  // ==========================================================================

  logic [SLOTS-1:0] active_assigned;
  logic [6:0]       active_tributary [SLOTS];

  // Only the assigned flags are reset, because the map is taken again within
  // a few cycles of the reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      active_assigned <= '0;
    end else if (switch_now) begin
      for (int g = 0; g < SLOTS; g++) begin
        active_assigned[g] <= entry_assigned(committed_slot_map[g]);
      end
    end
    if (switch_now) begin
      for (int g = 0; g < SLOTS; g++) begin
        active_tributary[g] <= entry_assigned(committed_slot_map[g]) ? committed_slot_map[g][6:0] : '0;
      end
    end
  end

  // ==========================================================================
  // Request and release handshakes
  // ==========================================================================

  logic       request_sync;
  logic       request_open;
  logic       release_sync;
  logic       release_seen;
  logic       releasing;
  logic [3:0] release_count;
  logic       release_apply;

  sync_cell #(.WIDTH(1), .STAGES(2)) request_synchronizer (
    .clock (clock),
    .d     (map_request_toggle),
    .q     (request_sync));

  sync_cell #(.WIDTH(1), .STAGES(2)) release_synchronizer (
    .clock (clock),
    .d     (release_toggle),
    .q     (release_sync));

  assign request_open  = request_sync != map_taken_toggle;
  assign release_apply = releasing && release_count == 4'(RELEASE_DELAY - 1);

  always_ff @(posedge clock) begin
    if (reset) begin
      release_seen  <= release_sync;
      releasing     <= 1'b0;
      release_count <= '0;
    end else if (release_apply) begin
      releasing <= 1'b0;
    end else if (releasing) begin
      release_count <= release_count + 4'd1;
    end else if (release_sync != release_seen) begin
      release_seen  <= release_sync;
      releasing     <= 1'b1;
      release_count <= '0;
    end
  end

  // ==========================================================================
  // Touched tributaries
  // ==========================================================================

  // The switch is a registered pulse in the cycle of the multiframe's last
  // window, or at once while the demapper does not run. After a walk it
  // waits SWITCH_DELAY cycles first.
  //
  // A committed map is walked slot by slot to mark the tributaries whose slot
  // set changes. The map taken again after a reset is not walked, because
  // every store restarts then anyway. The walk shares the overhead look-up,
  // so it starts only while the overhead engine is idle.
  logic [6:0]  look_index;

  walk_state_t walk_state;
  logic        retake;
  logic        mark;
  logic [6:0]  walk_index;
  logic        probe_valid;
  logic        probe_new_assigned;
  logic [6:0]  probe_new_tributary;
  logic        probe_old_assigned;
  logic [6:0]  probe_old_tributary;
  logic        probe_changed;
  logic [5:0]  settle_count;
  logic        settled;
  logic        switch_next;

  assign walking     = walk_state == WALK || (walk_state == IDLE && request_open);
  assign look_index  = walk_state == WALK ? walk_index : overhead_slot;
  assign switch_next = walk_state == READY
                    && !switch_now
                    && (multiframe_ending || !run)
                    && (settled || !mark);

  always_ff @(posedge clock) begin
    if (reset) begin
      walk_state       <= IDLE;
      switch_now       <= 1'b0;
      retake           <= 1'b1;
      mark             <= 1'b0;
      walk_index       <= '0;
      map_taken_toggle <= request_sync;
    end else begin
      switch_now <= switch_next;
      case (walk_state)
        IDLE: begin
          walk_index <= '0;
          mark       <= request_open;
          if (request_open && !overhead_busy) begin
            walk_state <= WALK;
          end else if (retake && !request_open) begin
            walk_state <= READY;
          end
        end
        WALK: begin
          walk_index <= walk_index + 7'd1;
          if (walk_index == 7'(SLOTS - 1)) begin
            walk_state <= FINISH;
          end
        end
        FINISH: begin
          walk_state <= READY;
        end
        default: begin
          if (switch_now) begin
            walk_state <= IDLE;
            retake     <= 1'b0;
            if (mark) begin
              map_taken_toggle <= !map_taken_toggle;
            end
          end
        end
      endcase
    end
  end

  // Settling after the walk
  always_ff @(posedge clock) begin
    if (reset || walk_state != READY) begin
      settle_count <= '0;
      settled      <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
      settled      <= settle_count == 6'(SWITCH_DELAY - 1);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= walk_state == WALK;
    end
    probe_new_assigned  <= 1'b0;
    probe_new_tributary <= '0;
    for (int g = 0; g < SLOTS; g++) begin
      if (walk_index == 7'(g)) begin
        probe_new_assigned  <= entry_assigned(committed_slot_map[g]);
        probe_new_tributary <= committed_slot_map[g][6:0];
      end
    end
    probe_old_assigned  <= overhead_assigned;
    probe_old_tributary <= overhead_tributary;
  end

  assign probe_changed = probe_new_assigned != probe_old_assigned
                      || (probe_new_assigned && probe_new_tributary != probe_old_tributary);

  always_ff @(posedge clock) begin
    if (walk_state == IDLE) begin
      touched <= '0;
    end else if (probe_valid && probe_changed) begin
      if (probe_new_assigned) begin
        touched[probe_new_tributary] <= 1'b1;
      end
      if (probe_old_assigned) begin
        touched[probe_old_tributary] <= 1'b1;
      end
    end
  end

  // Touched tributaries take no words from the end of the walk, and their
  // pointers stay at zero from the switch, both until the release.
  always_ff @(posedge clock) begin
    if (reset) begin
      held          <= '0;
      store_cleared <= '0;
    end else begin
      held          <= (held & {TRIBUTARIES{!release_apply}}) | (walk_state == READY ? touched : '0);
      store_cleared <= (store_cleared & {TRIBUTARIES{!release_apply}}) | (switch_next ? touched : '0);
    end
  end

  // ==========================================================================
  // Block look-up
  // ==========================================================================

  // A tributary's first block in a round opens its word, so the blocks seen
  // since the round start are tracked.
  logic                   slice_assigned  [SLICES];
  logic [6:0]             slice_tributary [SLICES];
  logic [TRIBUTARIES-1:0] hit;
  logic [TRIBUTARIES-1:0] seen;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_assigned[s]  = 1'b0;
      slice_tributary[s] = '0;
      for (int b = 0; b < SLOTS_PER_SLICE; b++) begin
        if (slot_select[b]) begin
          slice_assigned[s]  = slice_assigned[s] | active_assigned[SLOTS_PER_SLICE * s + b];
          slice_tributary[s] = slice_tributary[s] | active_tributary[SLOTS_PER_SLICE * s + b];
        end
      end
    end
  end

  always_comb begin
    hit = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (block_start && slice_assigned[s] && slice_tributary[s] == 7'(t)) begin
          hit[t] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      first_block <= '0;
      seen        <= '0;
      for (int s = 0; s < SLICES; s++) begin
        block_event[s] <= 1'b0;
      end
    end else begin
      first_block <= hit & (round_start ? {TRIBUTARIES{1'b1}} : ~seen);
      seen        <= hit | (round_start ? '0 : seen);
      for (int s = 0; s < SLICES; s++) begin
        block_event[s] <= block_start && slice_assigned[s];
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      block_tributary[s] <= slice_tributary[s];
    end
  end

  // ==========================================================================
  // Overhead look-up
  // ==========================================================================

  always_comb begin
    overhead_assigned  = 1'b0;
    overhead_tributary = '0;
    for (int g = 0; g < SLOTS; g++) begin
      if (look_index == 7'(g)) begin
        overhead_assigned  = active_assigned[g];
        overhead_tributary = active_tributary[g];
      end
    end
  end

endmodule
