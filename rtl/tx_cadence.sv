// ----------------------------------------------------------------------------
// tx_cadence.sv
// Marker alignment and even spread of transmit words
// ----------------------------------------------------------------------------

module tx_cadence import gmp_pkg::*; (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   tx_multiframe_start,
  output logic                   word_valid,
  output logic                   restart,
  output logic [PERIOD_BITS-1:0] marker_period,
  output logic                   marker_period_good,
  output logic                   period_alarm_toggle);

  // The start count places the first word of each multiframe at the port
  // exactly TX_LATENCY cycles after the marker cycle: two cycles reach the
  // counter, and twelve more carry a word from this unit to tx_data.
  localparam int PIPELINE_CYCLES = 12;
  localparam int START_COUNT     = TX_LATENCY - 2 - PIPELINE_CYCLES;
  localparam logic [PERIOD_BITS-1:0] PERIOD_LIMIT = '1;
  localparam logic [PERIOD_BITS:0]   WORDS        = (PERIOD_BITS+1)'(MULTIFRAME_CYCLES);

  logic                   marker;
  logic                   marker_seen;
  logic [PERIOD_BITS-1:0] count;
  logic [5:0]             start_delay;
  logic                   start_pending;
  logic [PERIOD_BITS-1:0] period_next;
  logic                   running;
  logic [PERIOD_BITS-1:0] accumulator;
  logic [PERIOD_BITS:0]   surplus;

  logic                   period_ok;
  logic                   timeout;
  logic                   period_alarm_event;
  logic                   period_alarm_flip;
  logic                   period_alarm_hold;
  logic [PERIOD_BITS-1:0] sum;
  logic [PERIOD_BITS+1:0] wrapped;

  // Marker port register
  always_ff @(posedge clock) begin
    if (reset) begin
      marker <= 1'b0;
    end else begin
      marker <= tx_multiframe_start;
    end
  end

  // Period measurement
  assign period_ok = marker_seen && (count >= PERIOD_BITS'(MULTIFRAME_CYCLES)) && (count != PERIOD_LIMIT);
  assign timeout   = !marker && (count == PERIOD_LIMIT - 1'b1);

  // Period alarm: a bad period at a marker, or no marker before the limit.
  // A flipped toggle holds for two cycles, which span a clk_cfg edge; an
  // event inside the hold merges into the last flip.
  assign period_alarm_event = marker ? marker_seen && !period_ok : count != PERIOD_LIMIT && timeout;
  assign period_alarm_flip  = period_alarm_event && !period_alarm_hold;

  always_ff @(posedge clock) begin
    if (reset) begin
      period_alarm_toggle <= 1'b0;
      period_alarm_hold   <= 1'b0;
    end else begin
      period_alarm_hold <= period_alarm_flip;
      if (period_alarm_flip) begin
        period_alarm_toggle <= !period_alarm_toggle;
      end
    end
  end

  // Hold check: the toggle inverts only after two cycles at its last value
  period_alarm_held: assert property (@(posedge clock) disable iff (reset)
    period_alarm_toggle != $past(period_alarm_toggle)
    |-> $past(period_alarm_toggle) == $past(period_alarm_toggle, 2));

  always_ff @(posedge clock) begin
    if (reset) begin
      marker_seen         <= 1'b0;
      count               <= '0;
      marker_period       <= '0;
      marker_period_good  <= 1'b0;
      period_next         <= '0;
    end else if (marker) begin
      marker_seen <= 1'b1;
      count       <= PERIOD_BITS'(1);
      if (marker_seen) begin
        marker_period      <= count;
        marker_period_good <= period_ok;
        period_next        <= count;
      end
    end else if (count != PERIOD_LIMIT) begin
      count <= count + 1'b1;
      if (timeout) begin
        marker_period_good <= 1'b0;
      end
    end
  end

  // Start of each multiframe
  always_ff @(posedge clock) begin
    if (reset) begin
      start_pending <= 1'b0;
      start_delay   <= '0;
    end else if (marker && marker_seen && period_ok) begin
      start_pending <= 1'b1;
      start_delay   <= 6'(START_COUNT);
    end else if (marker || timeout) begin
      start_pending <= 1'b0;
    end else if (start_pending) begin
      start_delay <= start_delay - 1'b1;
      if (start_delay == '0) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Even spread
  assign sum     = accumulator + WORDS[PERIOD_BITS-1:0];
  assign wrapped = {2'b00, accumulator} + {surplus[PERIOD_BITS], surplus};

  always_ff @(posedge clock) begin
    if (reset) begin
      running     <= 1'b0;
      accumulator <= '0;
      surplus     <= '0;
      word_valid  <= 1'b0;
      restart     <= 1'b0;
    end else if (start_pending && start_delay == '0) begin
      running     <= 1'b1;
      accumulator <= '0;
      surplus     <= WORDS - {1'b0, period_next};
      word_valid  <= 1'b1;
      restart     <= 1'b1;
    end else if ((marker && !(marker_seen && period_ok)) || timeout) begin
      running    <= 1'b0;
      word_valid <= 1'b0;
      restart    <= 1'b0;
    end else if (running) begin
      restart <= 1'b0;
      if (!wrapped[PERIOD_BITS+1]) begin
        accumulator <= wrapped[PERIOD_BITS-1:0];
        word_valid  <= 1'b1;
      end else begin
        accumulator <= sum;
        word_valid  <= 1'b0;
      end
    end else begin
      word_valid <= 1'b0;
      restart    <= 1'b0;
    end
  end

endmodule
