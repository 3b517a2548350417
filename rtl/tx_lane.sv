// ----------------------------------------------------------------------------
// tx_lane.sv
// Justification overhead insertion and lane output register
// ----------------------------------------------------------------------------

module tx_lane import gmp_pkg::*; (
  input  logic                    clock,
  input  logic                    reset,

  // Overhead of the next frame
  input  logic                    overhead_write,
  input  logic [6:0]              overhead_tributary,
  input  logic [CM_BITS-1:0]      overhead_cm,
  input  logic [13:0]             overhead_field,
  input  logic [7:0]              overhead_crc8,
  input  logic [CND_BITS-1:0]     overhead_cnd,
  input  logic [4:0]              overhead_crc5,
  output logic                    staged_valid,
  output logic [6:0]              staged_tributary,
  output logic [CM_BITS-1:0]      staged_cm,
  input  logic                    staged_discard,

  // Frame start at the rotation stage, and the Cm sent in this frame
  input  logic                    frame_start_8,
  input  logic                    first_frame,
  input  logic                    first_ready,
  input  logic [TRIBUTARIES-1:0]  held,
  output logic                    sent_valid,
  output logic [6:0]              sent_tributary,
  output logic [CM_BITS-1:0]      sent_cm,

  // Overhead stage
  input  logic                    valid_9,
  input  logic                    overhead_9,
  input  logic [1:0]              row_9,
  input  logic [4:0]              frame_9,
  input  logic [8*LANE_BYTES-1:0] payload_9,

  output logic [8*LANE_BYTES-1:0] lane_data);

  localparam int OVERHEAD_BITS = 14 + 8 + CND_BITS + 5;

  logic [OVERHEAD_BITS-1:0] staged;
  logic [OVERHEAD_BITS-1:0] active;
  logic [OVERHEAD_BITS-1:0] first;
  logic                     first_valid;
  logic [6:0]               first_tributary;
  logic [CM_BITS-1:0]       first_cm;
  logic                     first_held;
  logic                     first_repeat;

  // A multiframe start that comes before the frame 0 decisions of the ended
  // multiframe are made repeats the overhead of the latest frame 0, so that
  // the JC stays a decision of its own tributary and the distributor takes
  // the same Cm again.
  assign first_repeat = first_frame && !first_ready;

  // Staged overhead, taken at the frame start
  always_ff @(posedge clock) begin
    if (reset) begin
      staged_valid     <= 1'b0;
      staged_tributary <= '0;
      staged_cm        <= '0;
      staged           <= '0;
      active           <= '0;
      sent_valid       <= 1'b0;
      sent_tributary   <= '0;
      sent_cm          <= '0;
    end else if (frame_start_8) begin
      staged_valid <= 1'b0;
      staged       <= '0;
      if (first_repeat) begin
        active         <= first;
        sent_valid     <= first_valid;
        sent_tributary <= first_tributary;
        sent_cm        <= first_cm;
      end else begin
        active         <= staged;
        sent_valid     <= staged_valid;
        sent_tributary <= staged_tributary;
        sent_cm        <= staged_cm;
      end
    end else if (staged_discard) begin
      staged_valid <= 1'b0;
      staged       <= '0;
    end else if (overhead_write) begin
      staged_valid     <= 1'b1;
      staged_tributary <= overhead_tributary;
      staged_cm        <= overhead_cm;
      staged           <= {overhead_field, overhead_crc8, overhead_cnd, overhead_crc5};
    end
  end

  // Overhead of the latest frame 0
  // It is cleared while its tributary is held, because a held tributary
  // sends Cm 0 and is distributed with Cm 0.
  always_ff @(posedge clock) begin
    if (reset) begin
      first_held <= 1'b0;
    end else begin
      first_held <= first_valid && held[first_tributary];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      first           <= '0;
      first_valid     <= 1'b0;
      first_tributary <= '0;
      first_cm        <= '0;
    end else if (frame_start_8 && first_frame && first_ready) begin
      first           <= staged;
      first_valid     <= staged_valid;
      first_tributary <= staged_tributary;
      first_cm        <= staged_cm;
    end else if (first_held) begin
      first       <= '0;
      first_valid <= 1'b0;
      first_cm    <= '0;
    end
  end

  // Justification bytes
  logic [13:0]         field;
  logic [7:0]          crc8;
  logic [CND_BITS-1:0] cnd;
  logic [4:0]          crc5;
  logic [7:0]          jc [6];

  assign {field, crc8, cnd, crc5} = active;

  assign jc[0] = field[13:6];
  assign jc[1] = {field[5:0], 2'b00};
  assign jc[2] = crc8;
  assign jc[3] = {2'b00, cnd[10:5]};
  assign jc[4] = {3'b000, cnd[4:0]};
  assign jc[5] = {3'b000, crc5};

  // Columns 15 and 16 of each row
  logic [7:0] column_15;
  logic [7:0] column_16;

  always_comb begin
    case (row_9)
      2'd0: begin
        column_15 = jc[3];
        column_16 = jc[0];
      end
      2'd1: begin
        column_15 = jc[4];
        column_16 = jc[1];
      end
      2'd2: begin
        column_15 = jc[5];
        column_16 = jc[2];
      end
      default: begin
        column_15 = 8'h00;
        column_16 = {3'b000, frame_9};
      end
    endcase
  end

  // Output register
  always_ff @(posedge clock) begin
    if (reset || !valid_9) begin
      lane_data <= '0;
    end else if (overhead_9) begin
      lane_data <= {payload_9[8*LANE_BYTES-1:16], column_16, column_15};
    end else begin
      lane_data <= payload_9;
    end
  end

endmodule
