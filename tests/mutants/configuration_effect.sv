// ----------------------------------------------------------------------------
// configuration_effect.sv
// Clock roots, register file and transmit access control
// ----------------------------------------------------------------------------

module configuration_effect import gmp_pkg::*; (
  input  logic                   clk_tx,
  input  logic                   clk_rx,
  input  logic                   clk_scan,
  input  logic                   rst_tx_n,
  input  logic                   rst_rx_n,
  input  logic                   rst_cfg_n,
  input  logic                   test_mode,
  output logic                   cfg_phase,

  // AXI4-Lite slave
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [12:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [12:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  // Receive side, left free
  output logic [7:0]             committed_slot_map [SLOTS],
  output logic [TRIBUTARIES-1:0] committed_pass_through,
  output logic                   map_request_toggle,
  output logic                   release_toggle,
  input  logic                   receive_map_taken_toggle,
  input  logic                   transmit_map_taken_toggle,
  output logic                   receive_access_request_toggle,
  output logic [10:0]            receive_access_address,
  input  logic                   receive_access_done_toggle,
  input  logic [31:0]            receive_access_read_data,
  input  logic                   receive_ready,
  input  logic [SLICES-1:0]      lane_locked,
  input  logic                   slices_aligned,
  input  logic                   lock_lost_toggle,
  input  logic                   misalignment_toggle,

  // Transmit side around its state control and cadence
  input  logic                   tx_multiframe_start,
  input  logic [63:0]            state_read_data,
  input  logic [63:0]            program_read_data,
  input  logic                   decision_request,
  input  logic [6:0]             decision_tributary,
  input  logic                   decision_write,
  input  logic [63:0]            decision_write_data,
  input  logic [4:0]             pending_count,
  input  logic [TRIBUTARIES-1:0] pending_waiting,
  input  logic [CM_BITS-1:0]     cm_sent [TRIBUTARIES],
  output logic                   state_enable,
  output logic                   state_write_enable,
  output logic [6:0]             state_address,
  output logic [63:0]            state_write_data,
  output logic                   program_enable,
  output logic                   program_write_enable,
  output logic [6:0]             program_address,
  output logic [63:0]            program_write_data,
  output logic                   decision_grant,
  output logic                   decision_finished,
  output logic [6:0]             pending_tributary,
  output logic                   flush_done,
  output logic                   word_valid,
  output logic                   restart
);

  logic                   clock_tx;
  logic                   clock_rx;
  logic                   clock_cfg;
  logic                   rx_reset;
  logic                   tx_reset;
  logic                   cfg_reset;
  logic                   tx_reset_in_rx;
  logic                   rx_reset_in_tx;
  logic                   rx_reset_in_cfg;
  logic                   tx_reset_in_cfg;
  logic                   power_on_cfg;
  logic                   transmit_ready;
  logic                   transmit_access_request;
  logic                   transmit_access_write;
  logic [10:0]            transmit_access_address;
  logic [31:0]            transmit_access_write_data;
  logic                   transmit_access_done;
  logic [31:0]            transmit_access_read_data;
  logic [PERIOD_BITS-1:0] marker_period;
  logic                   marker_period_good;
  logic                   period_alarm_toggle;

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
    .power_on_cfg    (power_on_cfg));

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
    .period_alarm_toggle           (period_alarm_toggle));

  tx_state_control state_control (
    .clock                (clock_tx),
    .reset                (tx_reset),
    .ready                (transmit_ready),
    .state_enable         (state_enable),
    .state_write_enable   (state_write_enable),
    .state_address        (state_address),
    .state_write_data     (state_write_data),
    .state_read_data      (state_read_data),
    .program_enable       (program_enable),
    .program_write_enable (program_write_enable),
    .program_address      (program_address),
    .program_write_data   (program_write_data),
    .program_read_data    (program_read_data),
    .decision_request     (decision_request),
    .decision_tributary   (decision_tributary),
    .decision_grant       (decision_grant),
    .decision_write       (decision_write),
    .decision_write_data  (decision_write_data),
    .decision_finished    (decision_finished),
    .pending_tributary    (pending_tributary),
    .pending_count        (pending_count),
    .pending_waiting      (pending_waiting),
    .flush_done           (flush_done),
    .access_request       (transmit_access_request),
    .access_write         (transmit_access_write),
    .access_address       (transmit_access_address),
    .access_write_data    (transmit_access_write_data),
    .access_done          (transmit_access_done),
    .access_read_data     (transmit_access_read_data),
    .cm_sent              (cm_sent));

  tx_cadence cadence (
    .clock               (clock_tx),
    .reset               (tx_reset),
    .tx_multiframe_start (tx_multiframe_start),
    .word_valid          (word_valid),
    .restart             (restart),
    .marker_period       (marker_period),
    .marker_period_good  (marker_period_good),
    .period_alarm_toggle (period_alarm_toggle));

endmodule
