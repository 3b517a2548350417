// ----------------------------------------------------------------------------
// store_ram.sv
// Two-clock masked register file macro with its registers
// ----------------------------------------------------------------------------

module store_ram #(
  parameter logic [63:0] USED_BITS = '1
) (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_byte_enable,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_enable_falling;
  logic [6:0]  write_address_falling;
  logic [63:0] write_data_falling;
  logic [7:0]  write_byte_enable_falling;
  logic        read_enable_falling;
  logic [6:0]  read_address_falling;
  logic [63:0] write_mask;
  logic [63:0] read_data_rising;
  logic [63:0] macro_read_data;

  // Write input registers
  // Capture on the falling edge to give every macro pin half a period of hold margin.
  always_ff @(negedge write_clock) begin
    write_enable_falling      <= write_enable;
    write_address_falling     <= write_address;
    write_data_falling        <= write_data;
    write_byte_enable_falling <= write_byte_enable;
  end

  // Read input registers
  always_ff @(negedge read_clock) begin
    read_enable_falling  <= read_enable;
    read_address_falling <= read_address;
  end

  // Byte enables to bit mask
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_mask[8*i +: 8] = {8{write_byte_enable_falling[i]}};
    end
  end

  // Macro
  // Data and mask pins of unused bits are tied to 0, so their registers have
  // no reader and synthesis leaves them out.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable_falling),
    .wen_in    (write_enable_falling),
    .raddr_in  (read_address_falling),
    .waddr_in  (write_address_falling),
    .wdata_in  (write_data_falling & USED_BITS),
    .wmask_in  (write_mask & USED_BITS),
    .rdata_out (macro_read_data)
  );

  // Read output register
  always_ff @(posedge read_clock) begin
    read_data_rising <= macro_read_data;
  end

  assign read_data = read_data_rising & USED_BITS;

endmodule
