// ----------------------------------------------------------------------------
// tx_distributor.sv
// Transmit accumulators driven by the chosen Cm
// ----------------------------------------------------------------------------

module tx_distributor import gmp_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   multiframe_boundary,
  input  logic                   round_start_1,
  input  logic                   multiframe_first_1,
  input  logic [TRIBUTARIES-1:0] held,

  // Cm carried by each lane's overhead, taken when its last JC row enters the pipe
  input  logic                   sent_load,
  input  logic [SLICES-1:0]      sent_valid,
  input  logic [6:0]             sent_tributary [SLICES],
  input  logic [CM_BITS-1:0]     sent_cm        [SLICES],

  output logic [TRIBUTARIES-1:0] data_word,
  output logic [CM_BITS-1:0]     cm_sent [TRIBUTARIES]);

  // A sum of 952 or more wraps, which adds 72 modulo 1024.
  localparam logic [CM_BITS-1:0] WRAP_STEP = CM_BITS'((2 ** CM_BITS) - POSITIONS);

  logic [CM_BITS-1:0]   cm_current  [TRIBUTARIES];
  logic [CM_BITS-1:0]   accumulator [TRIBUTARIES];
  logic [CM_BITS-1:0]   accumulator_next [TRIBUTARIES];
  logic [TRIBUTARIES-1:0] wrap;

  // Cm for the next multiframe, from every lane in one cycle
  // A JC counts only once its third row, which holds the CRC-8, has entered
  // the pipe, so a multiframe start that cuts the frame earlier leaves the
  // tributary's Cm as it was. The Cm of each lane is written in the cycle of
  // that row, and a multiframe start in the same cycle takes it at once, so
  // every JC whose third row comes before the start sets the new multiframe.
  logic [TRIBUTARIES-1:0] written;
  logic [CM_BITS-1:0]     written_cm [TRIBUTARIES];

  always_comb begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      written[t]    = 1'b0;
      written_cm[t] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (sent_load && !held[t] && sent_valid[s] && sent_tributary[s] == 7'(t)) begin
          written[t]    = 1'b1;
          written_cm[t] = sent_cm[s];
        end
      end
    end
  end

  // A held tributary sends Cm 0, whether or not its new last slot carried a
  // decision in the first multiframe of a new map, so its entry is cleared
  // rather than left with the Cm of its old slots.
  always_ff @(posedge clock) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (reset || held[t]) begin
        cm_sent[t] <= '0;
      end else if (written[t]) begin
        cm_sent[t] <= written_cm[t];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        cm_current[t] <= '0;
      end
    end else if (multiframe_boundary) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        cm_current[t] <= written[t] ? written_cm[t] : cm_sent[t];
      end
    end
  end

  // Accumulators, all updated in the round start cycle
  always_comb begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      logic [CM_BITS-1:0] base;
      logic [CM_BITS:0]   sum;
      base    = multiframe_first_1 ? '0 : accumulator[t];
      sum     = {1'b0, base} + {1'b0, cm_current[t]};
      wrap[t] = (sum >= (CM_BITS+1)'(POSITIONS));
      accumulator_next[t] = wrap[t] ? sum[CM_BITS-1:0] + WRAP_STEP : sum[CM_BITS-1:0];
    end
  end

  // The new position is data exactly when the sum wrapped
  always_ff @(posedge clock) begin
    if (reset) begin
      data_word <= '0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        accumulator[t] <= '0;
      end
    end else if (round_start_1) begin
      accumulator <= accumulator_next;
      data_word   <= wrap;
    end
  end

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

  // Accumulator update checks
  // A multiframe start can load cm_current just after a round start, so the
  // data flag is compared with the Cm that the update used.
  int   expected [TRIBUTARIES];
  int   used_cm  [TRIBUTARIES];
  logic checking;
  logic updated;

  always_ff @(posedge clock) begin
    checking <= !reset;
    updated  <= round_start_1;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (round_start_1) begin
        expected[t] <= ((multiframe_first_1 ? 0 : int'(accumulator[t])) + int'(cm_current[t])) % POSITIONS;
        used_cm[t]  <= int'(cm_current[t]);
      end else begin
        expected[t] <= int'(accumulator[t]);
      end
      if (armed == ARMED_KEY && checking && !reset) begin
        assert (int'(accumulator[t]) == expected[t])
          else $error("accumulator %0d changed outside a round start or not as (acc + Cm) mod %0d", t, POSITIONS);
        if (updated) begin
          assert (int'(data_word[t]) == int'(int'(accumulator[t]) < used_cm[t]))
            else $error("data flag %0d differs from acc < Cm", t);
        end
      end
    end
  end

endmodule
