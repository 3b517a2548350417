// ----------------------------------------------------------------------------
// fakeram7_128x64.sv
// Simulation model of the single-port state memory
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int ROWS = 128;

  logic [63:0] memory [ROWS];

  // Access
  // A write leaves the read data as it was. An unknown control or address makes every
  // row unknown, as a real access could write any of them.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      for (int row = 0; row < ROWS; row++) begin
        memory[row] <= 'x;
      end
    end
  end

endmodule
