// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the two-clock register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int ROWS = 128;

  logic [63:0] memory [ROWS];

  // Masked write
  // An unknown enable or address makes every row unknown, as a real write could hit any.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < ROWS; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // Read
  // Data changes only after a read edge and holds until the next read.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
