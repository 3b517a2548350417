// ----------------------------------------------------------------------------
// clock_reset.sv
// Clock roots, configuration divider and reset synchronizers
// ----------------------------------------------------------------------------

module clock_reset (
  input  logic clk_tx,
  input  logic clk_rx,
  input  logic clk_scan,
  input  logic rst_tx_n,
  input  logic rst_rx_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic clock_tx,
  output logic clock_rx,
  output logic clock_cfg,
  output logic cfg_phase,
  output logic rx_reset,
  output logic tx_reset,
  output logic cfg_reset,
  output logic tx_reset_in_rx,
  output logic rx_reset_in_tx,
  output logic rx_reset_in_cfg,
  output logic tx_reset_in_cfg,
  output logic power_on_cfg
);

  localparam int RESET_STAGES = 3;

  logic tx_reset_level_n;
  logic cfg_reset_level_n;
  logic divider_hold;
  logic divider_next;
  logic divider;
  logic power_on_n_async;

  // ==========================================================================
  // Transmit and receive roots
  // ==========================================================================

  clock_mux u_clock_mux_tx (
    .clock_functional (clk_tx),
    .clock_test       (clk_scan),
    .test_mode        (test_mode),
    .clock            (clock_tx)
  );

  clock_mux u_clock_mux_rx (
    .clock_functional (clk_rx),
    .clock_test       (clk_scan),
    .test_mode        (test_mode),
    .clock            (clock_rx)
  );

  // ==========================================================================
  // Configuration clock divider
  // ==========================================================================

  // Reset levels into clk_tx
  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_tx_reset_level (
    .clock (clock_tx),
    .d     (rst_tx_n),
    .q     (tx_reset_level_n)
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cfg_reset_level (
    .clock (clock_tx),
    .d     (rst_cfg_n),
    .q     (cfg_reset_level_n)
  );

  // Divide by two
  // The divider stops low only while both the transmit and configuration resets are
  // asserted, so clk_cfg runs through either reset alone. Every phase lasts at least
  // one clk_tx period, so no short pulse can occur.
  assign divider_hold = !tx_reset_level_n && !cfg_reset_level_n;
  assign divider_next = divider_hold ? 1'b0 : !divider;

  always_ff @(posedge clock_tx) begin
    divider <= divider_next;
  end

  // Phase output
  // A twin of the divider register, high in the clk_tx cycle that starts a clk_cfg period.
  always_ff @(posedge clock_tx) begin
    cfg_phase <= divider_next;
  end

  // Configuration root
  // The flow puts a delay matched to the divider on the scan input of this mux.
  clock_mux u_clock_mux_cfg (
    .clock_functional (divider),
    .clock_test       (clk_scan),
    .test_mode        (test_mode),
    .clock            (clock_cfg)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // Receive domain
  reset_sync #(
    .STAGES (RESET_STAGES)
  ) u_rx_reset (
    .clock         (clock_rx),
    .reset_n_async (rst_rx_n),
    .reset         (rx_reset)
  );

  reset_sync #(
    .STAGES (RESET_STAGES)
  ) u_tx_reset_in_rx (
    .clock         (clock_rx),
    .reset_n_async (rst_tx_n),
    .reset         (tx_reset_in_rx)
  );

  // Transmit domain
  reset_sync #(
    .STAGES (RESET_STAGES)
  ) u_tx_reset (
    .clock         (clock_tx),
    .reset_n_async (rst_tx_n),
    .reset         (tx_reset)
  );

  reset_sync #(
    .STAGES (RESET_STAGES)
  ) u_rx_reset_in_tx (
    .clock         (clock_tx),
    .reset_n_async (rst_rx_n),
    .reset         (rx_reset_in_tx)
  );

  // Configuration domain
  reset_sync #(
    .STAGES (RESET_STAGES)
  ) u_cfg_reset (
    .clock         (clock_cfg),
    .reset_n_async (rst_cfg_n),
    .reset         (cfg_reset)
  );

  reset_sync #(
    .STAGES (RESET_STAGES)
  ) u_rx_reset_in_cfg (
    .clock         (clock_cfg),
    .reset_n_async (rst_rx_n),
    .reset         (rx_reset_in_cfg)
  );

  reset_sync #(
    .STAGES (RESET_STAGES)
  ) u_tx_reset_in_cfg (
    .clock         (clock_cfg),
    .reset_n_async (rst_tx_n),
    .reset         (tx_reset_in_cfg)
  );

  // Power-on
  // Asserted asynchronously while all three resets are low together, for at least 16
  // clk_tx periods. clk_cfg can give up to two edges before the divider holds, and one
  // just after the assertion may clear only part of the registers, so the clear is made
  // whole on the three edges after clk_cfg restarts.
  assign power_on_n_async = rst_tx_n || rst_rx_n || rst_cfg_n;

  reset_sync #(
    .STAGES (RESET_STAGES)
  ) u_power_on_cfg (
    .clock         (clock_cfg),
    .reset_n_async (power_on_n_async),
    .reset         (power_on_cfg)
  );

endmodule
