// ----------------------------------------------------------------------------
// gmp_port.sv
// GMP demapper, elastic store and impaired remapper
// ----------------------------------------------------------------------------

module gmp_port import gmp_pkg::*, tx_state_pkg::ACCESS_WRITE_BITS; (
  input  logic                clk_tx,
  input  logic                clk_rx,
  input  logic                clk_scan,
  input  logic                rst_tx_n,
  input  logic                rst_rx_n,
  input  logic                rst_cfg_n,

  // Receive
  input  logic [BUS_BITS-1:0] rx_data,
  input  logic                rx_valid,
  input  logic [SLICES-1:0]   rx_frame_start,

  // Transmit
  output logic [BUS_BITS-1:0] tx_data,
  output logic                tx_valid,
  input  logic                tx_multiframe_start,

  // Configuration
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [12:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [12:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                cfg_phase,

  // Test
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  input  logic                scan_en,
  input  logic                test_mode
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic clock_tx;
  logic clock_rx;
  logic clock_cfg;
  logic rx_reset;
  logic tx_reset;
  logic cfg_reset;
  logic tx_reset_in_rx;
  logic rx_reset_in_tx;
  logic rx_reset_in_cfg;
  logic tx_reset_in_cfg;
  logic power_on_cfg;

  // Store ports
  logic        store_write_enable      [STORE_MACROS];
  logic [6:0]  store_write_address     [STORE_MACROS];
  logic [63:0] store_write_data        [STORE_MACROS];
  logic [7:0]  store_write_byte_enable [STORE_MACROS];
  logic        store_read_enable       [STORE_MACROS];
  logic [6:0]  store_read_address      [STORE_MACROS];
  logic [63:0] store_read_data         [STORE_MACROS];

  // Context ports
  logic        context_write_enable;
  logic [6:0]  context_write_address;
  logic [63:0] context_write_data;
  logic [7:0]  context_write_byte_enable;
  logic        context_read_enable;
  logic [6:0]  context_read_address;
  logic [63:0] context_read_data;

  // Pointers
  logic [POINTER_BITS-1:0] write_pointer_gray      [TRIBUTARIES];
  logic [POINTER_BITS-1:0] write_pointer_gray_sync [TRIBUTARIES];
  logic [POINTER_BITS-1:0] read_pointer_gray       [TRIBUTARIES];
  logic [POINTER_BITS-1:0] read_pointer_gray_sync  [TRIBUTARIES];
  logic [2:0]              multiframe_count_gray;
  logic [2:0]              multiframe_count_gray_sync;
  logic                    map_retake;
  logic                    map_retake_sync;

  // Committed map
  logic [7:0]             committed_slot_map [SLOTS];
  logic [TRIBUTARIES-1:0] committed_pass_through;
  logic                   map_request_toggle;
  logic                   release_toggle;
  logic                   receive_map_taken_toggle;
  logic                   transmit_map_taken_toggle;

  // Register access
  logic        receive_access_request_toggle;
  logic [10:2] receive_access_address;
  logic        receive_access_done_toggle;
  logic [RECEIVE_READ_BITS-1:0] receive_access_read_data;
  logic        transmit_access_request;
  logic        transmit_access_write;
  logic [10:2] transmit_access_address;
  logic [ACCESS_WRITE_BITS-1:0] transmit_access_write_data;
  logic [3:0]  transmit_access_write_strobe;
  logic        transmit_access_done;
  logic [TRANSMIT_READ_BITS-1:0] transmit_access_read_data;

  // Status
  logic                   receive_ready;
  logic [SLICES-1:0]      lane_locked;
  logic                   slices_aligned;
  logic                   lock_lost_toggle;
  logic                   misalignment_toggle;
  logic                   transmit_ready;
  logic [PERIOD_BITS-1:0] marker_period;
  logic                   marker_period_good;
  logic                   period_alarm_toggle;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  clock_reset u_clock_reset (
    .clk_tx          (clk_tx),
    .clk_rx          (clk_rx),
    .clk_scan        (clk_scan),
    .rst_tx_n        (rst_tx_n),
    .rst_rx_n        (rst_rx_n),
    .rst_cfg_n       (rst_cfg_n),
    .test_mode       (test_mode),
    .clock_tx        (clock_tx),
    .clock_rx        (clock_rx),
    .clock_cfg       (clock_cfg),
    .cfg_phase       (cfg_phase),
    .rx_reset        (rx_reset),
    .tx_reset        (tx_reset),
    .cfg_reset       (cfg_reset),
    .tx_reset_in_rx  (tx_reset_in_rx),
    .rx_reset_in_tx  (rx_reset_in_tx),
    .rx_reset_in_cfg (rx_reset_in_cfg),
    .tx_reset_in_cfg (tx_reset_in_cfg),
    .power_on_cfg    (power_on_cfg)
  );

  // ==========================================================================
  // Receive side
  // ==========================================================================

  receive_side u_receive_side (
    .clock                     (clock_rx),
    .reset                     (rx_reset),
    .transmit_reset            (tx_reset_in_rx),
    .transmit_map_pending      (map_retake_sync),
    .rx_data                   (rx_data),
    .rx_valid                  (rx_valid),
    .rx_frame_start            (rx_frame_start),
    .store_write_enable        (store_write_enable),
    .store_write_address       (store_write_address),
    .store_write_data          (store_write_data),
    .store_write_byte_enable   (store_write_byte_enable),
    .context_write_enable      (context_write_enable),
    .context_write_address     (context_write_address),
    .context_write_data        (context_write_data),
    .context_write_byte_enable (context_write_byte_enable),
    .multiframe_count_gray     (multiframe_count_gray),
    .write_pointer_gray        (write_pointer_gray),
    .read_pointer_gray_sync    (read_pointer_gray_sync),
    .map_request_toggle        (map_request_toggle),
    .committed_slot_map        (committed_slot_map),
    .map_taken_toggle          (receive_map_taken_toggle),
    .release_toggle            (release_toggle),
    .access_request_toggle     (receive_access_request_toggle),
    .access_address            (receive_access_address),
    .access_done_toggle        (receive_access_done_toggle),
    .access_read_data          (receive_access_read_data),
    .ready                     (receive_ready),
    .lane_locked               (lane_locked),
    .slices_aligned            (slices_aligned),
    .lock_lost_toggle          (lock_lost_toggle),
    .misalignment_toggle       (misalignment_toggle)
  );

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  transmit_side u_transmit_side (
    .clock                      (clock_tx),
    .reset                      (tx_reset),
    .receive_reset              (rx_reset_in_tx),
    .tx_multiframe_start        (tx_multiframe_start),
    .tx_data                    (tx_data),
    .tx_valid                   (tx_valid),
    .store_read_enable          (store_read_enable),
    .store_read_address         (store_read_address),
    .store_read_data            (store_read_data),
    .context_read_enable        (context_read_enable),
    .context_read_address       (context_read_address),
    .context_read_data          (context_read_data),
    .multiframe_count_gray_sync (multiframe_count_gray_sync),
    .read_pointer_gray          (read_pointer_gray),
    .write_pointer_gray_sync    (write_pointer_gray_sync),
    .map_request_toggle         (map_request_toggle),
    .committed_slot_map         (committed_slot_map),
    .committed_pass_through     (committed_pass_through),
    .map_taken_toggle           (transmit_map_taken_toggle),
    .map_retake                 (map_retake),
    .release_toggle             (release_toggle),
    .access_request             (transmit_access_request),
    .access_write               (transmit_access_write),
    .access_address             (transmit_access_address),
    .access_write_data          (transmit_access_write_data),
    .access_write_strobe        (transmit_access_write_strobe),
    .access_done                (transmit_access_done),
    .access_read_data           (transmit_access_read_data),
    .ready                      (transmit_ready),
    .marker_period              (marker_period),
    .marker_period_good         (marker_period_good),
    .period_alarm_toggle        (period_alarm_toggle)
  );

  // ==========================================================================
  // Elastic store, macro m = 5 * slice + k
  // ==========================================================================

  for (genvar m = 0; m < STORE_MACROS; m++) begin : store
    store_ram u_store_ram (
      .write_clock       (clock_rx),
      .write_enable      (store_write_enable[m]),
      .write_address     (store_write_address[m]),
      .write_data        (store_write_data[m]),
      .write_byte_enable (store_write_byte_enable[m]),
      .read_clock        (clock_tx),
      .read_enable       (store_read_enable[m]),
      .read_address      (store_read_address[m]),
      .read_data         (store_read_data[m])
    );
  end

  // ==========================================================================
  // Received Cm and CnD to transmit
  // ==========================================================================

  store_ram #(
    .USED_BITS (CONTEXT_ROW_BITS)
  ) u_context_ram (
    .write_clock       (clock_rx),
    .write_enable      (context_write_enable),
    .write_address     (context_write_address),
    .write_data        (context_write_data),
    .write_byte_enable (context_write_byte_enable),
    .read_clock        (clock_tx),
    .read_enable       (context_read_enable),
    .read_address      (context_read_address),
    .read_data         (context_read_data)
  );

  // ==========================================================================
  // Pointer crossings
  // ==========================================================================

  pointer_sync u_pointer_sync (
    .transmit_clock             (clock_tx),
    .receive_clock              (clock_rx),
    .write_pointer_gray         (write_pointer_gray),
    .write_pointer_gray_sync    (write_pointer_gray_sync),
    .read_pointer_gray          (read_pointer_gray),
    .read_pointer_gray_sync     (read_pointer_gray_sync),
    .multiframe_count_gray      (multiframe_count_gray),
    .multiframe_count_gray_sync (multiframe_count_gray_sync),
    .map_retake                 (map_retake),
    .map_retake_sync            (map_retake_sync)
  );

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  config_regs u_config_regs (
    .clock                         (clock_cfg),
    .reset                         (cfg_reset),
    .power_on                      (power_on_cfg),
    .receive_reset                 (rx_reset_in_cfg),
    .transmit_reset                (tx_reset_in_cfg),
    .s_axil_awvalid                (s_axil_awvalid),
    .s_axil_awready                (s_axil_awready),
    .s_axil_awaddr                 (s_axil_awaddr),
    .s_axil_wvalid                 (s_axil_wvalid),
    .s_axil_wready                 (s_axil_wready),
    .s_axil_wdata                  (s_axil_wdata),
    .s_axil_wstrb                  (s_axil_wstrb),
    .s_axil_bvalid                 (s_axil_bvalid),
    .s_axil_bready                 (s_axil_bready),
    .s_axil_bresp                  (s_axil_bresp),
    .s_axil_arvalid                (s_axil_arvalid),
    .s_axil_arready                (s_axil_arready),
    .s_axil_araddr                 (s_axil_araddr),
    .s_axil_rvalid                 (s_axil_rvalid),
    .s_axil_rready                 (s_axil_rready),
    .s_axil_rdata                  (s_axil_rdata),
    .s_axil_rresp                  (s_axil_rresp),
    .committed_slot_map            (committed_slot_map),
    .committed_pass_through        (committed_pass_through),
    .map_request_toggle            (map_request_toggle),
    .release_toggle                (release_toggle),
    .receive_map_taken_toggle      (receive_map_taken_toggle),
    .transmit_map_taken_toggle     (transmit_map_taken_toggle),
    .receive_access_request_toggle (receive_access_request_toggle),
    .receive_access_address        (receive_access_address),
    .receive_access_done_toggle    (receive_access_done_toggle),
    .receive_access_read_data      (receive_access_read_data),
    .transmit_access_request       (transmit_access_request),
    .transmit_access_write         (transmit_access_write),
    .transmit_access_address       (transmit_access_address),
    .transmit_access_write_data    (transmit_access_write_data),
    .transmit_access_write_strobe  (transmit_access_write_strobe),
    .transmit_access_done          (transmit_access_done),
    .transmit_access_read_data     (transmit_access_read_data),
    .receive_ready                 (receive_ready),
    .lane_locked                   (lane_locked),
    .slices_aligned                (slices_aligned),
    .lock_lost_toggle              (lock_lost_toggle),
    .misalignment_toggle           (misalignment_toggle),
    .transmit_ready                (transmit_ready),
    .marker_period                 (marker_period),
    .marker_period_good            (marker_period_good),
    .period_alarm_toggle           (period_alarm_toggle)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis, which connects scan_in and scan_en.
  assign scan_out = '0;

endmodule
