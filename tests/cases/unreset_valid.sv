// ----------------------------------------------------------------------------
// unreset_valid.sv
// Port stand-in whose tx_valid register has no reset
// ----------------------------------------------------------------------------

module gmp_port (
  input  logic         clk_tx,
  input  logic         clk_rx,
  input  logic         clk_scan,
  input  logic         rst_tx_n,
  input  logic         rst_rx_n,
  input  logic         rst_cfg_n,
  input  logic [319:0] rx_data,
  input  logic         rx_valid,
  input  logic [3:0]   rx_frame_start,
  output logic [319:0] tx_data,
  output logic         tx_valid,
  input  logic         tx_multiframe_start,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [12:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [12:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         cfg_phase,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode);

  // Transmit valid keeps its start value, which is unknown.
  always_ff @(posedge clk_tx) begin
    tx_valid <= tx_valid;
  end

  assign tx_data        = '0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready  = 1'b0;
  assign s_axil_bvalid  = 1'b0;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_arready = 1'b0;
  assign s_axil_rvalid  = 1'b0;
  assign s_axil_rdata   = '0;
  assign s_axil_rresp   = 2'b00;
  assign cfg_phase      = 1'b0;
  assign scan_out       = '0;

endmodule
