// ----------------------------------------------------------------------------
// rx_distributor.sv
// Receive GMP accumulators and data flags
// ----------------------------------------------------------------------------

module rx_distributor import gmp_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,
  input  logic [CM_BITS-1:0]     cm_next [TRIBUTARIES],
  input  logic                   multiframe_end,
  input  logic                   switch_now,
  input  logic [TRIBUTARIES-1:0] touched,
  input  logic                   round_start,
  output logic [TRIBUTARIES-1:0] data_flag
);

  logic [CM_BITS-1:0] cm_current  [TRIBUTARIES];
  logic [CM_BITS-1:0] accumulator [TRIBUTARIES];

  // ==========================================================================
  // Applied Cm
  // ==========================================================================

  always_ff @(posedge clock) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (reset || (switch_now && touched[t])) begin
        cm_current[t] <= '0;
      end else if (multiframe_end) begin
        cm_current[t] <= cm_next[t];
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Checks armed by the reset
  // A random start state sets a one-bit flag as often as not, so the checks wait
  // for a 32-bit key that only the reset writes.
  localparam logic [31:0] ARMED_KEY = 32'h6A09_E667;

  logic [31:0] armed;

  always_ff @(posedge clock) begin
    if (reset) begin
      armed <= ARMED_KEY;
    end
  end

  // Every accumulator updates in the round-start cycle. The new value has
  // wrapped exactly when it is below Cm, so the wrap is the data flag. The
  // accumulators clear in the last window of each multiframe, where a full
  // multiframe of 952 rounds has brought them back to zero already.
  for (genvar t = 0; t < TRIBUTARIES; t++) begin : tributary
    logic [CM_BITS-1:0] sum;
    logic [CM_BITS+1:0] reduced;

    assign sum     = accumulator[t] + cm_current[t];
    assign reduced = {2'b00, accumulator[t]} + {2'b00, cm_current[t]} - 12'(POSITIONS);

    always_ff @(posedge clock) begin
      if (reset || multiframe_end) begin
        accumulator[t] <= '0;
      end else if (round_start) begin
        accumulator[t] <= reduced[CM_BITS+1] ? sum : reduced[CM_BITS-1:0];
      end
      if (reset) begin
        data_flag[t] <= 1'b0;
      end else if (round_start) begin
        data_flag[t] <= !reduced[CM_BITS+1];
      end
    end

    // Update rule
    always @(posedge clock) begin
      if (armed == ARMED_KEY && !reset && !$past(reset)) begin
        if ($past(round_start)) begin
          updated_at_round_start : assert (32'(accumulator[t])
            == ((32'($past(accumulator[t])) + 32'($past(cm_current[t]))) % POSITIONS));
          flag_from_new_value : assert (data_flag[t] == (accumulator[t] < $past(cm_current[t])));
        end else if ($past(multiframe_end)) begin
          cleared_at_multiframe_end : assert (accumulator[t] == '0);
        end else begin
          held_between_rounds : assert (accumulator[t] == $past(accumulator[t])
                                        && data_flag[t] == $past(data_flag[t]));
        end
      end
    end
  end

endmodule
