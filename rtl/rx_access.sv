// ----------------------------------------------------------------------------
// rx_access.sv
// Receive register reads over the toggle handshake
// ----------------------------------------------------------------------------

module rx_access import gmp_pkg::*; (
  input  logic        clock,
  input  logic        reset,
  input  logic        ready,
  input  logic        access_request_toggle,
  input  logic [10:2] access_address,
  output logic        access_done_toggle,
  output logic [RECEIVE_READ_BITS-1:0] access_read_data,
  output logic        history_request,
  output logic        counter_request,
  output logic [6:0]  access_row,
  input  logic        history_valid,
  input  logic [54:0] history_data,
  input  logic        counter_valid,
  input  logic [15:0] counter_data
);

  // Register offsets within a tributary's 16 bytes
  localparam logic [1:0] FIELD_JC          = 2'd0;
  localparam logic [1:0] FIELD_CRC8_ERRORS = 2'd1;
  localparam logic [1:0] FIELD_CRC5_ERRORS = 2'd2;

  logic       request_sync;
  logic       request_seen;
  logic [1:0] field;

  sync_cell #(.WIDTH(1), .STAGES(2)) request_synchronizer (
    .clock (clock),
    .d     (access_request_toggle),
    .q     (request_sync));

  // While in reset every request completes at once, so that none is left
  // open when the reset ends.
  always_ff @(posedge clock) begin
    if (reset) begin
      request_seen       <= request_sync;
      access_done_toggle <= request_sync;
      history_request    <= 1'b0;
      counter_request    <= 1'b0;
      access_row         <= '0;
      field              <= '0;
      access_read_data   <= '0;
    end else if (history_request || counter_request) begin
      if (history_request && history_valid) begin
        history_request    <= 1'b0;
        access_done_toggle <= !access_done_toggle;
        case (field)
          FIELD_JC:          access_read_data <= history_data[22:0];
          FIELD_CRC8_ERRORS: access_read_data <= RECEIVE_READ_BITS'(history_data[38:23]);
          FIELD_CRC5_ERRORS: access_read_data <= RECEIVE_READ_BITS'(history_data[54:39]);
          default:           access_read_data <= '0;
        endcase
      end
      if (counter_request && counter_valid) begin
        counter_request    <= 1'b0;
        access_done_toggle <= !access_done_toggle;
        access_read_data   <= RECEIVE_READ_BITS'(counter_data);
      end
    end else if (ready && request_sync != request_seen) begin
      request_seen <= request_sync;
      access_row   <= access_address[10:4];
      field        <= access_address[3:2];
      if (access_address[10:4] >= 7'(TRIBUTARIES)) begin
        access_done_toggle <= !access_done_toggle;
        access_read_data   <= '0;
      end else if (access_address[3:2] == 2'd3) begin
        counter_request <= 1'b1;
      end else begin
        history_request <= 1'b1;
      end
    end
  end

endmodule
