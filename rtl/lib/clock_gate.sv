// ----------------------------------------------------------------------------
// clock_gate.sv
// Integrated clock gate cell of the kit
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Gate cell
  // Instanced directly because its enable latch must stay whole for timing and simulation.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
