// ----------------------------------------------------------------------------
// clock_mux.sv
// Clock root select between functional and scan clocks
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock
);

  // Select
  // test_mode is static in each mode, so the select needs no glitch protection.
  assign clock = test_mode ? clock_test : clock_functional;

endmodule
