// ----------------------------------------------------------------------------
// four_state_tb.sv
// Control outputs known after reset, in four states
// ----------------------------------------------------------------------------

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TX_PERIOD       = 0.7092;
  localparam real RX_PERIOD       = 0.7091;
  localparam int  RESET_CYCLES    = 16;
  localparam int  SETTLE_CYCLES   = 20;
  localparam int  CHECK_CYCLES    = 200;
  localparam int  TRANSFERS       = 4;
  localparam int  WATCHDOG_CYCLES = 5000;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic          clk_tx = 1'b0;
  logic          clk_rx = 1'b0;
  logic          clk_scan = 1'b0;
  logic          rst_tx_n;
  logic          rst_rx_n;
  logic          rst_cfg_n;
  logic [319:0]  rx_data = '0;
  logic          rx_valid = 1'b0;
  logic [3:0]    rx_frame_start = '0;
  logic [319:0]  tx_data;
  logic          tx_valid;
  logic          tx_multiframe_start = 1'b0;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [12:0]   s_axil_awaddr = 13'h000C;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = 4'hF;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'b1;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [12:0]   s_axil_araddr = 13'h0000;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b1;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          cfg_phase;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;

  always #(TX_PERIOD / 2.0) clk_tx = !clk_tx;
  always #(RX_PERIOD / 2.0) clk_rx = !clk_rx;

  gmp_port dut (.*);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int  unknown_cycles = 0;
  int  checked_cycles = 0;
  int  reads = 0;
  int  writes = 0;
  bit  checking = 1'b0;
  string first_unknown = "";

  // Each control output, sampled in the middle of every clk_tx cycle.
  always @(negedge clk_tx) begin
    if (checking) begin
      string names;
      names = "";
      if ($isunknown(tx_valid))       names = {names, " tx_valid"};
      if ($isunknown(cfg_phase))      names = {names, " cfg_phase"};
      if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
      if ($isunknown(s_axil_wready))  names = {names, " s_axil_wready"};
      if ($isunknown(s_axil_bvalid))  names = {names, " s_axil_bvalid"};
      if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
      if ($isunknown(s_axil_rvalid))  names = {names, " s_axil_rvalid"};
      if ($isunknown(scan_out))       names = {names, " scan_out"};
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
      if (names != "") begin
        if (first_unknown == "") begin
          first_unknown = $sformatf("cycle %0d:%s", checked_cycles, names);
        end
        unknown_cycles++;
      end
      checked_cycles++;
    end
  end

  // Responses, counted at each rise of their valid.
  logic last_rvalid = 1'b0;
  logic last_bvalid = 1'b0;

  always @(negedge clk_tx) begin
    if (checking && s_axil_rvalid === 1'b1 && last_rvalid !== 1'b1) begin
      reads++;
    end
    if (checking && s_axil_bvalid === 1'b1 && last_bvalid !== 1'b1) begin
      writes++;
    end
    last_rvalid = s_axil_rvalid;
    last_bvalid = s_axil_bvalid;
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  // A clk_cfg edge comes with the clk_tx edge after which cfg_phase is high. A
  // handshake is complete when ready was high just before that edge.
  task automatic wait_accepted(input bit write);
    logic seen;
    forever begin
      @(negedge clk_tx);
      seen = write ? s_axil_awready && s_axil_wready : s_axil_arready;
      @(posedge clk_tx);
      #0.05;
      if (cfg_phase === 1'b1 && seen === 1'b1) begin
        break;
      end
    end
  endtask

  task automatic read_id();
    s_axil_arvalid = 1'b1;
    wait_accepted(1'b0);
    s_axil_arvalid = 1'b0;
  endtask

  // Zero written to ALARMS clears no bit.
  task automatic write_alarms();
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    wait_accepted(1'b1);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The resets start unknown and fall shortly after, since the synchronizers
  // assert on that edge. All three are held for the minimum length.
  initial begin
    #0.1;
    rst_tx_n  = 1'b0;
    rst_rx_n  = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_tx);
    #0.05;
    rst_tx_n  = 1'b1;
    rst_rx_n  = 1'b1;
    rst_cfg_n = 1'b1;
    checking  = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk_tx);
    #0.05;
    repeat (TRANSFERS) begin
      read_id();
    end
    repeat (TRANSFERS) begin
      write_alarms();
    end

    repeat (CHECK_CYCLES) @(posedge clk_tx);
    checking = 1'b0;

    if (unknown_cycles == 0 && reads == TRANSFERS && writes == TRANSFERS) begin
      $display("PASS  no control output unknown in %0d clk_tx cycles after reset, %0d reads and %0d writes answered",
               checked_cycles, reads, writes);
      $display("four_state: PASS");
    end else begin
      $display("FAIL  control outputs unknown in %0d of %0d clk_tx cycles after reset, first at %s; %0d reads and %0d writes answered of %0d each",
               unknown_cycles, checked_cycles, first_unknown == "" ? "none" : first_unknown, reads, writes, TRANSFERS);
      $display("gmp_port_own:four_state %0d cycles with an unknown control output after reset, %0d reads and %0d writes answered of %0d each",
               unknown_cycles, reads, writes, TRANSFERS);
      $error("four_state: FAIL");
    end
    $finish;
  end

  // A handshake that never completes ends the run.
  initial begin
    #(TX_PERIOD * WATCHDOG_CYCLES);
    $display("FAIL  no end after %0d clk_tx cycles: %0d reads and %0d writes answered, unknown in %0d cycles",
             WATCHDOG_CYCLES, reads, writes, unknown_cycles);
    $display("gmp_port_own:four_state %0d cycles with an unknown control output, transfers not finished", unknown_cycles);
    $fatal(1, "four_state: FAIL");
  end

endmodule
