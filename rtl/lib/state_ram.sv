// ----------------------------------------------------------------------------
// state_ram.sv
// Single-port state macro with its registers
// ----------------------------------------------------------------------------

module state_ram #(
  parameter logic [63:0] USED_BITS = '1
) (
  input  logic        clock,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_falling;
  logic        write_enable_falling;
  logic [6:0]  address_falling;
  logic [63:0] write_data_falling;
  logic [63:0] read_data_rising;
  logic [63:0] macro_read_data;

  // Macro input registers
  // Capture on the falling edge to give every macro pin half a period of hold margin.
  always_ff @(negedge clock) begin
    enable_falling       <= enable;
    write_enable_falling <= write_enable;
    address_falling      <= address;
    write_data_falling   <= write_data;
  end

  // Macro
  // Data pins of unused bits are tied to 0, so their registers have no reader
  // and synthesis leaves them out.
  fakeram7_128x64 u_macro (
    .clk     (clock),
    .ce_in   (enable_falling),
    .we_in   (write_enable_falling),
    .addr_in (address_falling),
    .wd_in   (write_data_falling & USED_BITS),
    .rd_out  (macro_read_data)
  );

  // Read output register
  always_ff @(posedge clock) begin
    read_data_rising <= macro_read_data;
  end

  assign read_data = read_data_rising & USED_BITS;

endmodule
