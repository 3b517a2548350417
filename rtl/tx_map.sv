// ----------------------------------------------------------------------------
// tx_map.sv
// Transmit slot map, modes and map change holds
// ----------------------------------------------------------------------------

module tx_map import gmp_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   multiframe_boundary,
  input  logic                   last_frame_scan,

  // Committed map from configuration
  input  logic                   map_request_toggle,
  input  logic [7:0]             committed_slot_map [SLOTS],
  input  logic [TRIBUTARIES-1:0] committed_pass_through,
  output logic                   map_taken_toggle,
  output logic                   map_retake,
  input  logic                   release_toggle,

  // Slot look-up
  input  logic                   block_start_1,
  input  logic [4:0]             block_slot_1,
  output logic [6:0]             slot_tributary_2 [SLICES],
  output logic [SLICES-1:0]      slot_assigned_2,

  // Column scan for decisions
  input  logic [4:0]             scan_column,
  output logic [7:0]             scan_entry [SLICES],

  // Tributary modes and holds
  output logic [TRIBUTARIES-1:0] pass_through,
  output logic [TRIBUTARIES-1:0] held,
  output logic [TRIBUTARIES-1:0] restart_tributaries,
  output logic                   let_go_waiting);

  logic [7:0]             slot_map [SLOTS];
  logic [TRIBUTARIES-1:0] touched;
  logic                   request_seen;
  logic                   release_seen;
  logic                   retake;
  logic                   walking;
  logic                   armed;
  logic                   switch_ready;
  logic                   take_map;
  logic [TRIBUTARIES-1:0] releasing;
  logic [TRIBUTARIES-1:0] let_go;
  logic                   pending;
  logic                   holding_all;
  logic                   restarting;
  logic                   release_early;
  logic                   marking;
  logic                   let_go_now;
  logic                   let_go_due;
  logic [1:0]             release_recent;
  logic [6:0]             walk_slot;
  logic [7:0]             walk_old;
  logic [7:0]             walk_new;

  assign map_taken_toggle = request_seen;

  // The request and release toggles differ exactly while a commit is pending.
  assign pending = map_request_toggle != release_toggle;

  // Entries naming no tributary count as unassigned
  function automatic logic [7:0] checked(input logic [7:0] entry);
    return (entry[7] && entry[6:0] < 7'(TRIBUTARIES)) ? entry : 8'h00;
  endfunction

  // Change walk, one slot a cycle, entries registered before the marking
  logic       walk_entry_valid;
  logic       walk_last;
  logic [7:0] walk_old_entry;
  logic [7:0] walk_new_entry;

  assign walk_old = slot_map[walk_slot];
  assign walk_new = checked(committed_slot_map[walk_slot]);

  always_ff @(posedge clock) begin
    if (reset) begin
      walking          <= 1'b0;
      walk_slot        <= '0;
      walk_entry_valid <= 1'b0;
      walk_last        <= 1'b0;
      walk_old_entry   <= '0;
      walk_new_entry   <= '0;
    end else begin
      walk_entry_valid <= walking;
      walk_last        <= walking && walk_slot == 7'(SLOTS - 1);
      walk_old_entry   <= walk_old;
      walk_new_entry   <= walk_new;
      if (walking) begin
        walk_slot <= walk_slot + 1'b1;
        if (walk_slot == 7'(SLOTS - 1)) begin
          walking   <= 1'b0;
          walk_slot <= '0;
        end
      end else if (!armed && !retake && !walk_entry_valid && map_request_toggle != request_seen) begin
        walking   <= 1'b1;
        walk_slot <= '0;
      end
    end
  end

  // A change switches only at a boundary whose frame 0 decisions were made
  // with its touched tributaries already held. Those decisions are scanned
  // in the last frame with the old map, so a later switch would put an old
  // owner's Cm into a slot of the new map.
  assign take_map = multiframe_boundary && (retake || switch_ready);

  always_ff @(posedge clock) begin
    if (reset || take_map) begin
      switch_ready <= 1'b0;
    end else if (armed && last_frame_scan) begin
      switch_ready <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      armed   <= 1'b0;
      touched <= '0;
    end else if (walk_entry_valid) begin
      if (walk_old_entry != walk_new_entry) begin
        if (walk_old_entry[7]) begin
          touched[walk_old_entry[6:0]] <= 1'b1;
        end
        if (walk_new_entry[7]) begin
          touched[walk_new_entry[6:0]] <= 1'b1;
        end
      end
      if (walk_last) begin
        armed <= 1'b1;
      end
    end else if (armed && take_map) begin
      armed   <= 1'b0;
      touched <= '0;
    end
  end

  // Switch at the multiframe boundary
  // A reset reports a pending commit as not taken, so no release can pass
  // before the committed copy is taken again.
  always_ff @(posedge clock) begin
    if (reset) begin
      retake       <= 1'b1;
      request_seen <= release_toggle;
      pass_through <= '0;
      for (int g = 0; g < SLOTS; g++) begin
        slot_map[g] <= '0;
      end
    end else if (take_map) begin
      retake       <= 1'b0;
      request_seen <= map_request_toggle;
      pass_through <= committed_pass_through;
      for (int g = 0; g < SLOTS; g++) begin
        slot_map[g] <= checked(committed_slot_map[g]);
      end
    end
  end

  // Holds and release
  // Touched tributaries are held from the end of the walk and let go at the
  // next multiframe boundary after the release. After a reset, every
  // tributary is held while a commit is pending, because the other side may
  // still clear any of them. Nothing has been read since that reset, so
  // those are let go three cycles after the release, behind the restart.
  // A let-go that meets a later commit whose walk has not yet marked its
  // tributaries waits until the walk ends. The later commit's touched
  // tributaries are held again by then, so the let-go keeps them, and the
  // decisions wait with it. A later commit's touched tributaries also leave
  // the pending let-go as soon as its walk ends, because its switch may come
  // at the start that the let-go follows and clear the touched set first.
  // The flag is registered, so a commit counts from the cycle after it
  // reaches this side. A commit accepted as soon as the release clears the
  // pending bit arrives two cycles after the release, so no let-go is made in
  // those two cycles.
  always_ff @(posedge clock) begin
    if (reset) begin
      marking        <= 1'b0;
      release_recent <= '0;
    end else begin
      marking        <= map_request_toggle != request_seen && !armed;
      release_recent <= {release_recent[0], release_toggle != release_seen};
    end
  end

  // A COMMIT write accepted at the port just before a multiframe start is
  // marked here some cycles after that start, so a let-go waits START_SETTLE
  // cycles after each start before it looks at the marking.
  localparam int START_SETTLE = 12;

  logic [START_SETTLE-1:0] start_recent;
  logic                    settling;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_recent <= '0;
    end else begin
      start_recent <= {start_recent[START_SETTLE-2:0], multiframe_boundary};
    end
  end

  assign settling   = multiframe_boundary || (|start_recent);
  assign let_go_due = multiframe_boundary || release_early || let_go_waiting;
  assign let_go_now = let_go_due && !marking && release_recent == '0 && !settling;
  assign let_go     = let_go_now ? releasing : '0;

  always_ff @(posedge clock) begin
    if (reset || let_go_now) begin
      let_go_waiting <= 1'b0;
    end else if (let_go_due && releasing != '0) begin
      let_go_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      held                <= '0;
      holding_all         <= 1'b0;
      release_early       <= 1'b0;
      release_seen        <= release_toggle;
      releasing           <= '0;
      restart_tributaries <= '0;
    end else begin
      held                <= (held & ~let_go)
                           | (armed ? touched : '0)
                           | ((retake && pending) ? '1 : '0);
      holding_all         <= (holding_all || (retake && pending)) && release_toggle == release_seen;
      release_early       <= 1'b0;
      restart_tributaries <= '0;
      if (release_toggle != release_seen) begin
        release_seen        <= release_toggle;
        releasing           <= held;
        release_early       <= holding_all;
        restart_tributaries <= held;
      end else if (let_go_now) begin
        releasing <= '0;
      end else if (armed) begin
        releasing <= releasing & ~touched;
      end
    end
  end

  // Restart flag for the receive side
  // Set by the reset and cleared once the map has been taken and, where a
  // commit was pending at the reset, once every tributary has been released.
  // Until then the transmit side restarts its stores, so the receive side
  // must not fill them.
  always_ff @(posedge clock) begin
    if (reset) begin
      restarting <= 1'b1;
    end else begin
      restarting <= retake || holding_all;
    end
  end

  assign map_retake = restarting;

  // Slot look-up
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_assigned_2 <= '0;
      for (int s = 0; s < SLICES; s++) begin
        slot_tributary_2[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slot_tributary_2[s] <= slot_map[SLOTS_PER_SLICE * s + int'(block_slot_1)][6:0];
        slot_assigned_2[s]  <= block_start_1 && slot_map[SLOTS_PER_SLICE * s + int'(block_slot_1)][7];
      end
    end
  end

  // Column scan
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      scan_entry[s] = slot_map[SLOTS_PER_SLICE * s + int'(scan_column)];
    end
  end

endmodule
