// ----------------------------------------------------------------------------
// decision_unbounded.sv
// Decision latency assertion with a bound over the limit
// ----------------------------------------------------------------------------

module decision_unbounded (
  input logic clock,
  input logic reset,
  input logic sample,
  input logic ready);

  localparam int DECISION_BOUND = 20;

  int   since_sample;
  logic sampled;

  always_ff @(posedge clock) begin
    if (reset) begin
      sampled      <= 1'b0;
      since_sample <= 0;
    end else if (sample) begin
      sampled      <= 1'b1;
      since_sample <= 0;
    end else if (sampled) begin
      since_sample <= since_sample + 1;
      if (ready) begin
        sampled <= 1'b0;
        assert (since_sample <= DECISION_BOUND)
          else $error("Cm ready %0d cycles after the fill sample", since_sample);
      end
    end
  end

endmodule
