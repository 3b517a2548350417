// ----------------------------------------------------------------------------
// store_read.sv
// Store read addresses and lane rotation of one slice
// ----------------------------------------------------------------------------

module store_read import gmp_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,

  // Word state look-up stage
  input  logic [6:0]             slot_tributary_2,
  input  logic                   slot_assigned_2,
  input  logic                   block_start_3,
  input  logic [TRIBUTARIES-1:0] word_read_3,
  input  logic [TRIBUTARIES-1:0] word_older_3,
  input  logic [POINTER_BITS-1:0] read_pointer_next [TRIBUTARIES],

  // Read address stage
  input  logic                   half_a_previous_4,
  input  logic                   half_b_used_4,
  input  logic [2:0]             macro_a_4,
  input  logic [2:0]             row_base_a_4,
  input  logic [2:0]             macro_b_4,
  input  logic [2:0]             row_base_b_4,

  // Store macros of this slice
  output logic                   read_enable  [MACROS_PER_SLICE],
  output logic [6:0]             read_address [MACROS_PER_SLICE],
  input  logic [63:0]            read_data    [MACROS_PER_SLICE],

  // Rotation stage
  input  logic                   overhead_8,
  input  logic [1:0]             offset_8,
  output logic [8*LANE_BYTES-1:0] payload_9);

  // Slot owner
  logic [6:0] slot_tributary_3;
  logic       slot_assigned_3;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_tributary_3 <= '0;
      slot_assigned_3  <= 1'b0;
    end else begin
      slot_tributary_3 <= slot_tributary_2;
      slot_assigned_3  <= slot_assigned_2;
    end
  end

  // Block state of the current and previous block
  logic       current_read;
  logic [3:0] current_next;
  logic       current_older;
  logic       previous_read;
  logic [3:0] previous_next;
  logic       previous_older;

  always_ff @(posedge clock) begin
    if (reset) begin
      current_read   <= 1'b0;
      current_next   <= '0;
      current_older  <= 1'b0;
      previous_read  <= 1'b0;
      previous_next  <= '0;
      previous_older <= 1'b0;
    end else if (block_start_3) begin
      previous_read  <= current_read;
      previous_next  <= current_next;
      previous_older <= current_older;
      current_read   <= slot_assigned_3 && word_read_3[slot_tributary_3];
      current_next   <= read_pointer_next[slot_tributary_3][3:0];
      current_older  <= word_older_3[slot_tributary_3];
    end
  end

  // The word's row is one below the next-word pointer, or two when the
  // tributary has already taken its word of the following round.
  logic [3:0] current_row;
  logic [3:0] previous_row;

  assign current_row  = current_next - 4'd1 - {3'b000, current_older};
  assign previous_row = previous_next - 4'd1 - {3'b000, previous_older};

  // Read addresses
  logic                        read_a;
  logic [3:0]                  row_a;
  logic                        read_b;
  logic [MACROS_PER_SLICE-1:0] select_a [5:7];
  logic [MACROS_PER_SLICE-1:0] select_b [5:7];

  assign read_a = half_a_previous_4 ? previous_read : current_read;
  assign row_a  = half_a_previous_4 ? previous_row  : current_row;
  assign read_b = half_b_used_4 && current_read;

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int k = 0; k < MACROS_PER_SLICE; k++) begin
        read_enable[k]  <= 1'b0;
        read_address[k] <= '0;
      end
      select_a[5] <= '0;
      select_b[5] <= '0;
    end else begin
      for (int k = 0; k < MACROS_PER_SLICE; k++) begin
        read_enable[k] <= (read_a && int'(macro_a_4) == k) || (read_b && int'(macro_b_4) == k);
        select_a[5][k] <= read_a && int'(macro_a_4) == k;
        select_b[5][k] <= read_b && int'(macro_b_4) == k;
        if (read_a && int'(macro_a_4) == k) begin
          read_address[k] <= {row_base_a_4, row_a};
        end else if (read_b && int'(macro_b_4) == k) begin
          read_address[k] <= {row_base_b_4, current_row};
        end
      end
    end
  end

  // Selects follow the macro latency
  always_ff @(posedge clock) begin
    if (reset) begin
      select_a[6] <= '0;
      select_b[6] <= '0;
      select_a[7] <= '0;
      select_b[7] <= '0;
    end else begin
      select_a[6] <= select_a[5];
      select_b[6] <= select_b[5];
      select_a[7] <= select_a[6];
      select_b[7] <= select_b[6];
    end
  end

  // Halves of the window, zero where not read
  logic [63:0] half_a;
  logic [63:0] half_b;

  always_ff @(posedge clock) begin
    logic [63:0] merge_a;
    logic [63:0] merge_b;
    merge_a = '0;
    merge_b = '0;
    for (int k = 0; k < MACROS_PER_SLICE; k++) begin
      merge_a = merge_a | (read_data[k] & {64{select_a[7][k]}});
      merge_b = merge_b | (read_data[k] & {64{select_b[7][k]}});
    end
    if (reset) begin
      half_a <= '0;
      half_b <= '0;
    end else begin
      half_a <= merge_a;
      half_b <= merge_b;
    end
  end

  // Rotation to the lane window
  logic [127:0] window;

  assign window = {half_b, half_a};

  always_ff @(posedge clock) begin
    if (reset) begin
      payload_9 <= '0;
    end else if (overhead_8) begin
      payload_9 <= {half_a, 16'h0000};
    end else begin
      payload_9 <= window[16*offset_8 +: 8*LANE_BYTES];
    end
  end

endmodule
