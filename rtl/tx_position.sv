// ----------------------------------------------------------------------------
// tx_position.sv
// Transmit frame position common to all slices
// ----------------------------------------------------------------------------

module tx_position import gmp_pkg::*; (
  input  logic       clock,
  input  logic       reset,
  input  logic       word_valid,
  input  logic       restart,

  // Position stage
  output logic       valid_0,
  output logic       multiframe_last_0,
  output logic       jc_complete_0,

  // Slot look-up stage
  output logic       block_start_1,
  output logic       round_start_1,
  output logic       multiframe_first_1,
  output logic [4:0] block_slot_1,

  // Word decision stage
  output logic       block_start_2,
  output logic       round_start_2,
  output logic       block_parity_2,

  // Word state look-up stage
  output logic       block_start_3,
  output logic       block_parity_3,

  // Read address stage
  output logic       half_a_previous_4,
  output logic       half_b_used_4,
  output logic [2:0] macro_a_4,
  output logic [2:0] row_base_a_4,
  output logic [2:0] macro_b_4,
  output logic [2:0] row_base_b_4,

  // Pointer publication stage
  output logic       round_start_6,

  // Rotation stage
  output logic       overhead_8,
  output logic [1:0] offset_8,
  output logic       frame_start_8,
  output logic [4:0] frame_8,

  // Overhead stage
  output logic       valid_9,
  output logic       overhead_9,
  output logic [1:0] row_9,
  output logic [4:0] frame_9);

  localparam int HALVES = 2 * SLOTS_PER_SLICE;

  // Position counters
  logic [4:0] frame;
  logic [1:0] row;
  logic [8:0] cycle;
  logic [5:0] half;
  logic [1:0] offset;
  logic       parity;

  logic       overhead;
  logic       row_last;
  logic       multiframe_last;
  logic [1:0] half_step;
  logic [6:0] half_sum;
  logic       half_wrap;
  logic       block_at_a;
  logic       block_at_b;
  logic [4:0] slot_b;
  logic       parity_b;
  logic [4:0] block_slot;
  logic       position_zero;
  logic       multiframe_first_0;
  logic       round_start_0;

  assign overhead        = (cycle == '0);
  assign row_last        = (cycle == 9'(ROW_CYCLES - 1));
  assign multiframe_last = row_last && (row == 2'(ROWS - 1)) && (frame == 5'(FRAMES - 1));
  assign half_step       = (!overhead && offset == 2'd3) ? 2'd2 : 2'd1;
  assign half_sum        = {1'b0, half} + {5'b0, half_step};
  assign half_wrap       = (half_sum >= 7'(HALVES));
  assign position_zero   = frame == '0 && row == '0 && overhead && half == '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_0 <= 1'b0;
      frame   <= '0;
      row     <= '0;
      cycle   <= '0;
      half    <= '0;
      offset  <= '0;
      parity  <= 1'b0;
    end else begin
      valid_0 <= word_valid;
      if (word_valid && restart) begin
        frame  <= '0;
        row    <= '0;
        cycle  <= '0;
        half   <= '0;
        offset <= '0;
        if (valid_0 || !position_zero) begin
          parity <= !parity;
        end
      end else if (valid_0) begin
        if (row_last) begin
          cycle <= '0;
          row   <= row + 1'b1;
          if (row == 2'(ROWS - 1)) begin
            frame <= (frame == 5'(FRAMES - 1)) ? '0 : frame + 1'b1;
          end
        end else begin
          cycle <= cycle + 1'b1;
        end
        offset <= overhead ? 2'd0 : offset + 1'b1;
        half   <= half_wrap ? 6'(half_sum - 7'(HALVES)) : half_sum[5:0];
        if (half_wrap) begin
          parity <= !parity;
        end
      end
    end
  end

  // Block start within the window
  assign block_at_a = valid_0 && !half[0] && offset == 2'd0;
  assign block_at_b = valid_0 && half[0] && !overhead;
  assign slot_b     = (half[5:1] == 5'(SLOTS_PER_SLICE - 1)) ? '0 : half[5:1] + 1'b1;
  assign parity_b   = (half == 6'(HALVES - 1)) ? !parity : parity;
  assign block_slot = block_at_a ? half[5:1] : slot_b;

  assign multiframe_last_0  = multiframe_last;
  assign jc_complete_0      = valid_0 && overhead && row == 2'd2;
  assign multiframe_first_0 = frame == '0 && row == '0 && overhead;
  assign round_start_0      = (block_at_a || block_at_b) && block_slot == '0;

  // Slot look-up stage
  logic       block_parity_1;
  logic [5:0] half_1;
  logic       overhead_1;
  logic [1:0] offset_1;
  logic [1:0] row_1;
  logic [4:0] frame_1;
  logic       valid_1;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_1            <= 1'b0;
      block_start_1      <= 1'b0;
      round_start_1      <= 1'b0;
      multiframe_first_1 <= 1'b0;
      block_slot_1       <= '0;
      block_parity_1     <= 1'b0;
      half_1             <= '0;
      overhead_1         <= 1'b0;
      offset_1           <= '0;
      row_1              <= '0;
      frame_1            <= '0;
    end else begin
      valid_1            <= valid_0;
      block_start_1      <= block_at_a || block_at_b;
      round_start_1      <= round_start_0;
      multiframe_first_1 <= round_start_0 && multiframe_first_0;
      block_slot_1       <= block_slot;
      block_parity_1     <= block_at_a ? parity : parity_b;
      half_1             <= half;
      overhead_1         <= overhead;
      offset_1           <= offset;
      row_1              <= row;
      frame_1            <= frame;
    end
  end

  // Decision and look-up stages
  logic [5:0] half_2;
  logic       overhead_2;
  logic [5:0] half_3;
  logic       overhead_3;

  always_ff @(posedge clock) begin
    if (reset) begin
      block_start_2 <= 1'b0;
      half_2        <= '0;
      overhead_2    <= 1'b0;
      block_start_3 <= 1'b0;
      half_3        <= '0;
      overhead_3    <= 1'b0;
    end else begin
      block_start_2 <= block_start_1;
      half_2        <= half_1;
      overhead_2    <= overhead_1;
      block_start_3 <= block_start_2;
      half_3        <= half_2;
      overhead_3    <= overhead_2;
    end
  end

  // Macro and row of both halves
  logic [5:0] half_3_b;

  assign half_3_b = (half_3 == 6'(HALVES - 1)) ? '0 : half_3 + 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      half_a_previous_4 <= 1'b0;
      half_b_used_4     <= 1'b0;
      macro_a_4         <= '0;
      row_base_a_4      <= '0;
      macro_b_4         <= '0;
      row_base_b_4      <= '0;
    end else begin
      half_a_previous_4 <= half_3[0];
      half_b_used_4     <= !overhead_3;
      macro_a_4         <= 3'(half_3 % 6'd5);
      row_base_a_4      <= 3'(half_3 / 6'd5);
      macro_b_4         <= 3'(half_3_b % 6'd5);
      row_base_b_4      <= 3'(half_3_b / 6'd5);
    end
  end

  // Window information to the output
  localparam int TAIL = 8;

  logic [TAIL:1] valid_pipe;
  logic [TAIL:1] overhead_pipe;
  logic [1:0]    offset_pipe [TAIL:1];
  logic [1:0]    row_pipe    [TAIL:1];
  logic [4:0]    frame_pipe  [TAIL:1];
  logic [6:2]    round_pipe;
  logic [3:2]    parity_pipe;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_pipe    <= '0;
      overhead_pipe <= '0;
      round_pipe    <= '0;
      parity_pipe   <= '0;
      for (int i = 1; i <= TAIL; i++) begin
        offset_pipe[i] <= '0;
        row_pipe[i]    <= '0;
        frame_pipe[i]  <= '0;
      end
    end else begin
      valid_pipe[1]    <= valid_1;
      overhead_pipe[1] <= overhead_1;
      offset_pipe[1]   <= offset_1;
      row_pipe[1]      <= row_1;
      frame_pipe[1]    <= frame_1;
      for (int i = 2; i <= TAIL; i++) begin
        valid_pipe[i]    <= valid_pipe[i-1];
        overhead_pipe[i] <= overhead_pipe[i-1];
        offset_pipe[i]   <= offset_pipe[i-1];
        row_pipe[i]      <= row_pipe[i-1];
        frame_pipe[i]    <= frame_pipe[i-1];
      end
      round_pipe[2]  <= round_start_1;
      parity_pipe[2] <= block_parity_1;
      parity_pipe[3] <= parity_pipe[2];
      for (int i = 3; i <= 6; i++) begin
        round_pipe[i] <= round_pipe[i-1];
      end
    end
  end

  assign round_start_2  = round_pipe[2];
  assign block_parity_2 = parity_pipe[2];
  assign block_parity_3 = parity_pipe[3];
  assign round_start_6  = round_pipe[6];

  // Pipe index i holds the window of stage i + 1
  assign overhead_8    = overhead_pipe[7];
  assign offset_8      = offset_pipe[7];
  assign frame_8       = frame_pipe[7];
  assign frame_start_8 = valid_pipe[7] && overhead_pipe[7] && row_pipe[7] == '0;

  assign valid_9    = valid_pipe[8];
  assign overhead_9 = overhead_pipe[8];
  assign row_9      = row_pipe[8];
  assign frame_9    = frame_pipe[8];

endmodule
