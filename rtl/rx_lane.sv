// ----------------------------------------------------------------------------
// rx_lane.sv
// Receive lane position, frame lock and overhead capture
// ----------------------------------------------------------------------------

module rx_lane import gmp_pkg::*; (
  input  logic        clock,
  input  logic        reset,
  input  logic [79:0] port_data,
  input  logic        port_valid,
  input  logic        port_frame_start,
  output logic [79:0] lane_data,
  output logic        lane_valid,
  output logic [8:0]  lane_cycle,
  output logic [1:0]  lane_row,
  output logic [4:0]  lane_frame,
  output logic        lane_slip,
  output logic        locked,
  output logic        overhead_ready,
  output logic [4:0]  overhead_frame,
  output jc_bytes_t   overhead
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [79:0] data_in;
  logic        valid_in;
  logic        frame_start_in;

  always_ff @(posedge clock) begin
    data_in <= port_data;
    if (reset) begin
      valid_in       <= 1'b0;
      frame_start_in <= 1'b0;
    end else begin
      valid_in       <= port_valid;
      frame_start_in <= port_frame_start;
    end
  end

  // ==========================================================================
  // Frame position
  // ==========================================================================

  logic row_end;
  logic frame_end;
  logic frame_begin;
  logic unmarked_frame;
  logic late_start;

  assign frame_end   = row_end && lane_row == 2'(ROWS - 1);
  assign frame_begin = valid_in && (frame_start_in || frame_end);

  // A frame begun at the end of the previous one without its marker may see
  // the marker late. That marker restarts the position but is not a new frame,
  // so the frame number must not advance twice.
  assign late_start = valid_in && frame_start_in && !frame_end && unmarked_frame;

  // The position registers describe the window in lane_data and hold
  // through cycles without valid data. A frame start away from the end of
  // the previous frame is a slip. The end of a row is flagged one window
  // ahead.
  always_ff @(posedge clock) begin
    lane_data <= data_in;
    if (reset) begin
      lane_valid <= 1'b0;
      lane_slip  <= 1'b0;
      lane_cycle <= 9'(ROW_CYCLES - 1);
      lane_row   <= 2'(ROWS - 1);
      row_end    <= 1'b1;
    end else begin
      lane_valid <= valid_in;
      lane_slip  <= valid_in && frame_start_in && !frame_end;
      if (frame_begin) begin
        lane_cycle <= '0;
        lane_row   <= '0;
        row_end    <= 1'b0;
      end else if (valid_in && row_end) begin
        lane_cycle <= '0;
        lane_row   <= lane_row + 2'd1;
        row_end    <= 1'b0;
      end else if (valid_in) begin
        lane_cycle <= lane_cycle + 9'd1;
        row_end    <= lane_cycle == 9'(ROW_CYCLES - 2);
      end
    end
  end

  // ==========================================================================
  // Multiframe indicator lock
  // ==========================================================================

  function automatic logic [4:0] following_frame(input logic [4:0] frame);
    return (frame == 5'(FRAMES - 1)) ? 5'd0 : frame + 5'd1;
  endfunction

  logic       omfi_event;
  logic [7:0] omfi;
  logic       omfi_in_range;
  logic       omfi_match;
  logic       acquire;
  logic [4:0] frame_following;
  logic [4:0] omfi_following;
  logic [4:0] candidate;
  logic       candidate_valid;
  logic [1:0] mismatches;
  logic       omfi_seen;

  assign omfi_event    = lane_valid && lane_row == 2'(ROWS - 1) && lane_cycle == '0;
  assign omfi          = lane_data[15:8];
  assign omfi_in_range = omfi < 8'(FRAMES);
  assign omfi_match    = omfi == {3'b000, lane_frame};
  assign acquire       = omfi_event && !locked && candidate_valid && omfi_in_range
                      && omfi[4:0] == candidate;

  // Both successors are formed ahead of the choice between them.
  assign frame_following = following_frame(lane_frame);
  assign omfi_following  = following_frame(omfi[4:0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_frame      <= '0;
      locked          <= 1'b0;
      candidate       <= '0;
      candidate_valid <= 1'b0;
      mismatches      <= '0;
      omfi_seen       <= 1'b0;
      unmarked_frame  <= 1'b0;
    end else begin
      if (acquire) begin
        lane_frame <= frame_begin ? omfi_following : omfi[4:0];
      end else if (frame_begin && !late_start) begin
        lane_frame <= frame_following;
      end

      // Lock and unlock
      if (omfi_event && locked) begin
        if (omfi_match) begin
          mismatches <= '0;
        end else if (mismatches == 2'd2) begin
          locked          <= 1'b0;
          mismatches      <= '0;
          candidate       <= omfi_following;
          candidate_valid <= omfi_in_range;
        end else begin
          mismatches <= mismatches + 2'd1;
        end
      end else if (acquire) begin
        locked     <= 1'b1;
        mismatches <= '0;
      end else if (omfi_event) begin
        candidate       <= omfi_following;
        candidate_valid <= omfi_in_range;
      end else if (frame_begin && !late_start && !omfi_seen) begin
        // A frame cut short before its indicator breaks the pair.
        candidate_valid <= 1'b0;
      end

      // Indicator seen in this frame
      if (frame_begin) begin
        omfi_seen <= 1'b0;
      end else if (omfi_event) begin
        omfi_seen <= 1'b1;
      end

      // Frame begun without its marker
      if (frame_begin) begin
        unmarked_frame <= !frame_start_in;
      end else if (omfi_event) begin
        unmarked_frame <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Justification overhead capture
  // ==========================================================================

  logic capture;

  assign capture = lane_valid && lane_cycle == '0 && lane_row != 2'(ROWS - 1);

  // Column 16 carries JC1 to JC3, column 15 carries JC4 to JC6. The bits
  // that JC4 to JC6 leave undefined are not kept.
  always_ff @(posedge clock) begin
    if (capture && lane_row == 2'd0) begin
      overhead.jc1 <= lane_data[15:8];
      overhead.jc4 <= lane_data[5:0];
    end
    if (capture && lane_row == 2'd1) begin
      overhead.jc2 <= lane_data[15:8];
      overhead.jc5 <= lane_data[4:0];
    end
    if (capture && lane_row == 2'd2) begin
      overhead.jc3 <= lane_data[15:8];
      overhead.jc6 <= lane_data[4:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      overhead_ready <= 1'b0;
      overhead_frame <= '0;
    end else begin
      overhead_ready <= capture && lane_row == 2'd2;
      if (capture && lane_row == 2'd2) begin
        overhead_frame <= lane_frame;
      end
    end
  end

endmodule
