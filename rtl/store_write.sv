// ----------------------------------------------------------------------------
// store_write.sv
// Lane to store routing, byte rotation and masks
// ----------------------------------------------------------------------------

module store_write import gmp_pkg::*; (
  input  logic        clock,
  input  logic        reset,
  input  logic [79:0] lane_data,
  input  logic        event_valid,
  input  logic        block_start,
  input  logic        row_start,
  input  logic [2:0]  phase,
  input  logic [4:0]  slot,
  input  logic        block_write,
  input  logic [3:0]  block_address,
  output logic        store_write_enable      [MACROS_PER_SLICE],
  output logic [6:0]  store_write_address     [MACROS_PER_SLICE],
  output logic [63:0] store_write_data        [MACROS_PER_SLICE],
  output logic [7:0]  store_write_byte_enable [MACROS_PER_SLICE]
);

  // Delay from lane registers to the block look-up stage
  localparam int DATA_DELAY = 3;

  // ==========================================================================
  // Data alignment
  // ==========================================================================

  logic [79:0] window;

  rx_delay #(.WIDTH(80), .STAGES(DATA_DELAY)) data_delay (
    .clock (clock),
    .reset (1'b0),
    .d     (lane_data),
    .q     (window));

  // ==========================================================================
  // Half-slot plan
  // ==========================================================================

  // Every window holds two half-slots: A in the first 8 - r bytes and B in
  // the remaining r + 2, with r = (10 c - 2) mod 8 the byte lane of byte 0.
  // A belongs to a new block only in phase 5, B whenever a block starts.
  logic       current_write;
  logic [3:0] current_address;
  logic [4:0] current_slot;

  logic       a_new;
  logic       a_half;
  logic       a_write;
  logic [3:0] a_address;
  logic [5:0] a_index;
  logic       b_write;
  logic [3:0] b_address;
  logic [5:0] b_index;

  assign a_new     = block_start && phase == 3'd5;
  assign a_half    = phase == 3'd0 || phase == 3'd1 || phase == 3'd3 || phase == 3'd6;
  assign a_write   = event_valid && !row_start && (a_new ? block_write : current_write);
  assign a_address = a_new ? block_address : current_address;
  assign a_index   = {(a_new ? slot : current_slot), a_half};
  assign b_write   = event_valid && (block_start ? block_write : current_write);
  assign b_address = block_start ? block_address : current_address;
  assign b_index   = {(block_start ? slot : current_slot), !a_half};

  always_ff @(posedge clock) begin
    if (reset) begin
      current_write <= 1'b0;
    end else if (block_start) begin
      current_write <= block_write;
    end
    if (block_start) begin
      current_address <= block_address;
      current_slot    <= slot;
    end
  end

  // ==========================================================================
  // Transport registers
  // ==========================================================================

  logic [79:0] transport_data;
  logic [1:0]  transport_step;
  logic        transport_a_write;
  logic [2:0]  transport_a_macro;
  logic [6:0]  transport_a_row;
  logic        transport_b_write;
  logic [2:0]  transport_b_macro;
  logic [6:0]  transport_b_row;

  // Half-slot x is in macro x mod 5, rows 16 (x div 5) onward.
  always_ff @(posedge clock) begin
    if (reset) begin
      transport_a_write <= 1'b0;
      transport_b_write <= 1'b0;
    end else begin
      transport_a_write <= a_write;
      transport_b_write <= b_write;
    end
    transport_data    <= window;
    transport_step    <= phase[1:0] - 2'd1;
    transport_a_macro <= 3'(a_index % 6'd5);
    transport_a_row   <= {3'(a_index / 6'd5), a_address};
    transport_b_macro <= 3'(b_index % 6'd5);
    transport_b_row   <= {3'(b_index / 6'd5), b_address};
  end

  // ==========================================================================
  // Rotation and masks
  // ==========================================================================

  // Lanes r and r + 1 take bytes 0 and 1 for half A but bytes 8 and 9 for
  // half B, so the two halves get separate rotations.
  logic [7:0] transport_bytes [10];
  logic [7:0] a_bytes [8];
  logic [7:0] b_bytes [8];
  logic [7:0] a_mask;
  logic [7:0] b_mask;
  logic [2:0] rotation;

  assign rotation = {transport_step, 1'b0};
  assign a_mask   = 8'hFF << rotation;
  assign b_mask   = ~(8'hFC << rotation);

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      transport_bytes[i] = transport_data[8 * i +: 8];
    end
  end

  always_comb begin
    logic [2:0] source;
    for (int lane = 0; lane < 8; lane++) begin
      source        = 3'(lane) - rotation;
      a_bytes[lane] = transport_bytes[4'(source)];
      b_bytes[lane] = a_bytes[lane];
      if (source == 3'd0) begin
        b_bytes[lane] = transport_bytes[8];
      end else if (source == 3'd1) begin
        b_bytes[lane] = transport_bytes[9];
      end
    end
  end

  // ==========================================================================
  // Store registers
  // ==========================================================================

  for (genvar k = 0; k < MACROS_PER_SLICE; k++) begin : macro
    logic a_select;
    logic b_select;

    assign a_select = transport_a_write && transport_a_macro == 3'(k);
    assign b_select = transport_b_write && transport_b_macro == 3'(k);

    always_ff @(posedge clock) begin
      if (reset) begin
        store_write_enable[k]      <= 1'b0;
        store_write_address[k]     <= '0;
        store_write_byte_enable[k] <= '0;
      end else begin
        store_write_enable[k]      <= a_select || b_select;
        store_write_address[k]     <= a_select ? transport_a_row : transport_b_row;
        store_write_byte_enable[k] <= a_select ? a_mask : (b_select ? b_mask : 8'h00);
      end
      for (int lane = 0; lane < 8; lane++) begin
        store_write_data[k][8 * lane +: 8] <= a_select ? a_bytes[lane] : b_bytes[lane];
      end
    end
  end

endmodule
