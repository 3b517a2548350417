// ----------------------------------------------------------------------------
// impairment.sv
// Cm offset, freeze, corruption and overhead formation
// ----------------------------------------------------------------------------

module impairment import gmp_pkg::*, tx_state_pkg::*; (
  input  logic                       clock,
  input  logic                       reset,

  // Filter result
  input  logic                       base_valid,
  input  logic [1:0]                 base_lane,
  input  logic [6:0]                 base_tributary,
  input  logic                       base_held,
  input  logic [CM_BITS-1:0]         base_cm,
  input  logic [CND_BITS-1:0]        base_cnd,
  input  logic [POINTER_BITS-1:0]    base_fill,
  input  logic [INTEGRATOR_BITS-1:0] base_integrator,

  // Rows of the decided tributary
  input  logic [CM_BITS-1:0]         row_held_cm,
  input  logic [7:0]                 row_rate_count,
  input  logic [15:0]                row_underflows,
  input  logic [CND_BITS-1:0]        row_cnd_sent,
  input  logic                       row_offset_enable,
  input  logic                       row_freeze,
  input  logic                       row_corrupt_enable,
  input  logic [7:0]                 row_offset,
  input  logic [RATE_BITS-1:0]       row_rate,
  input  logic [13:0]                row_cm_mask,
  input  logic [7:0]                 row_crc_mask,

  // Overhead of the next frame
  output logic                       overhead_valid,
  output logic [1:0]                 overhead_lane,
  output logic [6:0]                 overhead_tributary,
  output logic [CM_BITS-1:0]         overhead_cm,
  output logic [13:0]                overhead_field,
  output logic [7:0]                 overhead_crc8,
  output logic [CND_BITS-1:0]        overhead_cnd,
  output logic [4:0]                 overhead_crc5,

  // New state row
  output logic                       state_write,
  output logic [63:0]                state_write_data);

  function automatic logic [7:0] reverse_bits(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7-i];
    end
    return reversed;
  endfunction

  function automatic logic [7:0] crc8(input logic [15:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [4:0] crc5(input logic [CND_BITS-1:0] data);
    logic [4:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = CND_BITS - 1; i >= 0; i--) begin
      feedback = crc[4] ^ data[i];
      crc      = {crc[3:0], 1'b0} ^ (feedback ? 5'h03 : 5'h00);
    end
    return crc;
  endfunction

  // Program fields
  logic signed [7:0] offset;
  logic              keeping;

  assign offset = $signed(row_offset);

  // The held Cm and CnD are written and kept together. A decision of a
  // map-change hold with neither enable set writes its Cm 0 and CnD 0, so a
  // freeze that begins during the hold holds that pair.
  assign keeping = row_offset_enable || row_freeze;

  // Offset sum and corruption choice
  logic                       valid_1;
  logic                       impaired_1;
  logic                       corrupt_1;
  logic signed [CM_BITS+1:0]  offset_sum_1;
  logic [CM_BITS-1:0]         cm_1;
  logic [CND_BITS-1:0]        cnd_1;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_1      <= 1'b0;
      impaired_1   <= 1'b0;
      corrupt_1    <= 1'b0;
      offset_sum_1 <= '0;
      cm_1         <= '0;
      cnd_1        <= '0;
    end else begin
      valid_1 <= base_valid;
      if (base_valid) begin
        impaired_1   <= (row_offset_enable || row_freeze) && !base_held;
        corrupt_1    <= row_corrupt_enable && !base_held && ({1'b0, reverse_bits(row_rate_count)} < row_rate);
        offset_sum_1 <= $signed({2'b00, row_held_cm}) + (row_offset_enable ? (CM_BITS+2)'(offset) : '0);
        cm_1         <= base_cm;
        cnd_1        <= base_cnd;
      end
    end
  end

  // Saturated Cm and held values
  logic                       valid_2;
  logic                       corrupt_2;
  logic [CM_BITS-1:0]         cm_2;
  logic [CND_BITS-1:0]        cnd_2;
  logic [CM_BITS-1:0]         held_cm_2;

  always_ff @(posedge clock) begin
    logic [CM_BITS-1:0] cm_offset;
    if (offset_sum_1 < 0) begin
      cm_offset = '0;
    end else if (offset_sum_1 > (CM_BITS+2)'(CM_MAX)) begin
      cm_offset = CM_BITS'(CM_MAX);
    end else begin
      cm_offset = offset_sum_1[CM_BITS-1:0];
    end
    if (reset) begin
      valid_2      <= 1'b0;
      corrupt_2    <= 1'b0;
      cm_2         <= '0;
      cnd_2        <= '0;
      held_cm_2    <= '0;
    end else begin
      valid_2 <= valid_1;
      if (valid_1) begin
        corrupt_2    <= corrupt_1;
        cm_2         <= impaired_1 ? cm_offset : cm_1;
        cnd_2        <= impaired_1 ? row_cnd_sent : cnd_1;
        held_cm_2    <= keeping ? row_held_cm : cm_1;
      end
    end
  end

  assign overhead_lane      = base_lane;
  assign overhead_tributary = base_tributary;

  // Justification bytes after the CRC
  logic [13:0] field;
  logic [7:0]  crc8_value;
  logic [4:0]  crc5_value;
  logic [13:0] field_sent;
  logic [7:0]  crc8_sent;
  logic [63:0] state_write_row;

  assign field      = {4'b0000, cm_2};
  assign crc8_value = crc8({field, 2'b00});
  assign crc5_value = crc5(cnd_2);
  assign field_sent = field ^ (corrupt_2 ? row_cm_mask : 14'h0000);
  assign crc8_sent  = crc8_value ^ (corrupt_2 ? row_crc_mask : 8'h00);

  always_ff @(posedge clock) begin
    if (reset) begin
      overhead_valid     <= 1'b0;
      overhead_cm        <= '0;
      state_write        <= 1'b0;
      state_write_row    <= '0;
      overhead_field     <= '0;
      overhead_crc8      <= '0;
      overhead_cnd       <= '0;
      overhead_crc5      <= '0;
    end else begin
      overhead_valid <= valid_2;
      state_write    <= valid_2;
      if (valid_2) begin
        overhead_cm        <= cm_2;
        overhead_field     <= field_sent;
        overhead_crc8      <= crc8_sent;
        overhead_cnd       <= cnd_2;
        overhead_crc5      <= crc5_value;
        state_write_row    <= '0;
        state_write_row[INTEGRATOR_LOW +: INTEGRATOR_BITS] <= base_integrator;
        state_write_row[HELD_CM_LOW +: CM_BITS]            <= held_cm_2;
        state_write_row[RATE_COUNT_LOW +: 8]               <= row_rate_count + 1'b1;
        state_write_row[UNDERFLOW_LOW +: 16]               <= row_underflows;
        state_write_row[CND_SENT_LOW +: CND_BITS]          <= keeping ? row_cnd_sent : cnd_2;
        state_write_row[FILL_LOW +: POINTER_BITS]          <= base_fill;
      end
    end
  end

  assign state_write_data = state_write_row & STATE_FIELDS;

endmodule
