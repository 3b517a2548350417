// ----------------------------------------------------------------------------
// tx_state_pkg.sv
// Row layouts of the transmit state memories
// ----------------------------------------------------------------------------

package tx_state_pkg;

  // Transmit state row, one per tributary
  localparam int INTEGRATOR_LOW = 0;
  localparam int INTEGRATOR_BITS = 12;
  localparam int HELD_CM_LOW    = 12;
  localparam int RATE_COUNT_LOW = 22;
  localparam int UNDERFLOW_LOW  = 30;
  localparam int CND_SENT_LOW   = 46;
  localparam int FILL_LOW       = 57;

  // Set when the latest decision was made in a map-change hold. That decision
  // sent CnD 0 and left the CnD field holding the held CnD.
  localparam int HOLD_DECISION  = 62;

  // Impairment program row, the two register images
  localparam int OFFSET_ENABLE  = 0;
  localparam int FREEZE         = 1;
  localparam int CORRUPT_ENABLE = 2;
  localparam int OFFSET_LOW     = 8;
  localparam int RATE_LOW       = 16;
  localparam int RATE_BITS      = 9;
  localparam int CM_MASK_LOW    = 32;
  localparam int CRC_MASK_LOW   = 46;

  // Underflows awaiting a flush, per tributary
  localparam int PENDING_BITS = 5;

  // Used bits of each register image
  localparam logic [31:0] LOW_FIELDS  = 32'h01FF_FF07;
  localparam logic [31:0] HIGH_FIELDS = 32'h003F_FFFF;

  // Used bits of each row, the decision's fields and the whole state row
  localparam logic [63:0] STATE_FIELDS     = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] STATE_ROW_FIELDS = STATE_FIELDS | (64'd1 << HOLD_DECISION);
  localparam logic [63:0] PROGRAM_FIELDS   = {HIGH_FIELDS, LOW_FIELDS};

  // Write data bits that either register image uses
  localparam int ACCESS_WRITE_BITS = $clog2({1'b0, LOW_FIELDS | HIGH_FIELDS} + 33'd1);

endpackage
