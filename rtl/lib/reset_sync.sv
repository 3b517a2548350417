// ----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, asynchronous assertion, synchronous release
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset
);

  logic [STAGES-1:0] stage;

  // Chain
  // These are the only registers with an asynchronous reset.
  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage <= '1;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b0};
    end
  end

  assign reset = stage[STAGES-1];

endmodule
