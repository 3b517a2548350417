// ----------------------------------------------------------------------------
// sync_cell.sv
// Flip-flop synchronizer chain without reset
// ----------------------------------------------------------------------------

module sync_cell #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // Chain
  // No reset, so that nothing but the next stage loads a stage.
  always_ff @(posedge clock) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
