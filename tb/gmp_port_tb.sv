// ----------------------------------------------------------------------------
// gmp_port_tb.sv
// Self-checking top-level testbench of the GMP port
// ----------------------------------------------------------------------------

module gmp_port_tb;

  import gmp_pkg::SLICES;
  import gmp_pkg::SLOTS;
  import gmp_pkg::TRIBUTARIES;
  import gmp_model_pkg::*;
  import gmp_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [12:0] ADDRESS_ID            = 13'h0000;
  localparam logic [12:0] ADDRESS_COMMIT        = 13'h0004;
  localparam logic [12:0] ADDRESS_STATUS        = 13'h0008;
  localparam logic [12:0] ADDRESS_ALARMS        = 13'h000C;
  localparam logic [12:0] ADDRESS_MARKER_PERIOD = 13'h0010;
  localparam logic [12:0] ADDRESS_SLOT_MAP      = 13'h0400;
  localparam logic [12:0] ADDRESS_TRIB_MODE     = 13'h0600;
  localparam logic [12:0] ADDRESS_IMP_LOW       = 13'h0800;
  localparam logic [12:0] ADDRESS_IMP_HIGH      = 13'h0804;
  localparam logic [12:0] ADDRESS_RX_JC         = 13'h1000;
  localparam logic [12:0] ADDRESS_CRC8_ERRORS   = 13'h1004;
  localparam logic [12:0] ADDRESS_CRC5_ERRORS   = 13'h1008;
  localparam logic [12:0] ADDRESS_OVERFLOWS     = 13'h100C;
  localparam logic [12:0] ADDRESS_TX_JC         = 13'h1800;
  localparam logic [12:0] ADDRESS_UNDERFLOWS    = 13'h1804;

  // ID as the interface gives it: "GMP", revision 3 in bits 7 to 4 and the
  // slice count, 0x474D5034 on four slices. The other runs hold the name and
  // slice fields to it, and the identity run the whole word.
  localparam logic [31:0] ID_INTERFACE = {24'h474D50, 4'd3, 4'(SLICES)};
  localparam logic [31:0] ID_NAME_MASK = 32'hFFFF_FF0F;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Transmit multiframes start this far ahead of receive multiframes
  localparam int TRANSMIT_LEAD = 4500;
  int            transmit_lead = TRANSMIT_LEAD;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real  tx_period_ns;
  real  rx_nominal_ns;
  real  rx_ppm;
  real  rx_period_ns;
  real  rx_stretch_ns = 0.0;
  logic clk_tx;
  logic clk_rx;
  logic clk_scan;
  bit   clocks_held = 1'b0;
  bit   rx_clock_held = 1'b0;
  bit   scan_clock_enable = 1'b0;
  logic rst_tx_n;
  logic rst_rx_n;
  logic rst_cfg_n;

  logic [BUS_BITS-1:0] rx_data;
  logic                rx_valid;
  logic [SLICES-1:0]   rx_frame_start;
  logic [BUS_BITS-1:0] tx_data;
  logic                tx_valid;
  logic                tx_multiframe_start;
  logic                s_axil_awvalid;
  logic                s_axil_awready;
  logic [12:0]         s_axil_awaddr;
  logic                s_axil_wvalid;
  logic                s_axil_wready;
  logic [31:0]         s_axil_wdata;
  logic [3:0]          s_axil_wstrb;
  logic                s_axil_bvalid;
  logic                s_axil_bready;
  logic [1:0]          s_axil_bresp;
  logic                s_axil_arvalid;
  logic                s_axil_arready;
  logic [12:0]         s_axil_araddr;
  logic                s_axil_rvalid;
  logic                s_axil_rready;
  logic [31:0]         s_axil_rdata;
  logic [1:0]          s_axil_rresp;
  logic                cfg_phase;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;
  logic                scan_en;
  logic                test_mode;

  // --------------------------------------------------------------------------
  // Design and bench units
  // --------------------------------------------------------------------------

  gmp_port dut (
    .clk_tx              (clk_tx),
    .clk_rx              (clk_rx),
    .clk_scan            (clk_scan),
    .rst_tx_n            (rst_tx_n),
    .rst_rx_n            (rst_rx_n),
    .rst_cfg_n           (rst_cfg_n),
    .rx_data             (rx_data),
    .rx_valid            (rx_valid),
    .rx_frame_start      (rx_frame_start),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_multiframe_start (tx_multiframe_start),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .cfg_phase           (cfg_phase),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  gmp_axi_master axi (
    .clock      (clk_tx),
    .cfg_phase  (cfg_phase),
    .scan_clock (clk_scan),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .awaddr     (s_axil_awaddr),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .araddr     (s_axil_araddr),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp)
  );

  gmp_rx_driver receive (
    .clock          (clk_rx),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_frame_start (rx_frame_start)
  );

  gmp_tx_monitor transmit (
    .clock               (clk_tx),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data),
    .tx_multiframe_start (tx_multiframe_start)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", tx_period_ns)) begin
      tx_period_ns = 0.7092;
    end
    if (!$value$plusargs("rx_period_ns=%f", rx_nominal_ns)) begin
      rx_nominal_ns = 0.7091;
    end
    rx_ppm = 0.0;
    rx_period_ns = rx_nominal_ns;
    clk_tx = 1'b0;
    forever begin
      #(tx_period_ns / 2.0);
      if (!clocks_held || clk_tx) begin
        clk_tx = ~clk_tx;
      end
    end
  end

  // A stretch is taken before the half period that it lengthens, so that
  // one set during a half period goes to the next one
  initial begin
    real stretch;
    clk_rx = 1'b0;
    #(0.05 + 0.6 * ($urandom % 1000) / 1000.0);
    forever begin
      stretch = rx_stretch_ns;
      rx_stretch_ns = 0.0;
      #(rx_period_ns / 2.0 + stretch);
      if ((!clocks_held && !rx_clock_held) || clk_rx) begin
        clk_rx = ~clk_rx;
      end
    end
  end

  // Scan clock, only for the test mode check
  localparam real SCAN_PERIOD_NS = 5.0;

  initial begin
    clk_scan = 1'b0;
    forever begin
      wait (scan_clock_enable);
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = ~clk_scan;
    end
  end

  // Offset against clk_tx, since the nominal clk_rx is already 141 ppm fast;
  // an offset of 0 returns to the nominal period
  function automatic void set_rx_ppm(real ppm);
    rx_ppm = ppm;
    rx_period_ns = ppm == 0.0 ? rx_nominal_ns : tx_period_ns / (1.0 + ppm * 1.0e-6);
  endfunction

  // Receive windows at the transmit rate unless a run asks for every cycle
  function automatic void match_receive_rate();
    receive_rate = rx_period_ns / tx_period_ns;
    if (receive_rate > 1.0) begin
      receive_rate = 1.0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test state
  // --------------------------------------------------------------------------

  string   test_name;
  int      seed;
  gmp_map  active_map;
  gmp_map  shadow_map;
  realtime watchdog_ns;
  bit      verdict_given;
  bit      check_phase;
  int      commit_count;

  // Counter values and times from which the model counts
  int      base_crc8      [TRIBUTARIES];
  int      base_crc5      [TRIBUTARIES];
  int      base_overflow  [TRIBUTARIES];
  int      base_underflow [TRIBUTARIES];
  realtime base_rx_time   [TRIBUTARIES];
  realtime base_tx_time   [TRIBUTARIES];
  realtime rebase_after   [TRIBUTARIES];
  bit      own_counts     [TRIBUTARIES];

  // --------------------------------------------------------------------------
  // Cycle helpers
  // --------------------------------------------------------------------------

  task automatic tx_cycles(input int count);
    repeat (count) begin
      @(posedge clk_tx);
    end
    #(0.05);
  endtask

  function automatic longint cycles_of(input real multiframes);
    return longint'(multiframes * marker_period);
  endfunction

  task automatic until_receive_frame(input int frame);
    while (mapper.frame != frame || mapper.row != 0) begin
      @(posedge clk_rx);
    end
    #(0.05);
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic register_write(input logic [12:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit         completed;
    axi.write(address, data, 4'hF, response, completed);
    if (completed && response !== expected) begin
      bench_error($sformatf("write 0x%04x = 0x%08x answered %b, expected %b", address, data, response, expected));
    end
  endtask

  task automatic register_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    bit completed;
    axi.read(address, data, response, completed);
  endtask

  task automatic register_expect(input logic [12:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    register_read(address, data, response);
    if (response !== OKAY) begin
      bench_error($sformatf("read of %s (0x%04x) answered %b", what, address, response));
    end else if ((data & mask) !== (expected & mask)) begin
      bench_error($sformatf("%s (0x%04x) reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, data, expected, mask));
    end
  endtask

  // Impairment register write, mirrored in the model's staging pair
  task automatic program_write(input int t, input bit high, input logic [31:0] data, input logic [3:0] strobe);
    logic [12:0] address;
    logic [1:0]  response;
    bit          completed;
    address = (high ? ADDRESS_IMP_HIGH : ADDRESS_IMP_LOW) + 13'(8 * t);
    axi.write(address, data, strobe, response, completed);
    if (completed && response !== OKAY) begin
      bench_error($sformatf("write 0x%04x = 0x%08x with strobes %b answered %b", address, data, strobe, response));
    end
    transmit_model.program_write(t, high, data, strobe);
  endtask

  task automatic write_setting(input int t, input impairment_t setting);
    program_write(t, 1'b0, impairment_low(setting), 4'hF);
    program_write(t, 1'b1, impairment_high(setting), 4'hF);
  endtask

  task automatic wait_ready(input int limit_periods);
    logic [31:0] status;
    logic [1:0]  response;
    int          polls;
    polls = 0;
    forever begin
      register_read(ADDRESS_STATUS, status, response);
      if (response === OKAY && status[1:0] === 2'b11) begin
        return;
      end
      polls++;
      if (polls * 8 > limit_periods) begin
        bench_error($sformatf("STATUS never showed both sides ready (last 0x%08x, response %b)", status, response));
        return;
      end
    end
  endtask


  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  function automatic real minimum_reset_ns();
    return 16.0 * tx_period_ns + 0.01;
  endfunction

  function automatic realtime cycles_ns(input real cycles);
    return cycles * tx_period_ns;
  endfunction

  // Receive reset alone. Counters clear at once, tributaries that have left
  // start-up send counted zero words, and every store restarts at the release.
  // The release must come early in a receive multiframe so that the lanes
  // lock before the next multiframe start.
  task automatic receive_reset(input real length_ns, input bit exact = 1'b0, input bit any_frame = 1'b0);
    if (!exact) begin
      #(rx_period_ns * ($urandom % 100) / 100.0);
    end
    rst_rx_n = 1'b0;
    transmit_model.receive_reset();
    transmit_model.receive_reset_window($realtime, $realtime + length_ns + cycles_ns(300));
    for (int t = 0; t < TRIBUTARIES; t++) begin
      base_receive(t, $realtime);
    end
    transmit_model.zero_only_from = $realtime + cycles_ns(300);
    transmit_model.zero_only_to = $realtime + length_ns;
    transmit_model.cut_from = $realtime;
    transmit_model.cut_to = $realtime + cycles_ns(300);
    #(length_ns);
    rst_rx_n = 1'b1;
    if (mapper.frame > 14 && !any_frame) begin
      bench_error("bench: receive reset released too late in the receive multiframe");
    end
    mapper.port_reset(mapper.next_multiframe() + 1);
    transmit_model.restart_all($realtime + cycles_ns(300));
  endtask

  // Transmit reset alone. The stream stops, the second marker after the
  // release starts it again, and every store restarts.
  task automatic transmit_reset(input real length_ns);
    #(tx_period_ns * ($urandom % 100) / 100.0);
    rst_tx_n = 1'b0;
    transmit.hold();
    transmit_model.transmit_reset($realtime + length_ns + cycles_ns(300));
    for (int t = 0; t < TRIBUTARIES; t++) begin
      base_transmit(t, $realtime);
    end
    #(length_ns);
    rst_tx_n = 1'b1;
    transmit.hold();
    tx_cycles(4);
  endtask

  // Configuration reset alone: shadow registers clear, traffic goes on
  task automatic configuration_reset(input real length_ns);
    #(tx_period_ns * ($urandom % 100) / 100.0);
    rst_cfg_n = 1'b0;
    axi.abort = 1'b1;
    #(length_ns);
    rst_cfg_n = 1'b1;
    shadow_map.clear();
    axi.abort = 1'b0;
  endtask

  // The slave takes nothing and answers nothing while its reset is low
  initial begin
    forever begin
      @(posedge clk_tx);
      #(0.05);
      if (rst_cfg_n === 1'b0 && check_phase &&
          (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
           s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
        bench_error($sformatf("AXI slave active during the configuration reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                              s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot maps
  // --------------------------------------------------------------------------

  function automatic void shuffle(ref int order [SLOTS]);
    int j;
    int swap;
    for (int i = 0; i < SLOTS; i++) begin
      order[i] = i;
    end
    for (int i = SLOTS - 1; i > 0; i--) begin
      j = $urandom % (i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  // Tributaries 0 to count - 1 on one slot each, at random places
  function automatic gmp_map single_slot_map(input int count);
    gmp_map map;
    int     order [SLOTS];
    map = new();
    shuffle(order);
    for (int t = 0; t < count; t++) begin
      map.owner[order[t]] = t;
    end
    map.derive();
    return map;
  endfunction

  // Give the eight-slot tributary a high number, because no other run puts
  // words of several blocks on a tributary above 60.
  localparam int WIDE_TRIBUTARY = 72;

  // Tributaries of 1, 2, 3, 5 and 8 slots spread over the slices, with the
  // JC of two tributaries in frames 12 and 19
  function automatic gmp_map mixed_map();
    gmp_map map;
    int     order [SLOTS];
    int     free [$];
    int     sizes [$];
    int     t;
    map = new();
    map.owner[12] = 3;
    map.owner[79] = 79;
    map.owner[23] = 0;
    map.owner[43] = 0;
    map.owner[0] = 41;
    map.owner[47] = 41;
    map.owner[75] = 41;
    map.owner[60] = 2;
    shuffle(order);

    // Slots 1 and 2 of slice 0 and slot 0 of slice 1 stay free for a map change
    for (int i = 0; i < SLOTS; i++) begin
      if (map.owner[order[i]] < 0 && order[i] != 1 && order[i] != 2 && order[i] != 20) begin
        free.push_back(order[i]);
      end
    end
    sizes = '{5, 8, 2, 1, 3, 2, 1, 4, 1, 2, 3, 1, 2, 1, 6, 1, 2, 3, 1, 2, 1, 1, 2, 1};
    t = 4;
    foreach (sizes[i]) begin
      if (free.size() < sizes[i] + 3) begin
        break;
      end
      if (t == 37) begin
        t++;
      end
      for (int k = 0; k < sizes[i]; k++) begin
        map.owner[free.pop_front()] = (sizes[i] == 8) ? WIDE_TRIBUTARY : t;
      end
      t += 1 + $urandom % 2;
    end
    map.derive();
    for (int u = 0; u < TRIBUTARIES; u++) begin
      map.pass_through[u] = (u % 3) == 1;
    end
    return map;
  endfunction

  // Receive plan for every tributary of a map
  function automatic void plan_receive(input gmp_map map, input int cm_low, input int cm_high);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      mapper.plan_cm[t] = cm_low + $urandom % (cm_high - cm_low + 1);
      mapper.plan_cnd[t] = map.size[t] > 0 ? $urandom % (16 * map.size[t]) : 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Shadow writes for slots and modes that differ from the shadow copy
  task automatic write_map(input gmp_map map);
    for (int g = 0; g < SLOTS; g++) begin
      if (map.owner[g] != shadow_map.owner[g]) begin
        register_write(ADDRESS_SLOT_MAP + 13'(4 * g), map.slot_register(g));
      end
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (map.pass_through[t] != shadow_map.pass_through[t]) begin
        register_write(ADDRESS_TRIB_MODE + 13'(4 * t), {31'b0, map.pass_through[t]});
      end
    end
    shadow_map.copy(map);
  endtask

  // Commit after a receive multiframe start, so that transmit switches at
  // its next start and receive TRANSMIT_LEAD cycles later at its own
  task automatic commit_map(input gmp_map map, input bit reset_while_pending = 1'b0);
    int receive_target;
    int transmit_target;
    bit touched [TRIBUTARIES];
    write_map(map);
    until_receive_frame(2);
    receive_target = mapper.multiframe + 1;
    transmit_target = transmit_model.multiframe + 1;
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    if (mapper.frame > 14) begin
      bench_error("bench: commit came too late in the receive multiframe");
    end

    // Configuration reset during the handover: the commit goes on
    if (reset_while_pending) begin
      tx_cycles(150);
      configuration_reset(minimum_reset_ns());
      register_expect(ADDRESS_COMMIT, 32'h1, 32'h7, "COMMIT pending after a configuration reset");
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      touched[t] = !active_map.same_slots(map, t);
    end
    mapper.schedule_map(map, receive_target);
    transmit_model.schedule_map(map, transmit_target);
    active_map.copy(map);

    // Touched tributaries restart once the receive side has switched too
    while (mapper.multiframe < receive_target) begin
      @(posedge clk_rx);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (touched[t]) begin
        transmit_model.restart_by(t, $realtime + cycles_ns(500));
        rebase_after[t] = $realtime + cycles_ns(marker_period);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Bring-up
  // --------------------------------------------------------------------------

  // Power-on reset, configuration and start of both streams. The first
  // marker only starts the period count, so transmit runs from the second,
  // about TRANSMIT_LEAD cycles ahead of a receive multiframe start.
  function automatic int assigned_slots(input gmp_map map);
    int count;
    count = 0;
    for (int g = 0; g < SLOTS; g++) begin
      count += map.owner[g] >= 0 ? 1 : 0;
    end
    return count;
  endfunction

  task automatic bring_up(input gmp_map map, input real reset_ns, input bit every_cycle);
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(reset_ns);
    #(tx_period_ns * ($urandom % 100) / 100.0);
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_cfg_n = 1'b1;
    tx_cycles(8);
    transmit.judge = 1'b1;
    check_phase = 1'b1;
    transmit_held = 1'b1;
    shadow_map.clear();

    // Streams. Every cycle is valid at the throughput period; with a longer
    // marker period the receive stream keeps to the transmit multiframe rate.
    if (every_cycle) begin
      receive_rate = real'(MULTIFRAME_CYCLES) / real'(marker_period);
    end else begin
      match_receive_rate();
    end
    mapper.set_start_frame(FRAMES - 3);
    receive_enable = 1'b1;
    if (transmit_lead == TRANSMIT_LEAD) begin
      tx_cycles(3 * FRAME_CYCLES - TRANSMIT_LEAD - transmit.TX_LATENCY);
      marker_enable = 1'b1;
    end else begin
      // A transmit side that starts later is configured ahead of its markers
      fork
        begin
          tx_cycles(3 * FRAME_CYCLES - transmit_lead - transmit.TX_LATENCY);
          marker_enable = 1'b1;
        end
      join_none
    end

    // Configuration before the first receive multiframe. COMMIT is refused
    // until both sides are ready, which a short map does not wait out.
    write_map(map);
    if (assigned_slots(map) < 10) begin
      wait_ready(4000);
    end
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    if (mapper.multiframe >= 0) begin
      bench_error("bench: configuration ended after the first receive multiframe");
    end
    mapper.schedule_map(map, 0);
    transmit_model.schedule_map(map, 0);
    active_map.copy(map);
    if (transmit_model.trace_tributary >= 0) begin
      for (int g = 0; g < SLOTS; g++) begin
        if (map.owner[g] == transmit_model.trace_tributary) begin
          $display("BENCH trace tributary %0d on slot %0d of slice %0d", map.owner[g], g % SLOTS_PER_SLICE, g / SLOTS_PER_SLICE);
        end
      end
    end
    wait_ready(4000);

    // Receive has switched already, so tributaries restart with the first
    // transmit multiframe
    while (transmit_model.multiframe < 0) begin
      tx_cycles(100);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      transmit_model.restart_by(t, $realtime + cycles_ns(500));
    end
  endtask

  // Waits until every used tributary with a nonzero Cm has delivered more
  // data words, in proportion to its rate
  task automatic wait_delivery(input int words, input real limit_multiframes, input string where);
    int  start [TRIBUTARIES];
    int  needed;
    bit  done;
    longint limit;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      start[t] = transmit_model.data_words[t];
    end
    limit = transmit_cycle + cycles_of(limit_multiframes);
    forever begin
      tx_cycles(1000);
      done = 1'b1;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        needed = words * mapper.plan_cm[t] / CM_MAX + 1;
        if (active_map.size[t] > 0 && mapper.plan_cm[t] > 0 && transmit_model.data_words[t] - start[t] < needed) begin
          done = 1'b0;
        end
      end
      if (done) begin
        return;
      end
      if (transmit_cycle > limit) begin
        for (int t = 0; t < TRIBUTARIES; t++) begin
          needed = words * mapper.plan_cm[t] / CM_MAX + 1;
          if (active_map.size[t] > 0 && mapper.plan_cm[t] > 0 && transmit_model.data_words[t] - start[t] < needed) begin
            bench_error($sformatf("%s: tributary %0d delivered %0d data words in %0.1f multiframes, %0d expected",
                                  where, t, transmit_model.data_words[t] - start[t], limit_multiframes, needed));
          end
        end
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  typedef struct {
    int          tributary;
    logic [31:0] value;
    logic [1:0]  response;
    realtime     read_start;
    realtime     read_end;
  } counter_read_t;

  counter_read_t pending_overflow [$];
  counter_read_t pending_underflow [$];

  function automatic void base_receive(input int t, input realtime moment);
    base_crc8[t] = 0;
    base_crc5[t] = 0;
    base_overflow[t] = 0;
    base_rx_time[t] = moment;
  endfunction

  function automatic void base_transmit(input int t, input realtime moment);
    base_underflow[t] = 0;
    base_tx_time[t] = moment;
  endfunction

  // After a map change the counts of a touched tributary are not specified
  // until it restarts, so they are read again as the new base
  task automatic rebase_touched();
    logic [31:0] value;
    logic [1:0]  response;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (rebase_after[t] > 0.0 && $realtime >= rebase_after[t]) begin
        rebase_after[t] = 0.0;
        register_read(ADDRESS_CRC8_ERRORS + 13'(16 * t), value, response);
        base_crc8[t] = int'(value[15:0]) - mapper.crc8_errors[t];
        register_read(ADDRESS_CRC5_ERRORS + 13'(16 * t), value, response);
        base_crc5[t] = int'(value[15:0]) - mapper.crc5_errors[t];
        base_rx_time[t] = $realtime;
        register_read(ADDRESS_OVERFLOWS + 13'(16 * t), value, response);
        base_overflow[t] = int'(value[15:0]);
        register_read(ADDRESS_UNDERFLOWS + 13'(16 * t), value, response);
        base_underflow[t] = int'(value[15:0]);
        base_tx_time[t] = $realtime;
      end
    end
  endtask

  // Compare every counter of the used tributaries with the model. An event
  // near the read may or may not be counted yet, so the count must lie
  // between the events surely before the access and those up to a flush
  // sweep after it.
  task automatic check_counters(input string where);
    logic [31:0] value;
    logic [1:0]  response;
    realtime     read_start;
    realtime     read_end;
    realtime     margin;
    int          low;
    int          high;
    int          t;
    margin = cycles_ns(1000);
    for (t = 0; t < TRIBUTARIES; t++) begin
      if (active_map.size[t] == 0 || rebase_after[t] > 0.0 || own_counts[t]) begin
        continue;
      end
      check_crc_counters(where, t);

      read_start = $realtime - margin;
      register_read(ADDRESS_OVERFLOWS + 13'(16 * t), value, response);
      read_end = $realtime + cycles_ns(100);
      pending_overflow.push_back('{t, value, response, read_start, read_end});

      read_start = $realtime - margin;
      register_read(ADDRESS_UNDERFLOWS + 13'(16 * t), value, response);
      read_end = $realtime + cycles_ns(600);
      pending_underflow.push_back('{t, value, response, read_start, read_end});
    end

    // Words in the store reach the output before their gaps are seen
    tx_cycles(24 * 32 + 800);
    foreach (pending_overflow[i]) begin
      t = pending_overflow[i].tributary;
      low = transmit_model.gaps_before(t, pending_overflow[i].read_start) -
            transmit_model.gaps_before(t, base_rx_time[t] + margin);
      high = transmit_model.gaps_before(t, pending_overflow[i].read_end) -
             transmit_model.gaps_before(t, base_rx_time[t] - margin) +
             transmit_model.unsure_gaps_before(t, pending_overflow[i].read_end);
      compare_range(where, "OVERFLOWS", t, pending_overflow[i].value, pending_overflow[i].response,
                    base_overflow[t] + low, base_overflow[t] + high);
    end
    foreach (pending_underflow[i]) begin
      t = pending_underflow[i].tributary;
      low = transmit_model.underflows_before(t, pending_underflow[i].read_start) -
            transmit_model.underflows_before(t, base_tx_time[t] + margin);
      high = transmit_model.underflows_before(t, pending_underflow[i].read_end) -
             transmit_model.underflows_before(t, base_tx_time[t] - margin) +
             transmit_model.unsure_underflows_before(t, pending_underflow[i].read_end);
      compare_range(where, "UNDERFLOWS", t, pending_underflow[i].value, pending_underflow[i].response,
                    base_underflow[t] + low, base_underflow[t] + high);
    end
    pending_overflow.delete();
    pending_underflow.delete();
  endtask

  task automatic check_crc_counters(input string where, input int t);
    logic [31:0] value;
    logic [1:0]  response;
    int          low;
    int          high;
    register_read(ADDRESS_CRC8_ERRORS + 13'(16 * t), value, response);
    mapper.crc8_range(t, low, high);
    compare_range(where, "CRC8_ERRORS", t, value, response, low + base_crc8[t], high + base_crc8[t]);
    register_read(ADDRESS_CRC5_ERRORS + 13'(16 * t), value, response);
    mapper.crc5_range(t, low, high);
    compare_range(where, "CRC5_ERRORS", t, value, response, low + base_crc5[t], high + base_crc5[t]);
  endtask

  task automatic compare_range(input string where, input string name, input int t, input logic [31:0] value,
                               input logic [1:0] response, input int low, input int high);
    int offset;
    if (response !== OKAY) begin
      bench_error($sformatf("%s: %s[%0d] read answered %b", where, name, t, response));
      return;
    end
    offset = int'(16'(value[15:0] - 16'(low)));
    if (value[31:16] !== 16'h0 || offset > high - low) begin
      bench_error($sformatf("%s: %s[%0d] reads %0d, expected %0d (up to %0d with events near the read)",
                            where, name, t, value, 16'(low), 16'(high)));
    end
  endtask

  // Reads the justification registers of tributaries away from their
  // updates and compares them with the streams. Transmit leads receive by
  // about three frames, so two frames after the receive JC both sides are
  // between their JC and their next decision.
  task automatic check_jc_registers(input int list [$], input string where);
    logic [31:0] value;
    logic [1:0]  response;
    int          frame;
    int          fills [$];
    bit          found;
    int          order [$];
    int          t;
    order = list;
    order.sort() with ((active_map.last_slot[item] % SLOTS_PER_SLICE + 2 + FRAMES - mapper.frame - 1) % FRAMES);
    foreach (order[i]) begin
      t = order[i];
      frame = (active_map.last_slot[t] % SLOTS_PER_SLICE + 2) % FRAMES;
      while (!(mapper.frame == frame && mapper.row == 0)) begin
        @(posedge clk_rx);
      end

      register_read(ADDRESS_TX_JC + 13'(16 * t), value, response);
      if (response !== OKAY) begin
        bench_error($sformatf("%s: TX_JC[%0d] answered %b", where, t, response));
      end else begin
        if (int'(value[9:0]) != transmit_model.sent_cm[t] || int'(value[20:10]) != transmit_model.sent_cnd[t] || value[31:26] != 0) begin
          bench_error($sformatf("%s: TX_JC[%0d] reads Cm %0d CnD %0d, the stream carried Cm %0d CnD %0d",
                                where, t, value[9:0], value[20:10], transmit_model.sent_cm[t], transmit_model.sent_cnd[t]));
        end
        transmit_model.decision_fills(t, fills);
        found = fills.size() == 0;
        foreach (fills[k]) begin
          if (fills[k] < 0 || fills[k] == int'(value[25:21])) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          bench_error($sformatf("%s: TX_JC[%0d] shows fill %0d, which the decision did not take", where, t, value[25:21]));
        end
      end

      register_read(ADDRESS_RX_JC + 13'(16 * t), value, response);
      if (response !== OKAY) begin
        bench_error($sformatf("%s: RX_JC[%0d] answered %b", where, t, response));
      end else if (int'(value[9:0]) != mapper.port_after_jc_cm(t) || int'(value[20:10]) != mapper.port_after_jc_cnd(t) ||
                   value[21] !== mapper.jc_crc8_good(t) || value[22] !== mapper.jc_crc5_good(t) || value[31:23] != 0) begin
        bench_error($sformatf("%s: RX_JC[%0d] reads 0x%08x (Cm %0d CnD %0d good %b%b), expected Cm %0d CnD %0d good %b%b",
                              where, t, value, value[9:0], value[20:10], value[22], value[21],
                              mapper.port_after_jc_cm(t), mapper.port_after_jc_cnd(t), mapper.jc_crc5_good(t), mapper.jc_crc8_good(t)));
      end
    end
  endtask

  // Polls COMMIT until the pending bit clears
  task automatic wait_commit(input real limit_multiframes);
    logic [31:0] value;
    logic [1:0]  response;
    longint      limit;
    limit = transmit_cycle + cycles_of(limit_multiframes);
    do begin
      tx_cycles(2000);
      register_read(ADDRESS_COMMIT, value, response);
    end while (value[0] !== 1'b0 && transmit_cycle < limit);
    if (value[0] !== 1'b0) begin
      bench_error($sformatf("COMMIT still pending after %0.1f multiframes", limit_multiframes));
    end
  endtask

  // CRC counters alone, where no word has reached the output yet
  task automatic check_receive_counters(input string where);
    logic [31:0] value;
    logic [1:0]  response;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (active_map.size[t] == 0) begin
        continue;
      end
      check_crc_counters(where, t);
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    register_expect(ADDRESS_STATUS, expected, mask, what);
  endtask

  // --------------------------------------------------------------------------
  // Run: workload, overflow, impairments and CRC errors
  // --------------------------------------------------------------------------

  // Tributary groups of this run
  localparam int FROZEN_FIRST    = 0;
  localparam int FROZEN_COUNT    = 8;
  localparam int CORRUPT_FIRST   = 8;
  localparam int CORRUPT_COUNT   = 22;
  localparam int CRC_FIRST       = 56;
  localparam int CRC_COUNT       = 24;

  // Offset and freeze programs: tributary, pass-through, offset enable,
  // offset, freeze
  localparam int OFFSET_COUNT = 8;
  localparam int OFFSET_TRIBUTARY [OFFSET_COUNT] = '{32, 33, 36, 37, 34, 38, 35, 40};
  localparam bit OFFSET_PASS      [OFFSET_COUNT] = '{0, 0, 1, 1, 0, 1, 0, 0};
  localparam bit OFFSET_ENABLE    [OFFSET_COUNT] = '{1, 1, 1, 1, 0, 0, 1, 1};
  localparam int OFFSET_VALUE     [OFFSET_COUNT] = '{2, -2, 2, -2, 0, 0, 2, -5};
  localparam bit OFFSET_FREEZE    [OFFSET_COUNT] = '{0, 0, 0, 0, 1, 1, 0, 1};

  localparam int CORRUPT_RATES [8] = '{256, 128, 64, 85, 1, 200, 37, 171};

  // Every tributary on one slot, half of each group of eight in pass-through
  function automatic gmp_map traffic_map();
    gmp_map map;
    map = single_slot_map(TRIBUTARIES);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      map.pass_through[t] = (t % 8) >= 4;
    end
    for (int k = 0; k < OFFSET_COUNT; k++) begin
      map.pass_through[OFFSET_TRIBUTARY[k]] = OFFSET_PASS[k];
    end
    return map;
  endfunction

  // Corruption of each Cm bit and each CRC-8 bit at programmed rates
  task automatic start_corruption(input int first);
    impairment_t setting;
    for (int k = 0; k < CORRUPT_COUNT; k++) begin
      setting = '0;
      setting.corrupt_enable = 1'b1;
      setting.rate = 9'(CORRUPT_RATES[k % 8]);
      if (k < 14) begin
        setting.cm_mask = 14'(1 << k);
      end else begin
        setting.crc_mask = 8'(1 << (k - 14));
      end
      write_setting(first + k, setting);
    end
  endtask

  task automatic check_corruption(input int first, input string where);
    for (int k = 0; k < CORRUPT_COUNT; k++) begin
      if (CORRUPT_RATES[k % 8] >= 64 && transmit_model.corrupted_count[first + k] == 0) begin
        bench_error($sformatf("%s: tributary %0d at rate %0d was never corrupted", where, first + k, CORRUPT_RATES[k % 8]));
      end
    end
  endtask

  // Offsets of +2 and -2 and freeze, in filter mode and pass-through
  task automatic start_offsets();
    impairment_t setting;
    for (int k = 0; k < OFFSET_COUNT; k++) begin
      setting = '0;
      setting.offset_enable = OFFSET_ENABLE[k];
      setting.offset = 8'(OFFSET_VALUE[k]);
      setting.freeze = OFFSET_FREEZE[k];
      write_setting(OFFSET_TRIBUTARY[k], setting);
    end
  endtask

  // The offset changes while it is held
  task automatic change_offset(input string where);
    impairment_t setting;
    setting = '0;
    setting.offset_enable = 1'b1;
    setting.offset = -8'sd2;
    write_setting(OFFSET_TRIBUTARY[6], setting);
    check_jc_registers('{OFFSET_TRIBUTARY[0], OFFSET_TRIBUTARY[1]}, where);
  endtask

  // Impairments end and the filter starts again from a zero integrator
  task automatic end_offsets();
    impairment_t setting;
    setting = '0;
    for (int k = 0; k < OFFSET_COUNT; k++) begin
      write_setting(OFFSET_TRIBUTARY[k], setting);
    end
  endtask

  task automatic check_offsets(input string where);
    int t;
    for (int k = 0; k < OFFSET_COUNT; k++) begin
      t = OFFSET_TRIBUTARY[k];
      if (transmit_model.decision_checks[t] < 3) begin
        bench_error($sformatf("%s: only %0d decisions of tributary %0d were checked", where, transmit_model.decision_checks[t], t));
      end
    end
  endtask

  // Receive multiframes 1 to 3 change each Cm a little and send errors of
  // every kind on a rotating set of tributaries
  task automatic inject_crc_errors(input int first, input int count);
    int kind;
    int t;
    for (int m = 1; m <= 3; m++) begin
      while (mapper.multiframe < m - 1 || mapper.frame < 10) begin
        @(posedge clk_rx);
      end
      for (int k = 0; k < count; k++) begin
        t = first + k;
        mapper.plan_cm[t] = saturate(mapper.plan_cm[t] + int'($urandom % 5) - 2, 1, CM_MAX);
        mapper.plan_cnd[t] = $urandom % 16;
        kind = (k + m) % 4;
        case (kind)
          0: begin
            mapper.plan_crc8_flip[t] = 8'(1 << (m % 8));
            mapper.plan_cm[t] = saturate(mapper.plan_cm[t] + 5, 1, CM_MAX);
          end
          1: mapper.plan_crc5_flip[t] = 5'(1 << (m % 5));
          2: begin
            mapper.plan_field_set[t] = 1'b1;
            mapper.plan_field[t] = 14'(CM_MAX + 1 + (k * 611) % 15000);
            mapper.plan_crc5_flip[t] = 5'h11;
          end
          default: begin
            mapper.plan_crc8_flip[t] = 8'h81;
            mapper.plan_crc5_flip[t] = 5'h11;
          end
        endcase
        if (k % 4 == 3) begin
          mapper.plan_crc8_flip[t] = '0;
          mapper.plan_crc5_flip[t] = '0;
          mapper.plan_field_set[t] = 1'b0;
        end
      end
      while (mapper.multiframe < m) begin
        @(posedge clk_rx);
      end
    end
  endtask

  // Receive state right after errors of each kind
  task automatic check_crc_registers(input int first, input string where);
    while (mapper.multiframe < 3) begin
      tx_cycles(200);
    end
    check_jc_registers('{first, first + 1, first + 2, first + 4, first + 5, first + 6}, where);
  endtask

  task automatic check_crc_totals(input int first, input int count, input string where);
    for (int t = first; t < first + count; t++) begin
      if ((t - first) % 4 != 3 && mapper.crc8_errors[t] + mapper.crc5_errors[t] < 2) begin
        bench_error($sformatf("%s: tributary %0d saw %0d CRC-8 and %0d CRC-5 errors", where, t, mapper.crc8_errors[t], mapper.crc5_errors[t]));
      end
    end
  endtask

  // Transmit Cm of the frozen group held while its received Cm rises by 12
  // for three receive multiframes. The raise is planned away from a receive
  // multiframe start, so that the multiframes that carry it are known.
  localparam int RAISE_WORDS       = 12;
  localparam int RAISE_MULTIFRAMES = 3;

  int      raised_multiframe;
  realtime frozen_from;
  int      frozen_taken [TRIBUTARIES];

  task automatic start_overflow();
    impairment_t setting;
    setting = '0;
    setting.freeze = 1'b1;
    frozen_from = $realtime;
    for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
      frozen_taken[t] = transmit_model.data_words[t];
      write_setting(t, setting);
    end
    while (mapper.frame > FRAMES - 3) begin
      tx_cycles(100);
    end
    raised_multiframe = mapper.multiframe + 1;
    for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
      mapper.plan_cm[t] += RAISE_WORDS;
    end
    fork
      begin
        while (mapper.multiframe < raised_multiframe + RAISE_MULTIFRAMES - 1) begin
          @(posedge clk_rx);
        end
        for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
          mapper.plan_cm[t] -= RAISE_WORDS;
        end
      end
    join_none
  endtask

  // A 16-word store loses at least the words that arrive beyond those taken
  // and the 16 it can hold, whatever it held when the freeze began. Up to
  // two words taken near each end of the interval are still in the output
  // pipeline, and the gap after a dropped word shows once the next word
  // leaves the store.
  task automatic end_overflow(input string where);
    impairment_t setting;
    realtime     frozen_to;
    int          arrived [TRIBUTARIES];
    int          taken [TRIBUTARIES];
    int          lost;
    int          low;
    while (mapper.multiframe < raised_multiframe + RAISE_MULTIFRAMES || mapper.frame < 12) begin
      tx_cycles(200);
    end
    frozen_to = $realtime;
    setting = '0;
    for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
      taken[t] = transmit_model.data_words[t] - frozen_taken[t];
      arrived[t] = mapper.arrivals_between(t, frozen_from, frozen_to);
      write_setting(t, setting);
    end
    tx_cycles(2000);
    for (int t = FROZEN_FIRST; t < FROZEN_FIRST + FROZEN_COUNT; t++) begin
      lost = transmit_model.gaps_before(t, frozen_to) - transmit_model.gaps_before(t, frozen_from);
      low = arrived[t] - taken[t] - STORE_WORDS - 4;
      $display("BENCH %s: tributary %0d frozen, %0d words arrived, %0d taken, %0d lost, at least %0d due",
               where, t, arrived[t], taken[t], lost, low);
      if (low < 1) begin
        bench_error($sformatf("%s: bench froze tributary %0d without an overflow being due (%0d arrived, %0d taken)",
                              where, t, arrived[t], taken[t]));
      end else if (lost < low) begin
        bench_error($sformatf("%s: tributary %0d lost only %0d words while frozen, at least %0d due", where, t, lost, low));
      end
    end
  endtask

  // Every tributary underflows while the receive side is in reset. The
  // reset lasts five frames and must end by frame 14.
  localparam int COUNTED_TRIBUTARY = 44;

  task automatic underflow_reset(input string where);
    logic [31:0] previous;
    int          reads;
    int          rises;
    while (!(mapper.row == 0 && mapper.frame <= 8)) begin
      @(posedge clk_rx);
    end
    #(0.05);

    // UNDERFLOWS read back to back while it counts
    reads = 0;
    rises = 0;
    fork
      receive_reset(cycles_ns(MULTIFRAME_CYCLES / 4));
      begin
        tx_cycles(400);
        read_counter_run(COUNTED_TRIBUTARY, 1'b1, MULTIFRAME_CYCLES / 4 - 800, previous, reads, rises,
                         {where, ", UNDERFLOWS while counting"});
      end
    join
    if (rises < reads / 2) begin
      bench_error($sformatf("%s: UNDERFLOWS[%0d] rose in only %0d of %0d reads while counting", where, COUNTED_TRIBUTARY, rises, reads));
    end
    tx_cycles(MULTIFRAME_CYCLES / 8);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (active_map.size[t] > 0 && transmit_model.underflows[t] < 100) begin
        bench_error($sformatf("%s: tributary %0d counted only %0d underflows during the receive reset", where, t, transmit_model.underflows[t]));
      end
    end
    check_counters(where);
  endtask

  task automatic measure_throughput();
    realtime start_time;
    longint  start_receive;
    longint  start_transmit;
    real     receive_gbps;
    real     transmit_gbps;
    start_time = $realtime;
    start_receive = receive_windows;
    start_transmit = transmit_windows;
    tx_cycles(MULTIFRAME_CYCLES / 4);
    receive_gbps = real'(receive_windows - start_receive) * BUS_BITS / ($realtime - start_time);
    transmit_gbps = real'(transmit_windows - start_transmit) * BUS_BITS / ($realtime - start_time);
    $display("FIGURE workload_from_ns %0.1f", start_time);
    $display("FIGURE rx_gbps %0.2f", receive_gbps);
    $display("FIGURE tx_gbps %0.2f", transmit_gbps);
    if (receive_gbps < 451.0 || transmit_gbps < 451.0) begin
      bench_error($sformatf("throughput below 451 Gb/s: receive %0.2f, transmit %0.2f", receive_gbps, transmit_gbps));
    end
  endtask

  // Every tributary carries data at full rate, while groups of them meet
  // CRC errors, programmed corruption, offsets, freeze and overflow
  task automatic run_traffic();
    gmp_map map;

    // One offset carries Cm past 952
    map = traffic_map();
    plan_receive(map, 880, 940);
    mapper.plan_cm[OFFSET_TRIBUTARY[2]] = CM_MAX;
    fork
      inject_crc_errors(CRC_FIRST, CRC_COUNT);
    join_none
    bring_up(map, 20.0, 1'b1);
    start_corruption(CORRUPT_FIRST);
    wait_delivery(10, 4.0, "workload");
    measure_throughput();
    check_crc_registers(CRC_FIRST, "crc_errors");
    $display("FIGURE workload_to_ns %0.1f", $realtime);

    // Offsets, freeze and overflow side by side, with staging writes
    // throughout the multiframe of decisions that follows
    start_offsets();
    start_overflow();
    stage_while_applied(MULTIFRAME_CYCLES, "impairments, staging");
    change_offset("impairments, offsets");
    end_overflow("overflow");
    end_offsets();
    tx_cycles(MULTIFRAME_CYCLES);
    check_corruption(CORRUPT_FIRST, "impairments");
    check_offsets("impairments");
    check_crc_totals(CRC_FIRST, CRC_COUNT, "crc_errors");
    expect_read_keeps(ADDRESS_CRC8_ERRORS + 13'(16 * CRC_FIRST), "crc_errors, CRC8_ERRORS read twice");
    expect_read_keeps(ADDRESS_CRC5_ERRORS + 13'(16 * (CRC_FIRST + 1)), "crc_errors, CRC5_ERRORS read twice");
    check_counters("workload, after impairments and overflow");
    underflow_reset("overflow, receive reset");
  endtask

  // --------------------------------------------------------------------------
  // Run: maps
  // --------------------------------------------------------------------------

  task automatic run_maps(input bit then_change, input bit then_late_commit = 1'b0);
    gmp_map map;
    gmp_map whole;
    bit     taken [TRIBUTARIES];

    map = mixed_map();
    plan_receive(map, 200, 950);
    mapper.plan_cm[41] = CM_MAX;
    mapper.plan_cm[0] = 17;
    bring_up(map, 20.0, 1'b0);
    wait_delivery(20, 4.0, "maps, mixed sizes");
    check_jc_registers('{3, 79, 41, 0}, "maps, mixed sizes");
    check_counters("maps, mixed sizes");

    // Tributaries with their own JC checks keep their slots
    if (then_change) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        taken[t] = t == 0 || t == 3 || t == 41 || t == 79 || (map.size[t] == 0 && t < 60);
      end
      change_map(map, "map_change", taken);
      commit_pair("map_change, two commits in a row");
    end

    // One tributary on all 80 slots
    whole = new();
    for (int g = 0; g < SLOTS; g++) begin
      whole.owner[g] = 37;
    end
    whole.derive();
    mapper.plan_cm[37] = 700;
    mapper.plan_cnd[37] = 1279;
    commit_map(whole);
    wait_delivery(40, 4.0, "maps, one tributary");
    rebase_touched();
    check_jc_registers('{37}, "maps, one tributary");
    check_counters("maps, one tributary");
    if (then_late_commit) begin
      late_commit(whole, 37);
    end
  endtask

  // Tributaries 20 to 39 take the slots of slice 3, so each one's JC is the
  // last taken in its frame. In one receive multiframe their CRC-8 fails
  // while RX_JC of tributary 50 is read back to back, and each must keep
  // its own Cm of the multiframe before, not one from the register read.
  localparam int HISTORY_FIRST  = 20;
  localparam int HISTORY_READER = 50;

  task automatic history_reads();
    gmp_map      map;
    logic [31:0] data;
    logic [1:0]  response;
    int          target;
    int          reads;

    map = new();
    for (int i = 0; i < SLOTS_PER_SLICE; i++) begin
      map.owner[SLOTS_PER_SLICE * (SLICES - 1) + i] = HISTORY_FIRST + i;
    end
    map.owner[10] = HISTORY_READER;
    map.derive();
    for (int t = HISTORY_FIRST; t < HISTORY_FIRST + SLOTS_PER_SLICE; t++) begin
      mapper.plan_cm[t] = 400 + $urandom % 400;
      mapper.plan_cnd[t] = $urandom % 16;
    end
    mapper.plan_cm[HISTORY_READER] = 880;
    mapper.plan_cnd[HISTORY_READER] = 7;
    commit_map(map);
    wait_delivery(20, 4.0, "history_reads, after the map change");
    rebase_touched();

    until_receive_frame(10);
    target = mapper.multiframe + 1;
    for (int t = HISTORY_FIRST; t < HISTORY_FIRST + SLOTS_PER_SLICE; t++) begin
      mapper.plan_crc8_flip[t] = 8'h24;
      mapper.plan_cm[t] = saturate(mapper.plan_cm[t] + 5, 1, CM_MAX);
    end
    while (mapper.multiframe < target) begin
      @(posedge clk_rx);
    end
    reads = 0;
    while (mapper.multiframe == target) begin
      register_read(ADDRESS_RX_JC + 13'(16 * HISTORY_READER), data, response);
      reads++;
    end
    if (reads < 200) begin
      bench_error($sformatf("history_reads: only %0d RX_JC reads in the multiframe with CRC-8 errors", reads));
    end
    wait_delivery(20, 4.0, "history_reads, after the CRC-8 errors");
    check_jc_registers('{HISTORY_FIRST, HISTORY_FIRST + 6, HISTORY_FIRST + 13, HISTORY_READER}, "history_reads");
    check_counters("history_reads");
  endtask

  // --------------------------------------------------------------------------
  // Run: alignment
  // --------------------------------------------------------------------------

  // A demapper stop abandons the words accepted in the round in progress, so
  // a loss window opens two rounds before the event that it marks.
  localparam int ROUND_CYCLES = SLOTS_PER_SLICE * BLOCK_BYTES / LANE_BYTES;

  function automatic void mark_loss(input int frames_before, input int frames_after);
    transmit_model.loss_start.push_back($realtime - cycles_ns(frames_before * FRAME_CYCLES + 2 * ROUND_CYCLES));
    transmit_model.loss_end.push_back($realtime + cycles_ns(frames_after * FRAME_CYCLES));
  endfunction

  task automatic expect_alarms(input logic [31:0] expected, input string what);
    register_expect(ADDRESS_ALARMS, expected, 32'hFFFF_FFFF, what);
    register_write(ADDRESS_ALARMS, 32'h7);
    register_expect(ADDRESS_ALARMS, 32'h0, 32'hFFFF_FFFF, {what, ", after clearing"});
  endtask

  task automatic run_alignment(input bit then_registers, input bit then_staging = 1'b0);
    gmp_map map;
    int     frame;
    int     late_slots [2];

    late_slots = '{4, 16};

    // Lane 0 carries tributaries on slots 4 and 16, where a word may meet
    // the late frame start with a nearly empty store
    map = single_slot_map(24);
    foreach (late_slots[k]) begin
      if (map.owner[late_slots[k]] < 0) begin
        for (int g = SLOTS_PER_SLICE; g < SLOTS; g++) begin
          if (map.owner[g] >= 0 && map.owner[late_slots[k]] < 0) begin
            map.owner[late_slots[k]] = map.owner[g];
            map.owner[g] = -1;
          end
        end
      end
    end
    map.derive();
    for (int t = 0; t < 24; t++) begin
      map.pass_through[t] = t % 3 == 0;
    end
    plan_receive(map, 400, 900);
    bring_up(map, 20.0, 1'b0);
    expect_status(32'h0000_00FF, 32'h0000_00FF, "STATUS in lock");
    register_expect(ADDRESS_MARKER_PERIOD, MULTIFRAME_CYCLES, 32'hFFFF_FFFF, "MARKER_PERIOD");
    register_expect(ADDRESS_ALARMS, 32'h0, 32'hFFFF_FFFF, "ALARMS in lock");

    // A short marker period stops the stream until a good period ends
    while (transmit_model.frame != 12) begin
      tx_cycles(100);
    end
    marker_once = MULTIFRAME_CYCLES - 180;
    while (last_marker_period != MULTIFRAME_CYCLES - 180) begin
      tx_cycles(100);
    end
    tx_cycles(200);
    register_expect(ADDRESS_MARKER_PERIOD, MULTIFRAME_CYCLES - 180, 32'hFFFF_FFFF, "MARKER_PERIOD after a short period");
    expect_status(32'h0000_007F, 32'h0000_00FF, "STATUS after a short period");
    register_expect(ADDRESS_ALARMS, 32'h4, 32'hFFFF_FFFF, "ALARMS after a short period");

    // A longer period spreads the words, then the usual period returns
    marker_once = MULTIFRAME_CYCLES + 48;
    tx_cycles(MULTIFRAME_CYCLES);
    register_expect(ADDRESS_MARKER_PERIOD, MULTIFRAME_CYCLES + 48, 32'hFFFF_FFFF, "MARKER_PERIOD after a long period");
    expect_status(32'h0000_00FF, 32'h0000_00FF, "STATUS with a long period");
    expect_alarms(32'h4, "ALARMS after a short period");
    wait_delivery(10, 4.0, "alignment, before lane faults");

    // The stream stopped during start-up, so the stores filled and dropped
    // words that lie before the first word taken, where the transmit stream
    // cannot show them. The counts are read as the new base.
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (active_map.size[t] > 0) begin
        rebase_after[t] = $realtime;
      end
    end
    rebase_touched();

    // Two bad OMFI values on lane 1 keep the lock and every word: a lost word
    // would show as a gap that no overflow count explains
    until_receive_frame(4);
    mapper.omfi_offset[1] = 7;
    until_receive_frame(6);
    mapper.omfi_offset[1] = 0;
    until_receive_frame(8);
    expect_status(32'h0000_00FF, 32'h0000_00FF, "STATUS after two OMFI errors");
    until_receive_frame(10);
    register_expect(ADDRESS_ALARMS, 32'h0, 32'hFFFF_FFFF, "ALARMS after two OMFI errors");

    // Three bad OMFI values on lane 2 unlock it until two good ones
    until_receive_frame(12);
    mapper.omfi_offset[2] = 9;
    mark_loss(0, 8);
    until_receive_frame(15);
    mapper.omfi_offset[2] = 0;
    for (frame = 14; frame < FRAMES; frame++) begin
      mapper.blind_frame[frame] = 1'b1;
    end
    until_receive_frame(16);
    expect_status(32'h0000_002F, 32'h0000_007F, "STATUS with lane 2 unlocked");
    until_receive_frame(1);
    expect_status(32'h0000_007F, 32'h0000_007F, "STATUS after relock");
    expect_alarms(32'h1, "ALARMS after loss of lock");

    // Lanes 1 and 3 lock to other frame numbers: locked but not aligned
    until_receive_frame(4);
    mapper.omfi_offset[1] = 5;
    mapper.omfi_offset[3] = 5;
    mark_loss(0, 13);
    for (frame = 5; frame < FRAMES; frame++) begin
      mapper.blind_frame[frame] = 1'b1;
    end
    // The third mismatching frame and the next one are consecutive, so the
    // lanes are locked again from the OMFI of frame 7
    until_receive_frame(8);
    expect_status(32'h0000_003F, 32'h0000_007F, "STATUS one frame after lanes 1 and 3 lost lock");
    until_receive_frame(10);
    expect_status(32'h0000_003F, 32'h0000_007F, "STATUS with lanes 1 and 3 on other frame numbers");
    mapper.omfi_offset[1] = 0;
    mapper.omfi_offset[3] = 0;
    until_receive_frame(17);
    expect_status(32'h0000_007F, 32'h0000_007F, "STATUS after realignment");
    expect_alarms(32'h3, "ALARMS after misalignment");

    // A late frame start on lane 0 misaligns one frame and keeps the lock
    until_receive_frame(7);
    receive_late_start[0] = 1'b1;
    mark_loss(0, 3);
    for (frame = 8; frame < 11; frame++) begin
      mapper.blind_frame[frame] = 1'b1;
    end
    until_receive_frame(12);
    expect_status(32'h0000_007F, 32'h0000_007F, "STATUS after a late frame start");
    expect_alarms(32'h2, "ALARMS after a late frame start");
    tx_cycles(MULTIFRAME_CYCLES / 4);
    check_counters("alignment");
    if (then_registers) begin
      registers(map, then_staging);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: map_change
  // --------------------------------------------------------------------------

  // First tributary of the map with a size in the range that no role has
  // taken yet, preferring one whose JC is in the given frame
  function automatic int pick_tributary(input gmp_map map, input int low, input int high, ref bit taken [TRIBUTARIES],
                                        input int frame = -1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (!taken[t] && map.size[t] >= low && map.size[t] <= high &&
            (pass == 1 || frame < 0 || (map.last_slot[t] >= 0 && map.last_slot[t] % SLOTS_PER_SLICE == frame))) begin
          taken[t] = 1'b1;
          return t;
        end
      end
    end
    bench_error($sformatf("bench: no tributary of %0d to %0d slots for a map change", low, high));
    return -1;
  endfunction

  // First free slot of the list, preferring one in the given frame
  function automatic int take_free(ref int free [$], input int frame);
    int g;
    foreach (free[i]) begin
      if (free[i] % SLOTS_PER_SLICE == frame) begin
        g = free[i];
        free.delete(i);
        return g;
      end
    end
    return free.pop_front();
  endfunction

  // A move, growth from 2 to 4 slots, shrinking to 1 slot, a removal, a new
  // tributary of 2 slots and a mode change, all on slots free before.
  // The frame 0 decisions of the first new multiframe are made with the old
  // map, and the first decisions after the restart may find the old context
  // bank, so the roles take JC frames 0, 1 and 2 where the maps allow.
  task automatic change_map(input gmp_map map, input string where, input bit reserved [TRIBUTARIES]);
    bit     taken [TRIBUTARIES];
    gmp_map next;
    int     free [$];
    int     moved;
    int     grown;
    int     shrunk;
    int     removed;
    int     added;
    int     mode;
    int     kept;

    taken = reserved;
    moved = pick_tributary(map, 1, 1, taken, 0);
    grown = pick_tributary(map, 2, 2, taken);
    shrunk = pick_tributary(map, 4, SLOTS, taken);
    removed = pick_tributary(map, 1, SLOTS, taken);
    mode = pick_tributary(map, 1, SLOTS, taken);
    added = pick_tributary(map, 0, 0, taken);
    if (moved < 0 || grown < 0 || shrunk < 0 || removed < 0 || mode < 0 || added < 0) begin
      return;
    end

    next = new();
    next.copy(map);
    for (int g = 0; g < SLOTS; g++) begin
      if (next.owner[g] < 0) begin
        free.push_back(g);
      end
    end
    if (free.size() < 5) begin
      bench_error("bench: fewer than five free slots for a map change");
      return;
    end

    // Shrunk tributary keeps a frame 2 slot if it has one
    kept = -1;
    for (int g = 0; g < SLOTS; g++) begin
      if (map.owner[g] == shrunk && (kept < 0 || g % SLOTS_PER_SLICE == 2) && kept % SLOTS_PER_SLICE != 2) begin
        kept = g;
      end
    end
    for (int g = 0; g < SLOTS; g++) begin
      if (map.owner[g] == moved || (map.owner[g] == shrunk && g != kept) || map.owner[g] == removed) begin
        next.owner[g] = -1;
      end
    end
    next.owner[take_free(free, 1)] = moved;
    next.owner[take_free(free, 2)] = added;
    next.owner[take_free(free, 0)] = added;
    next.owner[take_free(free, -1)] = grown;
    next.owner[take_free(free, -1)] = grown;
    next.derive();
    next.pass_through[mode] = !map.pass_through[mode];
    mapper.plan_cm[added] = 640;
    mapper.plan_cnd[added] = 21;

    $display("BENCH map change roles: moved %0d (JC frame %0d to %0d), grown %0d (%0d to %0d), shrunk %0d (%0d to %0d), removed %0d, added %0d (frame %0d), mode %0d",
             moved, map.last_slot[moved] % SLOTS_PER_SLICE, next.last_slot[moved] % SLOTS_PER_SLICE,
             grown, map.last_slot[grown] % SLOTS_PER_SLICE, next.last_slot[grown] % SLOTS_PER_SLICE,
             shrunk, map.last_slot[shrunk] % SLOTS_PER_SLICE, next.last_slot[shrunk] % SLOTS_PER_SLICE,
             removed, added, next.last_slot[added] % SLOTS_PER_SLICE, mode);

    // Untouched tributaries never restart: no zero word may appear
    for (int t = 0; t < TRIBUTARIES; t++) begin
      transmit_model.no_zero[t] = next.size[t] > 0 && map.same_slots(next, t);
    end
    commit_map(next);
    wait_delivery(20, 4.0, {where, ", after"});
    rebase_touched();
    check_counters(where);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      transmit_model.no_zero[t] = 1'b0;
    end
  endtask

  task automatic run_map_change();
    gmp_map map;
    int     order [SLOTS];
    int     places [$];
    bit     taken [TRIBUTARIES];

    // Thirty tributaries of one to four slots. Tributary 4 sits alone in
    // frame 0, tributary 7 holds a frame 2 slot, and slots of frames 0, 1
    // and 2 stay free.
    map = new();
    map.owner[40] = 4;
    map.owner[62] = 7;
    shuffle(order);
    for (int g = 0; g < SLOTS; g++) begin
      if (order[g] != 1 && order[g] != 2 && order[g] != 20 && order[g] != 40 && order[g] != 62) begin
        places.push_back(order[g]);
      end
    end
    for (int t = 0; t < 30; t++) begin
      for (int k = (t == 4 || t == 7) ? 1 : 0; k <= t % 4 && places.size() > 4; k++) begin
        map.owner[places.pop_front()] = t;
      end
    end
    map.derive();
    // Roles fall on tributaries 4, 5, 7, 8, 9 and 60
    for (int t = 0; t < 30; t++) begin
      map.pass_through[t] = t % 4 == 2;
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      taken[t] = t < 4 || t == 6 || (t >= 30 && t < 60);
    end
    plan_receive(map, 400, 900);
    bring_up(map, 20.0, 1'b0);
    wait_delivery(10, 4.0, "map_change, before");
    change_map(map, "map_change", taken);
  endtask

  // --------------------------------------------------------------------------
  // Run: late_commit
  // --------------------------------------------------------------------------

  task automatic run_late_commit();
    gmp_map whole;
    whole = new();
    for (int g = 0; g < SLOTS; g++) begin
      whole.owner[g] = 37;
    end
    whole.derive();
    plan_receive(whole, 600, 800);
    mapper.plan_cm[37] = 700;
    mapper.plan_cnd[37] = 1279;
    bring_up(whole, 20.0, 1'b0);
    wait_delivery(20, 4.0, "late_commit, before");
    late_commit(whole, 37);
  endtask

  // Waits until the port has sent the JC of a tributary in a multiframe
  task automatic until_transmit_jc(input int t, input int multiframe);
    int frame;
    frame = active_map.last_slot[t] % SLOTS_PER_SLICE;
    while (transmit_model.multiframe < multiframe ||
           (transmit_model.multiframe == multiframe && (transmit_model.frame < frame ||
                                                        (transmit_model.frame == frame && transmit_model.row < ROWS - 1)))) begin
      tx_cycles(200);
    end
  endtask

  // The COMMIT write lands this many cycles into frame 19 of a transmit
  // multiframe at the port, after the decision scan for frame 0 has begun
  // and far enough from the multiframe start for the walk to end first.
  localparam int LATE_COMMIT_CYCLES = 500;

  // A commit that reaches the transmit side during frame 19 is taken at the
  // multiframe start after next, because the frame 0 decisions of the next
  // multiframe are already made with the old map. The receive side takes it
  // at its own next start, so COMMIT shows a multiframe with the receive
  // side alone done. The commit changes only the mode of a tributary from
  // filter to pass-through. On 80 slots its filter CnD is a multiple of 20,
  // so a received CnD of 1279 in its JC shows which mode made the decision.
  task automatic late_commit(input gmp_map map, input int t);
    gmp_map next;
    int     receive_target;
    int     transmit_target;
    int     jc_start;
    int     checks_start;
    int     position;
    bit     reachable;

    next = new();
    next.copy(map);
    next.pass_through[t] = 1'b1;
    write_map(next);
    reachable = 1'b0;
    for (int u = 0; u < 64; u++) begin
      reachable |= filter_cnd(u, map.size[t]) == mapper.plan_cnd[t];
    end
    if (map.pass_through[t] || reachable) begin
      bench_error($sformatf("bench: tributary %0d must start in filter mode with a received CnD that filter mode can't send", t));
    end

    // Commit in frame 19, a few frames ahead of the receive multiframe start
    forever begin
      position = transmit_model.row * ROW_CYCLES + transmit_model.cycle;
      if (transmit_model.frame == FRAMES - 1 && position >= LATE_COMMIT_CYCLES && position < LATE_COMMIT_CYCLES + 100) begin
        break;
      end
      tx_cycles(10);
    end
    receive_target = mapper.multiframe + 1;
    transmit_target = transmit_model.multiframe + 2;
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    if (mapper.frame > FRAMES - 3) begin
      bench_error("bench: late commit came too close to a receive multiframe start");
    end
    mapper.schedule_map(next, receive_target);
    transmit_model.schedule_map(next, transmit_target);
    active_map.copy(next);
    jc_start = transmit_model.jc_count[t];
    checks_start = transmit_model.decision_checks[t];

    // Receive side switched, transmit side not yet
    while (transmit_model.multiframe < transmit_target - 1 || transmit_model.frame < 10) begin
      tx_cycles(200);
    end
    register_expect(ADDRESS_COMMIT, 32'h3, 32'hFFFF_FFFF, "late_commit: COMMIT between the receive and the transmit switch");

    // Last JC in filter mode, then the first in pass-through
    until_transmit_jc(t, transmit_target - 1);
    if (transmit_model.sent_cnd[t] == mapper.plan_cnd[t]) begin
      bench_error($sformatf("late_commit: tributary %0d sent the received CnD %0d in multiframe %0d, before the transmit side may take the commit",
                            t, transmit_model.sent_cnd[t], transmit_model.multiframe));
    end
    wait_commit(2.0);
    register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "late_commit: COMMIT after both switches");
    until_transmit_jc(t, transmit_target);
    if (transmit_model.sent_cnd[t] != mapper.plan_cnd[t]) begin
      bench_error($sformatf("late_commit: tributary %0d sent CnD %0d in multiframe %0d, expected the received %0d in pass-through",
                            t, transmit_model.sent_cnd[t], transmit_model.multiframe, mapper.plan_cnd[t]));
    end
    if (transmit_model.jc_count[t] - jc_start < 3 || transmit_model.decision_checks[t] - checks_start < 3) begin
      bench_error($sformatf("late_commit: tributary %0d sent %0d JC after the commit, %0d of them judged, 3 needed",
                            t, transmit_model.jc_count[t] - jc_start, transmit_model.decision_checks[t] - checks_start));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: drift
  // --------------------------------------------------------------------------

  // Receive fast until every listed tributary has dropped words, then slow
  // until every one has underflowed
  task automatic drift(input int list [$], input real ppm);
    int          gaps_before [TRIBUTARIES];
    int          underflows_before [TRIBUTARIES];
    longint      limit;
    bit          all;
    logic [31:0] previous;
    int          reads;
    int          rises;

    foreach (list[i]) begin
      gaps_before[list[i]] = transmit_model.gaps[list[i]];
      underflows_before[list[i]] = transmit_model.underflows[list[i]];
    end

    // Receive fast: the stores fill up and drop words. The first
    // tributary's OVERFLOWS is read back to back meanwhile.
    set_rx_ppm(ppm);
    limit = transmit_cycle + longint'(4.0 * MULTIFRAME_CYCLES * 16.0 * 1.0e6 / (CM_MAX * ppm));
    reads = 0;
    rises = 0;
    do begin
      read_counter_run(list[0], 1'b0, 2000, previous, reads, rises, "drift, OVERFLOWS while counting");
      all = 1'b1;
      foreach (list[i]) begin
        all &= transmit_model.gaps[list[i]] > gaps_before[list[i]];
      end
    end while (!all && transmit_cycle < limit);
    if (rises == 0) begin
      bench_error($sformatf("drift: OVERFLOWS[%0d] never rose in %0d reads while words were dropped", list[0], reads));
    end
    check_counters("drift, receive fast");

    // Receive slow: the stores drain and underflow, and the first
    // tributary's UNDERFLOWS is read back to back
    set_rx_ppm(-ppm);
    limit = transmit_cycle + longint'(4.0 * MULTIFRAME_CYCLES * 16.0 * 1.0e6 / (CM_MAX * ppm));
    reads = 0;
    rises = 0;
    do begin
      read_counter_run(list[0], 1'b1, 2000, previous, reads, rises, "drift, UNDERFLOWS while counting");
      all = 1'b1;
      foreach (list[i]) begin
        all &= transmit_model.underflows[list[i]] > underflows_before[list[i]];
      end
    end while (!all && transmit_cycle < limit);
    if (rises == 0) begin
      bench_error($sformatf("drift: UNDERFLOWS[%0d] never rose in %0d reads while the store ran empty", list[0], reads));
    end
    set_rx_ppm(0.0);
    tx_cycles(MULTIFRAME_CYCLES / 8);
    check_counters("drift, receive slow");
    foreach (list[i]) begin
      if (transmit_model.gaps[list[i]] == gaps_before[list[i]] || transmit_model.underflows[list[i]] == underflows_before[list[i]]) begin
        bench_error($sformatf("drift: tributary %0d slipped %0d words up and %0d down", list[i],
                              transmit_model.gaps[list[i]] - gaps_before[list[i]],
                              transmit_model.underflows[list[i]] - underflows_before[list[i]]));
      end
    end
  endtask

  // Pass-through with clk_rx off frequency. A slip at 100 ppm takes about a
  // hundred multiframes, so this run uses 5% unless +drift_ppm says otherwise.
  function automatic real drift_ppm();
    real ppm;
    if (!$value$plusargs("drift_ppm=%f", ppm)) begin
      ppm = 50000.0;
    end
    return ppm;
  endfunction

  task automatic run_drift();
    gmp_map map;
    int     list [$];

    map = single_slot_map(16);
    for (int t = 0; t < 16; t++) begin
      map.pass_through[t] = 1'b1;
      list.push_back(t);
    end
    plan_receive(map, 850, 900);
    bring_up(map, 20.0, 1'b1);
    wait_delivery(10, 4.0, "drift, before");
    drift(list, drift_ppm());
  endtask

  // --------------------------------------------------------------------------
  // Run: resets_alone
  // --------------------------------------------------------------------------

  // A read that may meet the rise of a side's ready ends with SLVERR and 0,
  // or with OKAY and the value after that side's reset
  task automatic read_after_reset(input logic [12:0] address, input logic [31:0] reset_value, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    register_read(address, data, response);
    if (!((response === SLVERR && data === 32'h0) || (response === OKAY && data === reset_value))) begin
      bench_error($sformatf("%s: read of 0x%04x answered %b with 0x%08x", what, address, response, data));
    end
  endtask

  task automatic read_expect_error(input logic [12:0] address, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    register_read(address, data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      bench_error($sformatf("%s: read of 0x%04x answered %b with 0x%08x, expected SLVERR and 0", what, address, response, data));
    end
  endtask

  // Waits until the next marker is between lead and lead + 100 cycles away
  task automatic until_before_marker(input int lead);
    while (last_marker_cycle < 0 ||
           last_marker_cycle + marker_period - transmit_cycle > lead + 100 ||
           last_marker_cycle + marker_period - transmit_cycle < lead) begin
      tx_cycles(50);
    end
  endtask

  // Each reset alone on a running port that carries the given map
  task automatic resets_alone(input gmp_map map);
    logic [31:0] data;
    logic [1:0]  response;
    int          t;

    // Configuration reset alone, in the middle of an access: the data sides
    // go on with the committed map, so no tributary restarts
    for (t = 0; t < 24; t++) begin
      transmit_model.no_zero[t] = 1'b1;
    end
    fork
      register_read(ADDRESS_OVERFLOWS, data, response);
      begin
        tx_cycles(3);
        configuration_reset(cycles_ns(100));
      end
    join
    register_read(ADDRESS_SLOT_MAP + 13'(4 * map.last_slot[0]), data, response);
    if (response !== OKAY || data !== 32'h0) begin
      bench_error($sformatf("resets_alone: first read after the configuration reset answered %b with 0x%08x, expected OKAY and 0", response, data));
    end
    register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after the configuration reset");
    register_expect(ADDRESS_ID, ID_INTERFACE, ID_NAME_MASK, "ID after the configuration reset");
    tx_cycles(MULTIFRAME_CYCLES / 4);

    // Configuration reset while a commit of the same map is pending: the
    // commit completes and no tributary restarts
    commit_same_map("COMMIT pending before a configuration reset");
    tx_cycles(100);
    configuration_reset(minimum_reset_ns());
    register_expect(ADDRESS_COMMIT, 32'h1, 32'h7, "COMMIT pending after a configuration reset");
    wait_commit(3.0);
    register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after a configuration reset while pending");
    for (t = 0; t < 24; t++) begin
      transmit_model.no_zero[t] = 1'b0;
    end

    // Receive reset alone, in the middle of traffic. A release late in the
    // allowed frames shortens the wait for the next multiframe start.
    until_receive_frame(10);
    fork
      receive_reset(cycles_ns(400));
      begin
        tx_cycles(60);
        read_expect_error(ADDRESS_RX_JC + 13'(16 * 5), "resets_alone, RX_JC during the receive reset");
        read_expect_error(ADDRESS_OVERFLOWS + 13'(16 * 5), "resets_alone, OVERFLOWS during the receive reset");
        register_read(ADDRESS_TX_JC + 13'(16 * 5), data, response);
        if (response !== OKAY) begin
          bench_error($sformatf("resets_alone: TX_JC during the receive reset answered %b", response));
        end
        register_write(ADDRESS_COMMIT, 32'h1, SLVERR);
        register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after a write refused in the receive reset");
      end
    join
    read_after_reset(ADDRESS_RX_JC + 13'(16 * 5), 32'h0, "resets_alone, first access after the receive reset");
    register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after the receive reset");
    wait_delivery(20, 5.0, "resets_alone, after the receive reset");
    check_counters("resets_alone, receive reset");

    // Transmit reset alone, in the middle of traffic. The release comes
    // about 400 cycles before a marker, which then starts the period count.
    until_before_marker(800);
    fork
      transmit_reset(cycles_ns(400));
      begin
        tx_cycles(60);
        read_expect_error(ADDRESS_TX_JC + 13'(16 * 6), "resets_alone, TX_JC during the transmit reset");
        read_expect_error(ADDRESS_IMP_LOW + 13'(8 * 6), "resets_alone, IMP_LOW during the transmit reset");
        register_expect(ADDRESS_CRC8_ERRORS + 13'(16 * 6), 32'h0, 32'hFFFF_FFFF, "CRC8_ERRORS during the transmit reset");
        register_write(ADDRESS_COMMIT, 32'h1, SLVERR);
        register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after a write refused in the transmit reset");
      end
    join
    read_after_reset(ADDRESS_TX_JC + 13'(16 * 6), 32'h0, "resets_alone, first access after the transmit reset");
    wait_ready(4000);
    register_expect(ADDRESS_TX_JC + 13'(16 * 6), 32'h0, 32'hFFFF_FFFF, "TX_JC after the transmit reset");
    wait_delivery(20, 5.0, "resets_alone, after the transmit reset");
    check_counters("resets_alone, transmit reset");
  endtask

  task automatic run_resets_alone();
    gmp_map map;
    map = single_slot_map(24);
    for (int t = 0; t < 24; t++) begin
      map.pass_through[t] = t % 3 == 1;
    end
    plan_receive(map, 400, 900);
    bring_up(map, 20.0, 1'b0);
    wait_delivery(10, 4.0, "resets_alone, before");
    resets_alone(map);
  endtask

  // --------------------------------------------------------------------------
  // Run: resets_minimum
  // --------------------------------------------------------------------------

  // One access to a resource behind the handshake into the reset domain,
  // with the reset of that domain asserted offset clk_tx cycles after the
  // access starts, for the minimum length
  task automatic reset_during_access(input int domain, input int offset, input logic [12:0] address,
                                     input bit with_configuration = 1'b0);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    fork
      axi.read(address, data, response, completed);
      begin
        tx_cycles(offset);
        case (domain)
          0: receive_reset(minimum_reset_ns());
          1: transmit_reset(minimum_reset_ns());
          default: configuration_reset(minimum_reset_ns());
        endcase
      end
      begin
        if (with_configuration) begin
          tx_cycles(offset);
          configuration_reset(minimum_reset_ns());
        end
      end
    join
    if (domain != 2 && !with_configuration && !completed) begin
      bench_error($sformatf("resets_minimum: access to 0x%04x with reset %0d at offset %0d never ended", address, domain, offset));
    end
    if (domain != 2 && completed && response === SLVERR && data !== 32'h0) begin
      bench_error($sformatf("resets_minimum: read with reset %0d at offset %0d returned SLVERR with 0x%08x", domain, offset, data));
    end
    register_expect(ADDRESS_ID, ID_INTERFACE, ID_NAME_MASK, $sformatf("ID after reset %0d at offset %0d", domain, offset));
  endtask

  // A receive-side read takes 26 clk_tx cycles from its request to its
  // response, and a transmit-side read 18, so each sweep covers all of them
  localparam int SWEEP_CYCLES = 32;

  task automatic run_resets_minimum(input bit then_alone);
    gmp_map      map;
    int          t;
    logic [31:0] stored_low;
    logic [31:0] stored_high;

    // From a random start, every reset together for the minimum length
    map = single_slot_map(24);
    for (t = 0; t < 24; t++) begin
      map.pass_through[t] = t % 3 == 2;
    end
    plan_receive(map, 400, 900);
    bring_up(map, minimum_reset_ns(), 1'b0);
    wait_delivery(10, 4.0, "resets_minimum, after power-on");

    // Configuration reset in each cycle of a receive-side read
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      reset_during_access(2, offset, ADDRESS_RX_JC + 13'(16 * (offset % 24)));
    end

    // Configuration reset in each cycle of an IMP_HIGH write
    stored_low = 32'h0;
    stored_high = 32'h0;
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      reset_during_program_write(offset, stored_low, stored_high);
    end

    // Transmit reset in each cycle of a transmit-side read, while words are
    // in flight through every cycle of the pointer transfers; every other
    // one together with the configuration reset, which stops clk_cfg
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      if (offset % 2 == 0) begin
        reset_during_access(1, offset, ADDRESS_TX_JC + 13'(16 * (offset % 24)));
      end else begin
        reset_during_access(1, offset, ADDRESS_TX_JC + 13'(16 * (offset % 24)), 1'b1);
      end
      tx_cycles(13 + offset);
    end

    // Receive reset in each cycle of a receive-side read, released by frame
    // 14 of a receive multiframe; every other one together with the
    // configuration reset, and the last together with the transmit reset.
    // A commit of the same map is pending through all of them.
    until_receive_frame(9);
    commit_same_map("COMMIT pending before the receive reset sweep");
    until_receive_frame(10);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      if (offset == SWEEP_CYCLES - 1) begin
        fork
          reset_during_access(0, offset, ADDRESS_RX_JC + 13'(16 * (offset % 24)));
          begin
            tx_cycles(offset);
            transmit_reset(minimum_reset_ns());
          end
        join
      end else if (offset % 2 == 0) begin
        reset_during_access(0, offset, ADDRESS_RX_JC + 13'(16 * (offset % 24)));
      end else begin
        reset_during_access(0, offset, ADDRESS_RX_JC + 13'(16 * (offset % 24)), 1'b1);
      end
      tx_cycles(11 + offset);
    end
    wait_commit(4.0);
    register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after the reset sweeps");
    wait_delivery(20, 5.0, "resets_minimum, after the reset sweeps");
    check_counters("resets_minimum, after the reset sweeps");
    if (then_alone) begin
      resets_alone(map);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: registers
  // --------------------------------------------------------------------------

  task automatic run_registers();
    gmp_map map;
    map = single_slot_map(12);
    for (int t = 0; t < 12; t++) begin
      map.pass_through[t] = t % 3 == 0;
    end
    plan_receive(map, 500, 900);
    bring_up(map, 20.0, 1'b0);
    registers(map);
  endtask

  // The receive walk of the 80 slots and the 64 cycles after it take about
  // 150 receive cycles from the COMMIT write, so 180 leaves room for the
  // crossing and the clk_cfg phase
  localparam int COMMIT_LEAD = 180;

  // Register tests on a running port whose map uses tributaries 0 to 5,
  // with tributary 3 in pass-through
  task automatic registers(input gmp_map map, input bit then_staging = 1'b0);
    impairment_t setting;
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          completed_flag;
    int          write_period;
    int          read_period;
    int          free;

    // Identification, status and unmapped addresses
    register_expect(ADDRESS_ID, ID_INTERFACE, ID_NAME_MASK, "ID");
    register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after the first commit");
    register_expect(13'h0014, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0014");
    register_expect(13'h0300, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0300");
    register_expect(13'h0A80, 32'h0, 32'hFFFF_FFFF, "unmapped transmit address 0x0A80");
    register_expect(13'h1500, 32'h0, 32'hFFFF_FFFF, "unmapped receive address 0x1500");
    register_expect(13'h1D00, 32'h0, 32'hFFFF_FFFF, "unmapped transmit address 0x1D00");
    register_write(13'h0014, 32'hFFFF_FFFF);
    register_write(ADDRESS_ID, 32'h0);
    register_write(ADDRESS_RX_JC, 32'hFFFF_FFFF);
    register_write(ADDRESS_UNDERFLOWS, 32'hFFFF_FFFF);
    register_expect(ADDRESS_ID, ID_INTERFACE, ID_NAME_MASK, "ID after writes");
    register_expect(13'h0014, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0014 after a write");
    register_expect(ADDRESS_ID + 13'h3, ID_INTERFACE, ID_NAME_MASK, "ID with address bits 1 and 0 set");

    // Shadow registers with byte strobes
    free = -1;
    for (int g = SLOTS - 1; g >= 0 && free < 0; g--) begin
      if (map.owner[g] < 0) begin
        free = g;
      end
    end
    axi.write(ADDRESS_SLOT_MAP + 13'(4 * free), 32'hFFFF_FFD5, 4'b0010, write_response, completed_flag);
    register_expect(ADDRESS_SLOT_MAP + 13'(4 * free), 32'h0, 32'hFFFF_FFFF, "SLOT_MAP after a write without its byte");
    axi.write(ADDRESS_SLOT_MAP + 13'(4 * free), 32'hFFFF_FFD5, 4'b0001, write_response, completed_flag);
    register_expect(ADDRESS_SLOT_MAP + 13'(4 * free), 32'hD5, 32'hFFFF_FFFF, "SLOT_MAP after a byte write");
    register_expect(ADDRESS_TRIB_MODE + 13'(4 * 3), 32'h1, 32'hFFFF_FFFF, "TRIB_MODE of a pass-through tributary");
    register_write(ADDRESS_TRIB_MODE + 13'(4 * 70), 32'hFFFF_FFFF);
    register_expect(ADDRESS_TRIB_MODE + 13'(4 * 70), 32'h1, 32'hFFFF_FFFF, "TRIB_MODE after writing ones");
    register_write(ADDRESS_TRIB_MODE + 13'(4 * 70), 32'h0);

    // A write waiting behind a held response goes ahead of an earlier read
    axi.read_then_write_behind(ADDRESS_SLOT_MAP + 13'(4 * free), 32'h0000_00D1, ADDRESS_SLOT_MAP + 13'(4 * free),
                               ADDRESS_SLOT_MAP + 13'(4 * free), 32'h0000_00D2, data, read_response,
                               read_period, write_period);
    if (read_response !== OKAY || data !== 32'hD2 || write_period < 0 || read_period < write_period) begin
      bench_error($sformatf("registers: read waiting before a write answered %b with 0x%08x, accepted in period %0d, the write in %0d",
                            read_response, data, read_period, write_period));
    end

    // A read goes ahead of a write whose data comes late
    axi.read_beside_address(ADDRESS_SLOT_MAP + 13'(4 * free), 32'h0000_00D3, ADDRESS_SLOT_MAP + 13'(4 * free), 6,
                            data, read_response, read_period, write_period);
    if (read_response !== OKAY || data !== 32'hD2 || read_period < 0 || write_period < read_period) begin
      bench_error($sformatf("registers: read beside a write address answered %b with 0x%08x, accepted in period %0d, the write in %0d",
                            read_response, data, read_period, write_period));
    end
    register_expect(ADDRESS_SLOT_MAP + 13'(4 * free), 32'hD3, 32'hFFFF_FFFF, "SLOT_MAP after the write with late data");

    // Write and read of one transmit register together: the read returns
    // the new program. A read of IMP_LOW beside its own write returns the
    // stored program, since the write goes to staging only.
    setting = '0;
    setting.offset = 8'h5A;
    setting.rate = 9'd77;
    setting.cm_mask = 14'h2A5;
    setting.crc_mask = 8'h3C;
    register_write(ADDRESS_IMP_LOW + 13'(8 * PROGRAM_TRIBUTARY), impairment_low(setting));
    axi.write_and_read(ADDRESS_IMP_HIGH + 13'(8 * PROGRAM_TRIBUTARY), impairment_high(setting),
                       ADDRESS_IMP_HIGH + 13'(8 * PROGRAM_TRIBUTARY), data,
                       write_response, read_response, write_period, read_period);
    if (write_response !== OKAY || read_response !== OKAY || data !== impairment_high(setting) || write_period > read_period) begin
      bench_error($sformatf("registers: IMP_HIGH write and read together answered %b/%b after %0d/%0d periods with 0x%08x",
                            write_response, read_response, write_period, read_period, data));
    end
    axi.write_and_read(ADDRESS_IMP_LOW + 13'(8 * PROGRAM_TRIBUTARY), 32'h0000_0007,
                       ADDRESS_IMP_LOW + 13'(8 * PROGRAM_TRIBUTARY), data,
                       write_response, read_response, write_period, read_period);
    if (write_response !== OKAY || read_response !== OKAY || data !== impairment_low(setting) || write_period > read_period) begin
      bench_error($sformatf("registers: IMP_LOW write and read together answered %b/%b after %0d/%0d periods with 0x%08x, expected the stored 0x%08x",
                            write_response, read_response, write_period, read_period, data, impairment_low(setting)));
    end

    // Clearing write and read of ALARMS together: the read sees the clear
    axi.write_and_read(ADDRESS_ALARMS, 32'h0000_0007, ADDRESS_ALARMS, data,
                       write_response, read_response, write_period, read_period);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h0 || write_period > read_period) begin
      bench_error($sformatf("registers: ALARMS clear and read together answered %b/%b after %0d/%0d periods with 0x%08x",
                            write_response, read_response, write_period, read_period, data));
    end

    // A write and a read presented together: the write goes first
    axi.write_and_read(ADDRESS_SLOT_MAP + 13'(4 * free), 32'h0000_00D7, ADDRESS_SLOT_MAP + 13'(4 * free), data,
                       write_response, read_response, write_period, read_period);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'hD7 || write_period > read_period) begin
      bench_error($sformatf("registers: write and read together answered %b/%b after %0d/%0d periods with 0x%08x",
                            write_response, read_response, write_period, read_period, data));
    end

    // A slot with a tributary of 80 or more is unassigned: commit it. The
    // commit reaches the receive side COMMIT_LEAD cycles before its
    // multiframe start, far outside the few cycles where either start may
    // take it, so the walk and the wait after it must end before that start.
    // Transmit leads receive, so it takes the commit a multiframe later.
    while (mapper.cycles_to_multiframe() != COMMIT_LEAD) begin
      @(posedge clk_rx);
    end
    commit_count++;
    register_write(ADDRESS_COMMIT, 32'h1);
    register_expect(ADDRESS_COMMIT, 32'h1, 32'h1, "COMMIT pending");
    register_write(ADDRESS_COMMIT, 32'h1, SLVERR);

    // Shadow writes while the commit is pending: the pending commit keeps
    // its own copy, so tributary 0 keeps its slot and mode
    register_write(ADDRESS_SLOT_MAP + 13'(4 * active_map.last_slot[0]), 32'h0000_00CD);
    register_write(ADDRESS_TRIB_MODE, {31'b0, !active_map.pass_through[0]});
    register_expect(ADDRESS_SLOT_MAP + 13'(4 * active_map.last_slot[0]), 32'hCD, 32'hFFFF_FFFF, "SLOT_MAP written while pending");
    until_receive_frame(1);
    register_expect(ADDRESS_COMMIT, 32'h3, 32'hFFFF_FFFF, "COMMIT after the receive multiframe start");
    wait_commit(3.0);
    register_expect(ADDRESS_COMMIT, 32'h6, 32'hFFFF_FFFF, "COMMIT after the second commit");
    register_write(ADDRESS_SLOT_MAP + 13'(4 * active_map.last_slot[0]), active_map.slot_register(active_map.last_slot[0]));
    register_write(ADDRESS_TRIB_MODE, {31'b0, active_map.pass_through[0]});
    register_write(ADDRESS_SLOT_MAP + 13'(4 * free), 32'h0);
    shadow_map.copy(active_map);

    // Impairment staging: IMP_LOW of one tributary and IMP_HIGH of another
    setting = '0;
    setting.corrupt_enable = 1'b1;
    setting.rate = 9'd128;
    setting.cm_mask = 14'h0040;
    setting.crc_mask = 8'h00;
    program_write(40, 1'b0, impairment_low(setting), 4'hF);
    program_write(4, 1'b1, impairment_high(setting), 4'hF);
    register_expect(ADDRESS_IMP_LOW + 13'(8 * 4), impairment_low(setting), 32'hFFFF_FFFF, "IMP_LOW of the stored tributary");
    register_expect(ADDRESS_IMP_HIGH + 13'(8 * 4), impairment_high(setting), 32'hFFFF_FFFF, "IMP_HIGH of the stored tributary");
    register_expect(ADDRESS_IMP_LOW + 13'(8 * 40), 32'h0, 32'hFFFF_FFFF, "IMP_LOW of the staging address");
    setting.rate = 9'h1FF;
    write_setting(5, setting);
    setting.rate = 9'd256;
    transmit_model.settings[5][transmit_model.settings[5].size() - 1].rate = 9'd256;
    register_expect(ADDRESS_IMP_LOW + 13'(8 * 5), impairment_low(setting) | 32'h01FF_0000, 32'h01FF_0007, "IMP_LOW with a rate above 256");

    // Justification registers against both streams
    check_jc_registers('{0, 1, 2, 3}, "registers");
    jc_reads_across_update(3, "registers, JC reads across an update");

    // Alarms: clear by writing ones only
    until_receive_frame(2);
    mapper.omfi_offset[0] = 3;
    until_receive_frame(5);
    mapper.omfi_offset[0] = 0;
    mark_loss(3, 4);
    for (int frame = 4; frame < 9; frame++) begin
      mapper.blind_frame[frame] = 1'b1;
    end
    until_receive_frame(8);
    register_write(ADDRESS_ALARMS, 32'h0);
    register_expect(ADDRESS_ALARMS, 32'h1, 32'h1, "ALARMS after writing zero");
    register_write(ADDRESS_ALARMS, 32'h1);
    register_expect(ADDRESS_ALARMS, 32'h0, 32'h1, "ALARMS after writing one");
    check_receive_counters("registers");
    if (then_staging) begin
      staging();
    end
    scan_clock_roots();
  endtask

  // --------------------------------------------------------------------------
  // Run: staging
  // --------------------------------------------------------------------------

  task automatic run_staging();
    gmp_map map;
    map = single_slot_map(12);
    for (int t = 0; t < 12; t++) begin
      map.pass_through[t] = t % 3 == 0;
    end
    plan_receive(map, 500, 900);
    bring_up(map, 20.0, 1'b0);
    wait_delivery(10, 4.0, "staging, before");
    staging();
  endtask

  // Tributary under test, and the one whose program fills the staging pair
  localparam int STAGED_TRIBUTARY = 7;
  localparam int OTHER_TRIBUTARY  = 9;

  // Wherever a byte of the result could come from two of these words, they
  // differ in its used bits, so each byte shows which write it came from.
  // The result offsets Cm by +3 and corrupts every multiframe, where the
  // stored program's bytes would give -4 and rate 85.
  localparam logic [31:0] STORED_LOW   = 32'h0055_FC00;
  localparam logic [31:0] STORED_HIGH  = 32'h000F_2A55;
  localparam logic [31:0] OTHER_LOW    = 32'h0080_0004;
  localparam logic [31:0] OTHER_HIGH   = 32'h0030_D081;
  localparam logic [31:0] STAGED_LOW   = 32'h0100_0302;
  localparam logic [31:0] PARTIAL_LOW  = 32'hFEAA_5A05;
  localparam logic [31:0] PARTIAL_HIGH = 32'hEE25_EEEE;
  localparam logic [31:0] SECOND_LOW   = 32'hFEAA_03FA;
  localparam logic [3:0]  LOW_STROBE   = 4'b0001;
  localparam logic [3:0]  SECOND_STROBE = 4'b0010;
  localparam logic [3:0]  HIGH_STROBE  = 4'b0100;

  // Reads a program word and compares it with the model byte by byte
  task automatic expect_program(input int t, input bit high, input string where);
    logic [12:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  response;
    string       name;
    if (high) begin
      name = "IMP_HIGH";
      address = ADDRESS_IMP_HIGH + 13'(8 * t);
      expected = transmit_model.program_high[t];
    end else begin
      name = "IMP_LOW";
      address = ADDRESS_IMP_LOW + 13'(8 * t);
      expected = transmit_model.program_low[t];
    end
    register_read(address, data, response);
    if (response !== OKAY) begin
      bench_error($sformatf("%s: read of %s[%0d] answered %b", where, name, t, response));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (data[8 * i +: 8] !== expected[8 * i +: 8]) begin
        bench_error($sformatf("%s: %s[%0d] byte %0d reads 0x%02x, expected 0x%02x (word 0x%08x, expected 0x%08x)",
                              where, name, t, i, data[8 * i +: 8], expected[8 * i +: 8], data, expected));
      end
    end
  endtask

  // A program for one tributary, another pair left in staging, then a byte
  // written to each staging word. The program that takes effect is the
  // staging pair, byte by byte, and never the stored program.
  task automatic staging();
    int t;
    int jc_start;
    int corrupted_start;
    int checks_start;
    longint limit;
    t = STAGED_TRIBUTARY;

    // Stored program, then the other tributary's pair
    program_write(t, 1'b0, STORED_LOW, 4'hF);
    program_write(t, 1'b1, STORED_HIGH, 4'hF);
    program_write(OTHER_TRIBUTARY, 1'b0, OTHER_LOW, 4'hF);
    program_write(OTHER_TRIBUTARY, 1'b1, OTHER_HIGH, 4'hF);

    // New low word, not applied, then one byte of it
    program_write(t, 1'b0, STAGED_LOW, 4'hF);
    program_write(t, 1'b0, PARTIAL_LOW, LOW_STROBE);

    // Byte 1 rewritten with its staged value, and byte 0 of the data unlike it
    program_write(t, 1'b0, SECOND_LOW, SECOND_STROBE);
    expect_program(t, 1'b0, "staging, before the apply");
    expect_program(t, 1'b1, "staging, before the apply");

    // One byte of the high word applies the pair
    program_write(t, 1'b1, PARTIAL_HIGH, HIGH_STROBE);
    jc_start = transmit_model.jc_count[t];
    corrupted_start = transmit_model.corrupted_count[t];
    checks_start = transmit_model.decision_checks[t];
    expect_program(t, 1'b0, "staging, after the apply");
    expect_program(t, 1'b1, "staging, after the apply");
    expect_program(OTHER_TRIBUTARY, 1'b0, "staging, other tributary");
    expect_program(OTHER_TRIBUTARY, 1'b1, "staging, other tributary");

    // Effect at the transmit port. The first JC may come from a decision
    // made before the apply, every later one is corrupted.
    limit = transmit_cycle + cycles_of(4.0);
    while (transmit_model.jc_count[t] < jc_start + 3 && transmit_cycle < limit) begin
      tx_cycles(500);
    end
    if (transmit_model.jc_count[t] - jc_start < 3 || transmit_model.decision_checks[t] - checks_start < 3) begin
      bench_error($sformatf("staging: tributary %0d sent %0d JC after the apply, %0d of them judged, 3 needed",
                            t, transmit_model.jc_count[t] - jc_start, transmit_model.decision_checks[t] - checks_start));
    end
    if (transmit_model.corrupted_count[t] - corrupted_start < 2) begin
      bench_error($sformatf("staging: tributary %0d corrupted %0d of its JC after the apply at rate %0d",
                            t, transmit_model.corrupted_count[t] - corrupted_start, transmit_model.current_setting(t).rate));
    end
    check_jc_registers('{t, OTHER_TRIBUTARY}, "staging");
  endtask

  // test_mode selects clk_scan at every clock root. With clk_tx and clk_rx
  // stopped, cfg_phase alternates and the AXI slave answers, and every
  // output changes only at a rising edge of clk_scan.
  task automatic scan_clock_roots();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    bit          done;
    transmit.judge = 1'b0;
    check_phase = 1'b0;
    clocks_held = 1'b1;
    #(4.0 * tx_period_ns);
    test_mode = 1'b1;
    scan_clock_enable = 1'b1;
    done = 1'b0;
    fork
      begin
        axi.scan_read(ADDRESS_ID, data, response, completed);
        if (!completed || response !== OKAY || (data & ID_NAME_MASK) !== (ID_INTERFACE & ID_NAME_MASK)) begin
          bench_error($sformatf("test mode: ID read on clk_scan ended %0d with %b and 0x%08x", completed, response, data));
        end
        repeat (4) begin
          @(posedge clk_scan);
        end
        done = 1'b1;
      end
      scan_edge_check(done);
    join
    scan_clock_enable = 1'b0;
  endtask

  // Outputs are sampled after each edge of clk_scan: a falling edge must
  // leave them as the rising edge before it set them.
  task automatic scan_edge_check(ref bit done);
    logic [BUS_BITS+42:0] after_rise;
    logic [BUS_BITS+42:0] after_fall;
    logic                 previous_phase;
    int                   edges;
    edges = 0;
    previous_phase = cfg_phase;
    while (!done) begin
      @(posedge clk_scan);
      #(SCAN_PERIOD_NS / 4.0);
      after_rise = {tx_data, tx_valid, cfg_phase, s_axil_awready, s_axil_wready, s_axil_arready,
                    s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
      if (edges > 0 && cfg_phase === previous_phase) begin
        bench_error($sformatf("test mode: cfg_phase stayed %b over a rising edge of clk_scan", cfg_phase));
      end
      previous_phase = cfg_phase;
      @(negedge clk_scan);
      #(SCAN_PERIOD_NS / 4.0);
      after_fall = {tx_data, tx_valid, cfg_phase, s_axil_awready, s_axil_wready, s_axil_arready,
                    s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
      if (after_fall !== after_rise) begin
        bench_error($sformatf("test mode: outputs changed at a falling edge of clk_scan, rvalid %b to %b, arready %b to %b",
                              after_rise[34], after_fall[34], after_rise[38], after_fall[38]));
      end
      edges++;
    end
    if (edges < 8) begin
      bench_error($sformatf("test mode: only %0d clk_scan cycles checked", edges));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: startup
  // --------------------------------------------------------------------------

  // Tributaries 0 to 9 on one slot each, or one tributary on all 80 slots,
  // every one in filter mode. Tributary 8 is frozen and tributary 9 offset
  // from before their first decision, so their start-up discards nothing.
  localparam int NARROW_COUNT    = 10;
  localparam int KEPT_FROZEN     = 8;
  localparam int KEPT_OFFSET     = 9;
  localparam int KEPT_OFFSET_BY  = 2;
  localparam int WHOLE_TRIBUTARY = 37;

  int      clean_list [$];
  int      overflow_base [TRIBUTARIES];
  int      kept_taken [TRIBUTARIES];
  realtime kept_from;

  function automatic real startup_ppm();
    real ppm;
    if (!$value$plusargs("rx_ppm=%f", ppm)) begin
      ppm = 100.0;
    end
    return ppm;
  endfunction

  // A marker period above the throughput period leaves the transmit side
  // short of full rate, and the receive stream then keeps to its rate
  function automatic int startup_period();
    int period;
    if (!$value$plusargs("marker_period=%d", period)) begin
      period = MULTIFRAME_CYCLES;
    end
    return period;
  endfunction

  // The kept tributaries take JC frames 2 and 3. After power-on their first
  // decisions then come after their programs are written and before their
  // first words arrive, and until a decision has read a program the
  // discard may still run.
  function automatic gmp_map narrow_map();
    gmp_map map;
    int     order [SLOTS];
    int     t;
    int     slot;
    map = new();
    shuffle(order);
    t = 0;
    for (int i = 0; i < SLOTS && t < KEPT_FROZEN; i++) begin
      slot = order[i] % SLOTS_PER_SLICE;
      if (slot < 2 || slot > 3) begin
        map.owner[order[i]] = t;
        t++;
      end
    end
    for (int i = 0; i < SLOTS && t < NARROW_COUNT; i++) begin
      slot = order[i] % SLOTS_PER_SLICE;
      if (map.owner[order[i]] < 0 && slot >= 2 && slot <= 3) begin
        map.owner[order[i]] = t;
        t++;
      end
    end
    map.derive();
    return map;
  endfunction

  function automatic gmp_map whole_map();
    gmp_map map;
    map = new();
    for (int g = 0; g < SLOTS; g++) begin
      map.owner[g] = WHOLE_TRIBUTARY;
    end
    map.derive();
    return map;
  endfunction

  // OVERFLOWS of the listed tributaries before a restart, 0 where the
  // restart clears it
  task automatic expect_clean(input int list [$], input bit cleared, input string where);
    logic [31:0] value;
    logic [1:0]  response;
    clean_list = list;
    foreach (list[i]) begin
      overflow_base[list[i]] = 0;
      if (!cleared) begin
        register_read(ADDRESS_OVERFLOWS + 13'(16 * list[i]), value, response);
        if (response !== OKAY) begin
          bench_error($sformatf("%s: OVERFLOWS[%0d] answered %b before the restart", where, list[i], response));
        end
        overflow_base[list[i]] = int'(value[15:0]);
      end
    end
  endtask

  // From the restart on, the first word taken must be one of the 8th to
  // 12th newest and no word may be lost after it
  function automatic void arm_clean();
    foreach (clean_list[i]) begin
      transmit_model.discard_check[clean_list[i]] = 1'b1;
      transmit_model.no_gap[clean_list[i]] = 1'b1;
    end
  endfunction

  // Every listed tributary takes its first word, a quarter multiframe of
  // words follows it, and OVERFLOWS has not moved
  task automatic check_clean(input string where, input real limit_multiframes);
    logic [31:0] value;
    logic [1:0]  response;
    longint      limit;
    bit          waiting;
    int          t;
    limit = transmit_cycle + cycles_of(limit_multiframes);
    do begin
      tx_cycles(500);
      waiting = 1'b0;
      foreach (clean_list[i]) begin
        waiting |= transmit_model.discard_check[clean_list[i]];
      end
    end while (waiting && transmit_cycle < limit);
    foreach (clean_list[i]) begin
      t = clean_list[i];
      if (transmit_model.discard_check[t]) begin
        bench_error($sformatf("%s: tributary %0d took no word within %0.1f multiframes of its restart", where, t, limit_multiframes));
        transmit_model.discard_check[t] = 1'b0;
      end
    end
    tx_cycles(MULTIFRAME_CYCLES / 4);
    foreach (clean_list[i]) begin
      t = clean_list[i];
      register_read(ADDRESS_OVERFLOWS + 13'(16 * t), value, response);
      if (response !== OKAY || value !== 32'(overflow_base[t])) begin
        bench_error($sformatf("%s: OVERFLOWS[%0d] reads %0d (%b), %0d before the restart", where, t, value, response, overflow_base[t]));
      end
    end
    rebase_touched();
    check_counters(where);
    foreach (clean_list[i]) begin
      transmit_model.no_gap[clean_list[i]] = 1'b0;
    end
    $display("BENCH %s: start-up of %0d tributaries checked", where, clean_list.size());
  endtask

  // Freeze and offset written before the first decision after a restart
  task automatic keep_start();
    impairment_t setting;
    setting = '0;
    setting.freeze = 1'b1;
    write_setting(KEPT_FROZEN, setting);
    setting = '0;
    setting.offset_enable = 1'b1;
    setting.offset = 8'(KEPT_OFFSET_BY);
    write_setting(KEPT_OFFSET, setting);
    foreach (kept_taken[t]) begin
      kept_taken[t] = transmit_model.data_words[t];
    end
    own_counts[KEPT_FROZEN] = 1'b1;
    own_counts[KEPT_OFFSET] = 1'b1;
    transmit_model.keep_check[KEPT_OFFSET] = 1'b1;
  endtask

  // Their stores accept words from the start of a receive multiframe on
  task automatic keep_from(input int multiframe);
    while (mapper.multiframe < multiframe) begin
      @(posedge clk_rx);
    end
    kept_from = mapper.start_time[multiframe % HISTORY_DEPTH];
    transmit_model.accept_from[KEPT_FROZEN] = kept_from;
    transmit_model.accept_from[KEPT_OFFSET] = kept_from;
  endtask

  // A store that discards nothing holds 16 words and drops every further
  // one, less those that the offset tributary has taken. The count lies
  // between the drops surely counted before the read and those that may be.
  task automatic check_kept(input string where, input real limit_multiframes);
    impairment_t none;
    logic [31:0] value;
    logic [1:0]  response;
    realtime     read_start;
    realtime     read_end;
    longint      limit;
    int          low;
    int          high;
    int          taken;
    int          kept [2];
    kept = '{KEPT_FROZEN, KEPT_OFFSET};
    limit = transmit_cycle + cycles_of(limit_multiframes);
    while (transmit_model.keep_check[KEPT_OFFSET] && transmit_cycle < limit) begin
      tx_cycles(500);
    end
    if (transmit_model.keep_check[KEPT_OFFSET]) begin
      bench_error($sformatf("%s: tributary %0d took no word under its offset within %0.1f multiframes", where, KEPT_OFFSET, limit_multiframes));
      transmit_model.keep_check[KEPT_OFFSET] = 1'b0;
    end
    foreach (kept[i]) begin
      read_start = $realtime - cycles_ns(1000);
      register_read(ADDRESS_OVERFLOWS + 13'(16 * kept[i]), value, response);
      read_end = $realtime + cycles_ns(100);
      taken = transmit_model.data_words[kept[i]] - kept_taken[kept[i]];
      low = mapper.arrivals_between(kept[i], kept_from, read_start) - STORE_WORDS - taken;
      high = mapper.arrivals_between(kept[i], kept_from, read_end) - STORE_WORDS;
      if (low < 1) begin
        bench_error($sformatf("%s: bench read OVERFLOWS[%0d] before the store could overflow", where, kept[i]));
        low = 1;
      end
      compare_range(where, "OVERFLOWS", kept[i], value, response, low, high);
      $display("BENCH %s: OVERFLOWS[%0d] reads %0d, %0d to %0d expected", where, kept[i], value[15:0], low, high);
    end

    // The programs end; the counts follow other rules until the next restart
    none = '0;
    foreach (kept[i]) begin
      write_setting(kept[i], none);
    end
  endtask

  // Both data-side resets together. The markers stop with them and come
  // back one period later than the old sequence would, so the transmit
  // side keeps its lead over the receive multiframes.
  task automatic both_resets_late_markers();
    longint target;
    target = last_marker_cycle;
    marker_enable = 1'b0;
    fork
      receive_reset(minimum_reset_ns());
      transmit_reset(minimum_reset_ns());
    join
    while (target < transmit_cycle + marker_period) begin
      target += marker_period;
    end
    forever begin
      @(posedge clk_tx);
      #(0.02);
      if (transmit_cycle >= target - 1) begin
        break;
      end
    end
    marker_enable = 1'b1;
  endtask

  // A gap in rx_valid in the middle of a start-up. Below the full rate the
  // windows of the gap follow it at the full rate, so the receive side takes
  // one word more than the transmit side has rounds for every round of the
  // gap, and the store may hold that many words more when start-up ends. At
  // a received Cm of 952 a word arrives every round, and the discard of one
  // word a round never takes the surplus back. The receive side demaps from
  // the first multiframe start after its reset and accepts the Cm there, so
  // the stores fill from the second. The gap comes early in that
  // multiframe, while the transmit side still sends Cm 0.
  localparam int GAP_CYCLES = 128;

  task automatic receive_gap(input int list [$]);
    int first_filled;
    first_filled = mapper.multiframe + 2;
    while (mapper.multiframe < first_filled) begin
      @(posedge clk_rx);
    end
    until_receive_frame(2);
    foreach (list[i]) begin
      transmit_model.held_extra[list[i]] = GAP_CYCLES / ROUND_CYCLES;
      if (!transmit_model.discard_check[list[i]]) begin
        bench_error($sformatf("bench: tributary %0d left start-up before the receive gap", list[i]));
      end
    end
    @(posedge clk_rx);
    receive_backlog = receive_rate < 1.0;
    receive_enable = 1'b0;
    repeat (GAP_CYCLES) begin
      @(posedge clk_rx);
    end
    receive_enable = 1'b1;
    receive_backlog = 1'b0;
  endtask

  // A commit of the same map after a transmit reset and before the
  // transmit side has taken its map again: every tributary is held until
  // the release and then restarts. The receive side drops uncounted from
  // the reset on, so OVERFLOWS is read as the base once a flush sweep has
  // added the drops counted before it. The commit comes after the receive
  // multiframe start that follows the first marker, so that the receive
  // side takes it only after the transmit side has taken its map, and the
  // tributaries stay held for that time.
  task automatic commit_before_map_taken(input int list [$], input string where);
    longint released;
    int     receive_multiframe;
    transmit_reset(minimum_reset_ns());
    released = transmit_cycle;
    tx_cycles(400);
    expect_clean(list, 1'b0, where);
    arm_clean();
    wait_ready(4000);
    while (last_marker_cycle < released) begin
      tx_cycles(50);
    end
    receive_multiframe = mapper.multiframe;
    while (mapper.multiframe == receive_multiframe) begin
      @(posedge clk_rx);
    end
    until_receive_frame(2);
    commit_same_map({where, ", COMMIT pending"});
    if (tx_valid !== 1'b0) begin
      bench_error($sformatf("%s: bench committed after the transmit side had started again", where));
    end
  endtask

  // A commit late in frame 19 of a transmit multiframe. The receive side
  // takes it at its next start and the transmit side one multiframe later,
  // so the release and the restart of the touched tributaries come with the
  // transmit switch, after the receive side has accepted their Cm.
  task automatic commit_map_late(input gmp_map map);
    int receive_target;
    int transmit_target;
    int position;
    bit touched [TRIBUTARIES];
    write_map(map);
    forever begin
      position = transmit_model.row * ROW_CYCLES + transmit_model.cycle;
      if (transmit_model.frame == FRAMES - 1 && position >= LATE_COMMIT_CYCLES && position < LATE_COMMIT_CYCLES + 100) begin
        break;
      end
      tx_cycles(10);
    end
    receive_target = mapper.multiframe + 1;
    transmit_target = transmit_model.multiframe + 2;
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    if (mapper.frame > FRAMES - 3) begin
      bench_error("bench: late commit came too close to a receive multiframe start");
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      touched[t] = !active_map.same_slots(map, t);
    end
    mapper.schedule_map(map, receive_target);
    transmit_model.schedule_map(map, transmit_target);
    active_map.copy(map);
    while (transmit_model.multiframe < transmit_target) begin
      tx_cycles(100);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (touched[t]) begin
        transmit_model.restart_by(t, $realtime + cycles_ns(500));
        rebase_after[t] = $realtime + cycles_ns(marker_period);
      end
    end
  endtask

  // A tributary frozen long enough for a decision to read the freeze
  // leaves the map, the freeze ends while it has no slot, and it returns
  // through a late commit. Its first decision after the release then comes
  // only at its JC frame, so the tributary with the latest JC frame returns:
  // a freeze flag left from before its removal would stop the discard for
  // most of a multiframe while its store fills.
  task automatic freeze_remove_return(input int list [$], input string where);
    impairment_t setting;
    gmp_map      without;
    gmp_map      with_it;
    int          returning [$];
    int          removed;
    int          t;
    t = list[0];
    foreach (list[i]) begin
      if (active_map.last_slot[list[i]] % SLOTS_PER_SLICE > active_map.last_slot[t] % SLOTS_PER_SLICE) begin
        t = list[i];
      end
    end
    returning.push_back(t);
    with_it = new();
    with_it.copy(active_map);
    without = new();
    without.copy(active_map);
    for (int g = 0; g < SLOTS; g++) begin
      if (without.owner[g] == t) begin
        without.owner[g] = -1;
      end
    end
    without.derive();
    setting = '0;
    setting.freeze = 1'b1;
    write_setting(t, setting);
    tx_cycles(MULTIFRAME_CYCLES + 2 * FRAME_CYCLES);
    commit_map(without);
    removed = transmit_model.multiframe;
    setting = '0;
    write_setting(t, setting);
    expect_clean(returning, 1'b0, where);
    arm_clean();

    // Back once the transmit side no longer holds it
    while (transmit_model.multiframe == removed) begin
      tx_cycles(100);
    end
    $display("BENCH %s: tributary %0d returns with its JC in frame %0d", where, t, with_it.last_slot[t] % SLOTS_PER_SLICE);
    commit_map_late(with_it);
  endtask

  // Two map changes in a row that touch the whole tributary, the second
  // while it is still in start-up after the first
  task automatic change_in_startup(input string where);
    gmp_map first_half;
    gmp_map second_half;
    int     whole [$];
    whole.push_back(WHOLE_TRIBUTARY);
    first_half = new();
    second_half = new();
    for (int g = 0; g < SLOTS; g++) begin
      if (g < SLOTS / 2) begin
        first_half.owner[g] = WHOLE_TRIBUTARY;
      end else begin
        second_half.owner[g] = WHOLE_TRIBUTARY;
      end
    end
    first_half.derive();
    second_half.derive();
    expect_clean(whole, 1'b0, where);
    arm_clean();
    commit_map(first_half);
    if (!transmit_model.discard_check[WHOLE_TRIBUTARY]) begin
      bench_error($sformatf("%s: bench found tributary %0d out of start-up before the second change", where, WHOLE_TRIBUTARY));
    end
    commit_map(second_half);
  endtask

  // Each start-up of the specification on the one-slot map and on the
  // whole one, with clk_rx fast or slow: power-on, a receive reset alone, a
  // transmit reset alone, both resets with late markers, and a map change
  // that removes every old tributary and adds the new ones. The first map
  // meets the four restarts and the second the map change. The receive
  // reset comes at a received Cm of 952 with a gap in rx_valid. The kept
  // pair is programmed on the one-slot map before its first decision.
  // Every step checks in one place, because the simulator copies a task
  // into each place that calls it.
  task automatic run_startup();
    gmp_map first;
    gmp_map second;
    int     first_clean [$];
    int     first_all [$];
    int     second_clean [$];
    int     narrow_clean [$];
    int     narrow_all [$];
    int     whole_list [$];
    string  first_size;
    string  second_size;
    string  where;
    bit     whole_first;
    bit     keep;
    real    limit;
    int     planned_cm [TRIBUTARIES];

    set_rx_ppm(startup_ppm());
    marker_period = startup_period();
    transmit_model.multiframe_ns = cycles_ns(marker_period);
    whole_first = $test$plusargs("whole_first");
    for (int t = 0; t < NARROW_COUNT; t++) begin
      if (t < KEPT_FROZEN) begin
        narrow_clean.push_back(t);
      end
      narrow_all.push_back(t);
    end
    whole_list.push_back(WHOLE_TRIBUTARY);
    if (whole_first) begin
      first = whole_map();
      second = narrow_map();
      first_clean = whole_list;
      first_all = whole_list;
      second_clean = narrow_clean;
      first_size = "80 slots";
      second_size = "1 slot";
    end else begin
      first = narrow_map();
      second = whole_map();
      first_clean = narrow_clean;
      first_all = narrow_all;
      second_clean = whole_list;
      first_size = "1 slot";
      second_size = "80 slots";
    end
    plan_receive(whole_first ? second : first, 880, 940);

    for (int step = 0; step < 7; step++) begin
      keep = 1'b0;
      limit = 5.0;
      if (step == 6 && !whole_first) begin
        break;
      end
      case (step)
        0: begin
          where = {"startup, ", first_size, ", power-on"};
          expect_clean(first_clean, 1'b1, where);
          arm_clean();
          bring_up(first, 20.0, 1'b1);
          keep = !whole_first;
          if (keep) begin
            keep_start();
            keep_from(1);
          end
        end
        1: begin
          where = {"startup, ", first_size, ", receive reset"};
          until_receive_frame(6);
          expect_clean(first_all, 1'b1, where);
          foreach (first_all[i]) begin
            planned_cm[first_all[i]] = mapper.plan_cm[first_all[i]];
            mapper.plan_cm[first_all[i]] = CM_MAX;
          end
          receive_reset(minimum_reset_ns());
          foreach (first_all[i]) begin
            own_counts[first_all[i]] = 1'b0;
          end
          arm_clean();
          where = {where, " and a receive gap in start-up"};
          receive_gap(first_all);
        end
        2: begin
          where = {"startup, ", first_size, ", transmit reset"};
          tx_cycles($urandom % FRAME_CYCLES);
          expect_clean(first_all, 1'b0, where);
          transmit_reset(minimum_reset_ns());
          arm_clean();
          limit = 6.0;
        end
        3: begin
          where = {"startup, ", first_size, ", both resets with late markers"};
          until_receive_frame(4);
          expect_clean(first_all, 1'b1, where);
          both_resets_late_markers();
          arm_clean();
          limit = 7.0;
        end
        5: begin
          if (whole_first) begin
            where = {"startup, ", second_size, ", transmit reset and a commit before the map is taken"};
            commit_before_map_taken(narrow_all, where);
            limit = 7.0;
          end else begin
            where = "startup, 40 slots, map change in start-up";
            change_in_startup(where);
          end
        end
        6: begin
          where = {"startup, ", second_size, ", returned after a freeze"};
          freeze_remove_return(second_clean, where);
        end
        default: begin
          where = {"startup, ", second_size, ", map change"};
          expect_clean(second_clean, 1'b0, where);
          arm_clean();
          keep = whole_first;
          if (keep) begin
            keep_start();
          end
          commit_map(second);
          if (keep) begin
            keep_from(mapper.multiframe + 1);
          end
        end
      endcase
      check_clean(where, limit);
      if (keep) begin
        check_kept({where, ", freeze and offset"}, 3.0);
      end
      if (step == 1) begin
        foreach (first_all[i]) begin
          mapper.plan_cm[first_all[i]] = planned_cm[first_all[i]];
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Requests that meet
  // --------------------------------------------------------------------------

  localparam logic [31:0] LOW_FIELDS  = 32'h01FF_FF07;
  localparam logic [31:0] HIGH_FIELDS = 32'h003F_FFFF;

  // No map of the runs that use it gives this tributary a slot, so its
  // program never reaches a decision
  localparam int PROGRAM_TRIBUTARY = 70;

  // Reads one counter back to back for the given number of cycles. A read
  // never returns less than the one before it. Each read joins the queue
  // that check_counters compares with the model.
  task automatic read_counter_run(input int t, input bit underflow, input longint cycles,
                                  inout logic [31:0] previous, inout int reads, inout int rises,
                                  input string where);
    logic [31:0] value;
    logic [1:0]  response;
    logic [15:0] step;
    realtime     read_start;
    longint      end_cycle;
    end_cycle = transmit_cycle + cycles;
    while (transmit_cycle < end_cycle) begin
      read_start = $realtime;
      if (underflow) begin
        register_read(ADDRESS_UNDERFLOWS + 13'(16 * t), value, response);
        pending_underflow.push_back('{t, value, response, read_start - cycles_ns(1000), $realtime + cycles_ns(600)});
      end else begin
        register_read(ADDRESS_OVERFLOWS + 13'(16 * t), value, response);
        pending_overflow.push_back('{t, value, response, read_start - cycles_ns(1000), $realtime + cycles_ns(100)});
      end
      if (response !== OKAY) begin
        bench_error($sformatf("%s: counter read of tributary %0d answered %b", where, t, response));
      end else if (reads > 0) begin
        step = value[15:0] - previous[15:0];
        if (step >= 16'h8000) begin
          bench_error($sformatf("%s: %s[%0d] went back from %0d to %0d", where,
                                underflow ? "UNDERFLOWS" : "OVERFLOWS", t, previous[15:0], value[15:0]));
        end else if (step != 16'h0) begin
          rises++;
        end
      end
      previous = value;
      reads++;
    end
  endtask

  // Two reads of a counter that does not count return the same value, so a
  // read clears nothing
  task automatic expect_read_keeps(input logic [12:0] address, input string what);
    logic [31:0] first;
    logic [31:0] second;
    logic [1:0]  response;
    register_read(address, first, response);
    register_read(address, second, response);
    if (response !== OKAY || second !== first || first[15:0] == 16'h0) begin
      bench_error($sformatf("%s: two reads of 0x%04x gave %0d and %0d (%b), expected the same nonzero count",
                            what, address, first, second, response));
    end
  endtask

  // IMP_LOW writes of every tributary, with a program that would show in
  // every JC, while the decisions apply the stored programs. Reads of
  // IMP_LOW return the stored program throughout.
  task automatic stage_while_applied(input longint cycles, input string where);
    impairment_t harmful;
    impairment_t stored;
    longint      end_cycle;
    int          k;
    int          u;
    harmful = '0;
    harmful.offset_enable = 1'b1;
    harmful.offset = 8'sd100;
    harmful.freeze = 1'b1;
    harmful.corrupt_enable = 1'b1;
    harmful.rate = 9'd256;
    end_cycle = transmit_cycle + cycles;
    k = 0;
    while (transmit_cycle < end_cycle) begin
      register_write(ADDRESS_IMP_LOW + 13'(8 * (k % TRIBUTARIES)), impairment_low(harmful));
      if (k % 8 == 0) begin
        u = OFFSET_TRIBUTARY[(k / 8) % OFFSET_COUNT];
        stored = transmit_model.current_setting(u);
        register_expect(ADDRESS_IMP_LOW + 13'(8 * u), impairment_low(stored), LOW_FIELDS,
                        $sformatf("%s, IMP_LOW[%0d] while staging", where, u));
      end
      k++;
    end
    $display("BENCH %s: %0d staging writes", where, k);
  endtask

  // Reads RX_JC and TX_JC of a pass-through tributary in turn while its
  // received Cm and CnD change once. Each register shows the old pair or the
  // new one, never a mix, and never the old one again after the new.
  task automatic jc_reads_across_update(input int t, input string where);
    int          old_cm;
    int          old_cnd;
    int          new_cm;
    int          new_cnd;
    bit          shows_new [2];
    int          mixed [2];
    string       first_mix [2];
    int          reads;
    logic [31:0] value;
    logic [1:0]  response;
    logic [12:0] address;
    longint      limit;
    longint      settled;
    string       name;

    old_cm = mapper.plan_cm[t];
    old_cnd = mapper.plan_cnd[t];
    new_cm = old_cm > 900 ? old_cm - 7 : old_cm + 7;
    new_cnd = (old_cnd + 5) % (16 * active_map.size[t]);
    until_receive_frame((active_map.last_slot[t] % SLOTS_PER_SLICE + 5) % FRAMES);
    mapper.plan_cm[t] = new_cm;
    mapper.plan_cnd[t] = new_cnd;

    shows_new = '{1'b0, 1'b0};
    mixed = '{0, 0};
    reads = 0;
    settled = -1;
    limit = transmit_cycle + cycles_of(3.5);
    while (transmit_cycle < limit && (settled < 0 || transmit_cycle < settled)) begin
      for (int r = 0; r < 2; r++) begin
        address = (r == 0 ? ADDRESS_RX_JC : ADDRESS_TX_JC) + 13'(16 * t);
        name = r == 0 ? "RX_JC" : "TX_JC";
        register_read(address, value, response);
        reads++;
        if (response !== OKAY) begin
          bench_error($sformatf("%s: %s[%0d] answered %b", where, name, t, response));
        end else if (int'(value[9:0]) == new_cm && int'(value[20:10]) == new_cnd) begin
          shows_new[r] = 1'b1;
        end else if (int'(value[9:0]) == old_cm && int'(value[20:10]) == old_cnd) begin
          if (shows_new[r]) begin
            bench_error($sformatf("%s: %s[%0d] went back to the old Cm %0d and CnD %0d", where, name, t, old_cm, old_cnd));
          end
        end else begin
          if (mixed[r] == 0) begin
            first_mix[r] = $sformatf("Cm %0d CnD %0d at %0.1f ns, receive frame %0d", value[9:0], value[20:10], $realtime, mapper.frame);
          end
          mixed[r]++;
        end
      end
      if (settled < 0 && shows_new[0] && shows_new[1]) begin
        settled = transmit_cycle + 2 * FRAME_CYCLES;
      end
    end
    for (int r = 0; r < 2; r++) begin
      name = r == 0 ? "RX_JC" : "TX_JC";
      if (mixed[r] > 0) begin
        bench_error($sformatf("%s: %0d reads of %s[%0d] mixed the old pair (Cm %0d, CnD %0d) and the new pair (Cm %0d, CnD %0d), first %s",
                              where, mixed[r], name, t, old_cm, old_cnd, new_cm, new_cnd, first_mix[r]));
      end
      if (!shows_new[r]) begin
        bench_error($sformatf("%s: %s[%0d] never showed Cm %0d and CnD %0d", where, name, t, new_cm, new_cnd));
      end
    end
    $display("BENCH %s: %0d JC reads of tributary %0d", where, reads, t);
  endtask

  // A configuration reset meets an IMP_HIGH write. The program is then the
  // old pair or the new one as a whole, and staging written before the reset
  // is still there after it.
  task automatic reset_during_program_write(input int offset, inout logic [31:0] stored_low,
                                            inout logic [31:0] stored_high);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] read_low;
    logic [31:0] read_high;
    logic [1:0]  response;
    bit          completed;
    low = (32'(offset + 1) << 16 | 32'((offset * 37) % 256) << 8 | 32'(offset % 8)) & LOW_FIELDS;
    high = (32'(offset + 1) * 32'h0001_1111) & HIGH_FIELDS;
    register_write(ADDRESS_IMP_LOW + 13'(8 * PROGRAM_TRIBUTARY), low);
    fork
      axi.write(ADDRESS_IMP_HIGH + 13'(8 * PROGRAM_TRIBUTARY), high, 4'hF, response, completed);
      begin
        tx_cycles(offset);
        configuration_reset(minimum_reset_ns());
      end
    join
    register_read(ADDRESS_IMP_LOW + 13'(8 * PROGRAM_TRIBUTARY), read_low, response);
    register_read(ADDRESS_IMP_HIGH + 13'(8 * PROGRAM_TRIBUTARY), read_high, response);
    if (read_low === low && read_high === high) begin
      stored_low = low;
      stored_high = high;
    end else if (read_low === stored_low && read_high === stored_high) begin
      if (completed && response === OKAY) begin
        bench_error($sformatf("resets_minimum: IMP_HIGH write answered OKAY at reset offset %0d but left the old program", offset));
      end
      register_write(ADDRESS_IMP_HIGH + 13'(8 * PROGRAM_TRIBUTARY), high);
      register_expect(ADDRESS_IMP_LOW + 13'(8 * PROGRAM_TRIBUTARY), low, 32'hFFFF_FFFF,
                      $sformatf("IMP_LOW from staging written before the configuration reset at offset %0d", offset));
      stored_low = low;
      stored_high = high;
    end else begin
      bench_error($sformatf("resets_minimum: configuration reset at offset %0d of an IMP_HIGH write left 0x%08x 0x%08x, neither the old program 0x%08x 0x%08x nor the new 0x%08x 0x%08x",
                            offset, read_low, read_high, stored_low, stored_high, low, high));
      stored_low = read_low;
      stored_high = read_high;
    end
  endtask

  // Two commits in a row on a running port. The second is written as soon
  // as the first has completed, while the transmit side still holds the
  // first one's tributaries, and moves one of them again. A configuration
  // reset meets the second while it is pending.
  task automatic commit_pair(input string where);
    gmp_map first;
    gmp_map second;
    int     moved;
    int     swapped;
    int     origin;
    int     free [$];

    moved = -1;
    swapped = -1;
    for (int t = 1; t < TRIBUTARIES; t++) begin
      if (active_map.size[t] == 1 && t != 3 && t != 41 && t != 79) begin
        if (moved < 0) begin
          moved = t;
        end else if (swapped < 0) begin
          swapped = t;
        end
      end
    end
    for (int g = 0; g < SLOTS; g++) begin
      if (active_map.owner[g] < 0) begin
        free.push_back(g);
      end
    end
    if (moved < 0 || swapped < 0 || free.size() < 2) begin
      bench_error("bench: no tributaries or free slots for two commits in a row");
      return;
    end
    origin = active_map.last_slot[moved];

    first = new();
    first.copy(active_map);
    first.owner[origin] = -1;
    first.owner[free[0]] = moved;
    first.derive();

    second = new();
    second.copy(first);
    second.owner[free[0]] = -1;
    second.owner[free[1]] = moved;
    second.owner[active_map.last_slot[swapped]] = -1;
    second.owner[origin] = swapped;
    second.derive();

    $display("BENCH %s: tributary %0d moves from slot %0d to %0d and %0d, tributary %0d to slot %0d",
             where, moved, origin, free[0], free[1], swapped, origin);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      transmit_model.no_zero[t] = second.size[t] > 0 && active_map.same_slots(first, t) && first.same_slots(second, t);
    end
    commit_map(first);
    commit_map(second, 1'b1);
    wait_delivery(20, 4.0, {where, ", after"});
    rebase_touched();
    check_counters(where);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      transmit_model.no_zero[t] = 1'b0;
    end
  endtask

  // A commit of the map in force touches no tributary. The shadow copy is
  // written again first, because a configuration reset may have cleared it.
  task automatic commit_same_map(input string what);
    write_map(active_map);
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    register_expect(ADDRESS_COMMIT, 32'h1, 32'h7, what);
  endtask

  // --------------------------------------------------------------------------
  // Checks that hold in every run
  // --------------------------------------------------------------------------

  // cfg_phase alternates while the divider runs. The divider is held while
  // rst_tx_n and rst_cfg_n are both low, seen through a two-stage
  // synchronizer, so cfg_phase must be low from the seventh cycle of that
  // and the alternation check rests for a few cycles after it.
  logic previous_phase;
  int   divider_rest;
  int   divider_held;
  initial begin
    previous_phase = 1'b0;
    check_phase = 1'b0;
    divider_rest = 0;
    divider_held = 0;
    forever begin
      @(posedge clk_tx);
      #(0.05);
      if (rst_tx_n !== 1'b1 && rst_cfg_n !== 1'b1) begin
        divider_rest = 6;
        divider_held++;
        if (divider_held > 6 && cfg_phase !== 1'b0) begin
          bench_error($sformatf("cfg_phase is %b while rst_tx_n and rst_cfg_n are both low", cfg_phase));
        end
      end else if (divider_rest > 0) begin
        divider_rest--;
      end else if (check_phase && cfg_phase === previous_phase) begin
        bench_error($sformatf("cfg_phase stayed %b for two clk_tx cycles", cfg_phase));
      end
      if (rst_tx_n === 1'b1 || rst_cfg_n === 1'b1) begin
        divider_held = 0;
      end
      previous_phase = cfg_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Alarm events seen at the ports
  // --------------------------------------------------------------------------

  // Every lock loss and bad marker period that the ports show is an event
  // that ALARMS must keep. The ALARMS reads on the bus are checked against
  // them: a read after an event, with no clearing write since, shows the bit,
  // unless the event falls within the loss window next to a reset of its side
  // (interface section 10), and a bit that reads 1 has an event behind it.
  localparam realtime ALARM_LATENCY_NS = 30.0;
  localparam int      ALARM_BITS       = 3;
  localparam int      OMFI_CYCLE       = 3 * ROW_CYCLES;
  localparam int      PERIOD_GOOD_MIN  = MULTIFRAME_CYCLES;
  localparam int      PERIOD_STOP      = 131071;

  realtime alarm_events      [ALARM_BITS][$];
  realtime alarm_latest      [ALARM_BITS];
  realtime alarm_unsure      [ALARM_BITS];
  realtime alarm_clear_taken [ALARM_BITS];
  realtime alarm_clear_done  [ALARM_BITS];
  realtime receive_falls     [$];
  realtime receive_rises     [$];
  realtime transmit_falls    [$];
  realtime transmit_rises    [$];
  realtime configuration_fall;
  realtime configuration_rise;
  int      alarm_reads;
  int      alarm_events_checked;

  initial begin
    for (int b = 0; b < ALARM_BITS; b++) begin
      alarm_latest[b] = -1.0e9;
      alarm_unsure[b] = -1.0e9;
      alarm_clear_taken[b] = -1.0e9;
      alarm_clear_done[b] = -1.0e9;
    end
    configuration_fall = 0.0;
    configuration_rise = 0.0;
    alarm_reads = 0;
    alarm_events_checked = 0;
  end

  function automatic void alarm_event(input int b);
    alarm_events[b].push_back($realtime);
    alarm_latest[b] = $realtime;
  endfunction

  // Reset edges of each side
  always @(negedge rst_rx_n)  receive_falls.push_back($realtime);
  always @(posedge rst_rx_n)  receive_rises.push_back($realtime);
  always @(negedge rst_tx_n)  transmit_falls.push_back($realtime);
  always @(posedge rst_tx_n)  transmit_rises.push_back($realtime);
  always @(negedge rst_cfg_n) configuration_fall = $realtime;
  always @(posedge rst_cfg_n) configuration_rise = $realtime;

  // Lane lock as interface section 3.4 states it, from the receive ports
  int lane_position  [SLICES];
  bit lane_in_lock   [SLICES];
  int lane_frame     [SLICES];
  int lane_last_omfi [SLICES];
  int lane_misses    [SLICES];
  bit lane_unstarted [SLICES];
  bit lanes_misaligned;
  int lane_quiet;

  function automatic void lane_model_reset();
    lanes_misaligned = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      lane_position[s] = -1;
      lane_in_lock[s] = 1'b0;
      lane_frame[s] = 0;
      lane_last_omfi[s] = -1;
      lane_misses[s] = 0;
      lane_unstarted[s] = 1'b0;
    end
  endfunction

  function automatic void lane_advance(input int s);
    if (lane_in_lock[s]) begin
      lane_frame[s] = (lane_frame[s] + 1) % FRAMES;
    end
  endfunction

  // The port may miss the first cycles after its reset, so the model starts
  // a little later and never predicts a loss that the port cannot see
  initial begin
    lane_model_reset();
    lane_quiet = 64;
    forever begin
      @(posedge clk_rx);
      if (rst_rx_n !== 1'b1 || test_mode === 1'b1) begin
        lane_model_reset();
        lane_quiet = 64;
      end else if (lane_quiet > 0) begin
        lane_quiet--;
      end else if (rx_valid === 1'b1) begin
        for (int s = 0; s < SLICES; s++) begin
          lane_step(s, rx_frame_start[s] === 1'b1, rx_data[LANE_BITS * s + 8 +: 8]);
        end
        misalignment_step();
      end
    end
  end

  // Every lane locked but not all at one position and frame number
  function automatic void misalignment_step();
    bit now;
    now = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (!lane_in_lock[s]) now = 1'b0;
    end
    if (now) begin
      now = 1'b0;
      for (int s = 1; s < SLICES; s++) begin
        if (lane_position[s] != lane_position[0] || lane_frame[s] != lane_frame[0]) now = 1'b1;
      end
    end
    if (now && !lanes_misaligned) begin
      alarm_event(1);
    end
    lanes_misaligned = now;
  endfunction

  function automatic void lane_step(input int s, input bit start, input logic [7:0] byte_1);
    int omfi;
    if (start) begin
      if (lane_position[s] >= 0 && lane_position[s] + 1 != FRAME_CYCLES && !lane_unstarted[s]) begin
        alarm_unsure[0] = $realtime;
        alarm_unsure[1] = $realtime;
        lane_advance(s);
      end else if (lane_position[s] + 1 == FRAME_CYCLES) begin
        lane_advance(s);
      end
      lane_position[s] = 0;
      lane_unstarted[s] = 1'b0;
    end else if (lane_position[s] < 0) begin
      return;
    end else if (lane_position[s] + 1 == FRAME_CYCLES) begin
      lane_position[s] = 0;
      lane_unstarted[s] = 1'b1;
      lane_advance(s);
    end else begin
      lane_position[s]++;
    end
    if (lane_position[s] != OMFI_CYCLE) begin
      return;
    end

    // OMFI of the frame
    lane_unstarted[s] = 1'b0;
    omfi = $isunknown(byte_1) ? 255 : int'(byte_1);
    if (lane_in_lock[s]) begin
      lane_misses[s] = omfi == lane_frame[s] ? 0 : lane_misses[s] + 1;
      if (lane_misses[s] == 3) begin
        lane_in_lock[s] = 1'b0;
        alarm_event(0);
      end
    end else if (lane_last_omfi[s] >= 0 && lane_last_omfi[s] < FRAMES && omfi == (lane_last_omfi[s] + 1) % FRAMES) begin
      lane_in_lock[s] = 1'b1;
      lane_frame[s] = omfi;
      lane_misses[s] = 0;
    end
    lane_last_omfi[s] = omfi;
  endfunction

  // Marker periods as interface section 7 states them
  int marker_count;
  bit marker_counting;

  initial begin
    marker_counting = 1'b0;
    marker_count = 0;
    forever begin
      @(posedge clk_tx);
      if (rst_tx_n !== 1'b1 || test_mode === 1'b1) begin
        marker_counting = 1'b0;
      end else if (tx_multiframe_start === 1'b1) begin
        if (marker_counting && (marker_count + 1 < PERIOD_GOOD_MIN || marker_count + 1 >= PERIOD_STOP)) begin
          alarm_event(2);
        end
        marker_counting = 1'b1;
        marker_count = 0;
      end else if (marker_counting && marker_count < PERIOD_STOP) begin
        marker_count++;
        if (marker_count == PERIOD_STOP) begin
          alarm_event(2);
        end
      end
    end
  end

  // An event next to a reset of its own side may be lost. The window before
  // the reset is three clk_cfg periods from the toggle inversion, which the
  // bench places TOGGLE_EDGES clock edges after the port edge of the event.
  localparam int RECEIVE_TOGGLE_EDGES  = 3;
  localparam int TRANSMIT_TOGGLE_EDGES = 2;

  function automatic bit alarm_exempt(input int b, input realtime moment);
    realtime inversion;
    realtime ahead;
    realtime behind;
    ahead = 3.0 * 2.0 * tx_period_ns + 0.01;
    behind = 16.0 * 2.0 * tx_period_ns;
    if (b == 2) begin
      inversion = moment + TRANSMIT_TOGGLE_EDGES * tx_period_ns;
      foreach (transmit_falls[i]) begin
        if (moment <= transmit_falls[i] && inversion >= transmit_falls[i] - ahead) return 1'b1;
      end
      foreach (transmit_rises[i]) begin
        if (moment >= transmit_rises[i] && moment <= transmit_rises[i] + behind) return 1'b1;
      end
    end else begin
      inversion = moment + RECEIVE_TOGGLE_EDGES * rx_period_ns;
      foreach (receive_falls[i]) begin
        if (moment <= receive_falls[i] && inversion >= receive_falls[i] - ahead) return 1'b1;
      end
      foreach (receive_rises[i]) begin
        if (moment >= receive_rises[i] && moment <= receive_rises[i] + behind) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string alarm_name(input int b);
    case (b)
      0:       return "lock loss";
      1:       return "misalignment";
      default: return "bad marker period";
    endcase
  endfunction

  // ALARMS read on the bus
  function automatic void alarm_read_check(input logic [31:0] data, input realtime taken);
    realtime since;
    realtime moment;
    alarm_reads++;
    for (int b = 0; b < ALARM_BITS; b++) begin
      for (int i = 0; i < alarm_events[b].size(); i++) begin
        moment = alarm_events[b][i];
        if (moment + ALARM_LATENCY_NS > taken) begin
          continue;
        end
        alarm_events[b].delete(i);
        i--;
        if (moment < configuration_rise + 32.0 * tx_period_ns || configuration_fall > moment ||
            alarm_clear_done[b] >= moment - 0.01 || alarm_exempt(b, moment)) begin
          continue;
        end
        alarm_events_checked++;
        if (data[b] !== 1'b1) begin
          bench_error($sformatf("alarm assertion: ALARMS read at %0.3f ns shows bit %0d as %b, after the %s at %0.3f ns",
                                taken, b, data[b], alarm_name(b), moment));
        end
      end
      since = alarm_clear_taken[b] > configuration_fall ? alarm_clear_taken[b] : configuration_fall;
      if (data[b] === 1'b1 && alarm_latest[b] < since - ALARM_LATENCY_NS && alarm_unsure[b] < since - ALARM_LATENCY_NS) begin
        bench_error($sformatf("alarm assertion: ALARMS read at %0.3f ns shows bit %0d set with no %s since %0.3f ns",
                              taken, b, alarm_name(b), since));
      end
    end
  endfunction

  // Bus handshakes at each clk_cfg edge, from the values held before it
  logic        bus_arvalid;
  logic        bus_arready;
  logic [12:0] bus_araddr;
  logic        bus_rvalid;
  logic        bus_rready;
  logic [31:0] bus_rdata;
  logic [1:0]  bus_rresp;
  logic        bus_awvalid;
  logic        bus_awready;
  logic [12:0] bus_awaddr;
  logic        bus_wvalid;
  logic        bus_wready;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_wstrb;
  logic        bus_bvalid;
  logic        bus_bready;
  logic [12:0] bus_read_address;
  realtime     bus_read_taken;
  logic [2:0]  bus_clearing;

  initial begin
    bus_read_address = '1;
    bus_read_taken = 0.0;
    bus_clearing = '0;
    forever begin
      @(posedge clk_tx);
      #(0.03);
      if (test_mode === 1'b1 || rst_cfg_n !== 1'b1) begin
        bus_clearing = '0;
        bus_read_address = '1;
      end else if (cfg_phase === 1'b1) begin
        if (bus_arvalid === 1'b1 && bus_arready === 1'b1) begin
          bus_read_address = bus_araddr;
          bus_read_taken = $realtime;
        end
        if (bus_rvalid === 1'b1 && bus_rready === 1'b1) begin
          if (bus_read_address[12:2] == ADDRESS_ALARMS[12:2] && bus_rresp === OKAY) begin
            alarm_read_check(bus_rdata, bus_read_taken);
          end
          bus_read_address = '1;
        end
        if (bus_awvalid === 1'b1 && bus_awready === 1'b1 && bus_wvalid === 1'b1 && bus_wready === 1'b1 &&
            bus_awaddr[12:2] == ADDRESS_ALARMS[12:2] && bus_wstrb[0] === 1'b1) begin
          bus_clearing = bus_wdata[2:0];
          for (int b = 0; b < ALARM_BITS; b++) begin
            if (bus_wdata[b] === 1'b1) begin
              alarm_clear_taken[b] = $realtime;
            end
          end
        end
        if (bus_bvalid === 1'b1 && bus_bready === 1'b1) begin
          for (int b = 0; b < ALARM_BITS; b++) begin
            if (bus_clearing[b]) begin
              alarm_clear_done[b] = $realtime;
            end
          end
          bus_clearing = '0;
        end
      end else begin
        bus_arvalid = s_axil_arvalid;
        bus_arready = s_axil_arready;
        bus_araddr = s_axil_araddr;
        bus_rvalid = s_axil_rvalid;
        bus_rready = s_axil_rready;
        bus_rdata = s_axil_rdata;
        bus_rresp = s_axil_rresp;
        bus_awvalid = s_axil_awvalid;
        bus_awready = s_axil_awready;
        bus_awaddr = s_axil_awaddr;
        bus_wvalid = s_axil_wvalid;
        bus_wready = s_axil_wready;
        bus_wdata = s_axil_wdata;
        bus_wstrb = s_axil_wstrb;
        bus_bvalid = s_axil_bvalid;
        bus_bready = s_axil_bready;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run: alarm pairs, side reset responses, identity and reset loss
  // --------------------------------------------------------------------------

  // clk_rx runs at the clk_tx period in this run, so its phase against
  // clk_cfg stays where a stretch of one clk_rx half period puts it
  localparam int PAIR_STEPS = 16;

  localparam logic [12:0] RECEIVE_UNMAPPED  [4] = '{13'h1500, 13'h1504, 13'h16F0, 13'h17FC};
  localparam logic [12:0] TRANSMIT_UNMAPPED [8] = '{13'h0A80, 13'h0C44, 13'h0FFC, 13'h1808, 13'h180C,
                                                     13'h1D00, 13'h1E58, 13'h1FFC};

  realtime last_cfg_edge = 0.0;

  always @(posedge clk_tx) begin
    #(0.02);
    if (cfg_phase === 1'b1) begin
      last_cfg_edge = $realtime - 0.02;
    end
  end

  // Phase of the latest clk_rx rising edge after the latest clk_cfg edge
  task automatic rx_phase(output real phase_ps);
    @(posedge clk_rx);
    #(0.03);
    phase_ps = 1000.0 * ($realtime - 0.03 - last_cfg_edge);
    while (phase_ps >= 2000.0 * tx_period_ns) begin
      phase_ps -= 2000.0 * tx_period_ns;
    end
  endtask

  function automatic bit test_has(input string part);
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        if (test_name.substr(start, i - 1) == part) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // ID against the value that the interface gives for revision 3
  task automatic identity();
    logic [31:0] data;
    logic [1:0]  response;
    register_read(ADDRESS_ID, data, response);
    $display("BENCH identity: ID reads 0x%08x with response %b, the interface gives 0x%08x", data, response, ID_INTERFACE);
    if (response !== OKAY || data !== ID_INTERFACE) begin
      bench_error($sformatf("identity: ID reads 0x%08x with response %b, expected 0x%08x (revision 3 in bits 7 to 4)",
                            data, response, ID_INTERFACE));
    end
  endtask

  // One read and one write of an address, both answered as expected and the
  // read with 0 on SLVERR
  task automatic side_access(input logic [12:0] address, input logic [1:0] expected, input string where);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    register_read(address, data, response);
    if (response !== expected || (expected == SLVERR && data !== 32'h0)) begin
      bench_error($sformatf("%s: read of 0x%04x answered %b with 0x%08x, expected %b", where, address, response, data, expected));
    end
    axi.write(address, 32'hFFFF_FFFF, 4'hF, response, completed);
    if (response !== expected) begin
      bench_error($sformatf("%s: write of 0x%04x answered %b, expected %b", where, address, response, expected));
    end
  endtask

  // Unmapped and mapped addresses of a side in reset end with SLVERR, and
  // the other side's unmapped addresses with OKAY
  task automatic side_reset_slverr();
    int          errors;
    logic [31:0] status;
    logic [1:0]  response;
    errors = error_count;

    until_receive_frame(1);
    fork
      receive_reset(cycles_ns(1400));
      begin
        tx_cycles(60);
        register_read(ADDRESS_STATUS, status, response);
        if (status[1:0] !== 2'b10) begin
          bench_error($sformatf("side_reset_slverr: STATUS reads 0x%08x in the receive reset", status));
        end
        foreach (RECEIVE_UNMAPPED[i]) begin
          side_access(RECEIVE_UNMAPPED[i], SLVERR, "side_reset_slverr, receive reset");
        end
        side_access(ADDRESS_RX_JC, SLVERR, "side_reset_slverr, receive reset");
        side_access(ADDRESS_OVERFLOWS + 13'(16 * 79), SLVERR, "side_reset_slverr, receive reset");
        side_access(13'h0A80, OKAY, "side_reset_slverr, transmit range in the receive reset");
        side_access(13'h1808, OKAY, "side_reset_slverr, transmit range in the receive reset");
      end
    join
    wait_ready(4000);

    tx_cycles(1000);
    fork
      transmit_reset(cycles_ns(1400));
      begin
        tx_cycles(60);
        register_read(ADDRESS_STATUS, status, response);
        if (status[1:0] !== 2'b01) begin
          bench_error($sformatf("side_reset_slverr: STATUS reads 0x%08x in the transmit reset", status));
        end
        foreach (TRANSMIT_UNMAPPED[i]) begin
          side_access(TRANSMIT_UNMAPPED[i], SLVERR, "side_reset_slverr, transmit reset");
        end
        side_access(ADDRESS_IMP_HIGH + 13'(8 * 79), SLVERR, "side_reset_slverr, transmit reset");
        side_access(ADDRESS_UNDERFLOWS, SLVERR, "side_reset_slverr, transmit reset");
        side_access(13'h1500, OKAY, "side_reset_slverr, receive range in the transmit reset");
        side_access(13'h0014, OKAY, "side_reset_slverr, local address in the transmit reset");
      end
    join
    wait_ready(4000);
    $display("BENCH side_reset_slverr: %0d errors", error_count - errors);
  endtask

  // A lane loses lock, and the receive reset asserts a given time after its
  // toggle inversion, taken as the third clk_rx edge after the port edge
  // that took the third bad OMFI. An inversion within the last three clk_cfg
  // periods before the reset may be lost (interface section 10), otherwise
  // ALARMS bit 0 must be set.
  task automatic reset_loss();
    real         gaps [7];
    bit          in_window [7];
    int          first;
    realtime     seen;
    realtime     inversion;
    logic [31:0] data;
    logic [1:0]  response;
    int          errors;
    int          waited;
    errors = error_count;
    gaps = '{0.7, 2.1, 2.84, 3.55, 4.2, 3.0 * 2.0 * tx_period_ns + rx_period_ns, 5.5 * 2.0 * tx_period_ns};
    foreach (gaps[k]) begin
      in_window[k] = gaps[k] <= 3.0 * 2.0 * tx_period_ns + 0.01;
    end
    foreach (gaps[k]) begin
      first = (k % 2 == 0) ? 1 : 7;
      until_receive_frame(first);
      register_write(ADDRESS_ALARMS, 32'h7);
      seen = alarm_latest[0];
      mapper.omfi_offset[2] = 9;
      waited = 0;
      while (alarm_latest[0] == seen && waited < 4 * FRAME_CYCLES) begin
        @(posedge clk_rx);
        #(0.05);
        waited++;
      end
      if (alarm_latest[0] == seen) begin
        bench_error("bench: reset_loss saw no lock loss at the port");
      end
      inversion = alarm_latest[0] + RECEIVE_TOGGLE_EDGES * rx_period_ns;
      #(inversion + gaps[k] - $realtime);
      receive_reset(minimum_reset_ns(), 1'b1);
      mapper.omfi_offset[2] = 0;
      until_receive_frame(first + 5);
      register_read(ADDRESS_ALARMS, data, response);
      $display("BENCH reset_loss: toggle inversion %0.3f ns before rst_rx_n fell, %s the loss window: ALARMS 0x%08x, bit 0 %s",
               gaps[k], in_window[k] ? "inside" : "outside", data, data[0] ? "set" : in_window[k] ? "lost, which is allowed" : "lost");
      if (response !== OKAY || (!in_window[k] && data[0] !== 1'b1)) begin
        bench_error($sformatf("reset_loss: toggle inversion %0.3f ns before rst_rx_n fell, ALARMS reads 0x%08x with %b, bit 0 must be set",
                              gaps[k], data, response));
      end
      register_write(ADDRESS_ALARMS, 32'h7);
    end
    $display("BENCH reset_loss: %0d errors", error_count - errors);
  endtask

  task automatic wait_marker(output bit phase);
    do begin
      @(posedge clk_tx);
      #(0.1);
    end while (tx_multiframe_start !== 1'b1);
    phase = cfg_phase;
  endtask

  // Two bad marker periods that end on consecutive clk_tx cycles, the first
  // in each cfg_phase
  task automatic marker_pairs();
    bit          phase;
    bit          first_phase;
    longint      first_cycle;
    int          lost;
    logic [31:0] data;
    logic [1:0]  response;
    lost = 0;
    register_write(ADDRESS_ALARMS, 32'h7);
    wait_marker(phase);
    for (int wanted = 0; wanted < 2; wanted++) begin
      marker_once = 1000 + (phase ^ wanted);
      wait_marker(first_phase);
      first_cycle = transmit_cycle;
      marker_once = 1;
      wait_marker(phase);
      if (first_phase != wanted || transmit_cycle != first_cycle + 1) begin
        bench_error($sformatf("bench: marker pair at cycles %0d and %0d, cfg_phase %b, wanted %b", first_cycle, transmit_cycle,
                              first_phase, wanted));
      end
      tx_cycles(40);
      register_read(ADDRESS_ALARMS, data, response);
      $display("BENCH marker pair with cfg_phase %b: ALARMS 0x%08x", first_phase, data);
      if (response !== OKAY || data[2] !== 1'b1) begin
        lost++;
        bench_error($sformatf("marker pair with cfg_phase %b: ALARMS reads 0x%08x with %b, bit 2 must be set",
                              first_phase, data, response));
      end
      register_write(ADDRESS_ALARMS, 32'h7);
      tx_cycles(200);
    end
    $display("BENCH marker pairs: %0d of 2 lost", lost);
  endtask

  // Lanes 0 and 1 lose lock one clk_rx cycle apart, the pair stepped over
  // one clk_cfg period of phase
  task automatic alarm_pairs();
    int          lost;
    int          first;
    real         phase_ps;
    logic [31:0] data;
    logic [1:0]  response;
    lost = 0;
    receive_lane_delay[1] = 1'b1;
    until_receive_frame((mapper.frame + 3) % FRAMES);
    register_write(ADDRESS_ALARMS, 32'h7);
    for (int step = 0; step < PAIR_STEPS; step++) begin
      rx_stretch_ns = 2.0 * tx_period_ns / PAIR_STEPS;
      first = (mapper.frame + 1) % FRAMES;
      until_receive_frame(first);
      rx_phase(phase_ps);
      mapper.omfi_offset[0] = 7;
      mapper.omfi_offset[1] = 7;
      until_receive_frame((first + 3) % FRAMES);
      mapper.omfi_offset[0] = 0;
      mapper.omfi_offset[1] = 0;
      until_receive_frame((first + 5) % FRAMES);
      register_read(ADDRESS_ALARMS, data, response);
      $display("BENCH alarm pair %0d: clk_rx edges %0.1f ps after a clk_cfg edge, ALARMS 0x%08x", step, phase_ps, data);
      if (response !== OKAY || data[0] !== 1'b1) begin
        lost++;
        bench_error($sformatf("alarm pair %0d: lanes 0 and 1 lost lock one clk_rx cycle apart at %0.1f ps of clk_cfg, ALARMS reads 0x%08x with %b",
                              step, phase_ps, data, response));
      end
      register_write(ADDRESS_ALARMS, 32'h7);
    end
    $display("BENCH alarm pairs: %0d of %0d one-cycle lock-loss pairs lost", lost, PAIR_STEPS);
  endtask

  // Two misalignment events two clk_rx cycles apart. Lane 1 misses a frame
  // start and takes it one window late, every lane then slips in the next
  // window, which aligns them again, and lane 1 slips once more a window
  // later. At the nominal clk_rx period the toggle inverts back after
  // 1418.2 ps, and the pair is placed so that no clk_cfg edge falls inside
  // that pulse in a simulation without delays, so only the toggle's hold
  // sets bit 1. The bench takes the inversion at the second clk_rx edge
  // after the port edge of the late frame start. The slips leave the frame
  // numbers wrong, so the lanes lose lock and lock again afterwards.
  localparam realtime MISALIGNMENT_PHASE_NS = 0.0001;

  task automatic misalignment_pairs();
    int          first;
    real         saved_rate;
    real         saved_period;
    real         config_period;
    realtime     base_edge;
    realtime     inversion;
    real         offset;
    real         stretch;
    logic [31:0] data;
    logic [1:0]  response;
    saved_rate = receive_rate;
    saved_period = rx_period_ns;
    config_period = 2.0 * tx_period_ns;
    receive_rate = 1.0;
    register_read(ADDRESS_STATUS, data, response);
    if (data[6] !== 1'b1) begin
      bench_error($sformatf("bench: STATUS reads 0x%08x before the misalignment pair, the slices must be aligned", data));
    end
    register_write(ADDRESS_ALARMS, 32'h7);
    first = (mapper.frame + 2) % FRAMES;
    until_receive_frame((first + FRAMES - 1) % FRAMES);

    // Nominal period from the next half period on, and the stretch that puts
    // the first inversion just after a clk_cfg edge
    base_edge = $realtime - 0.05;
    inversion = base_edge + saved_period / 2.0 + rx_nominal_ns / 2.0 + (FRAME_CYCLES + 3) * rx_nominal_ns;
    offset = inversion - last_cfg_edge;
    offset = offset - config_period * $floor(offset / config_period);
    stretch = MISALIGNMENT_PHASE_NS - offset;
    if (stretch < 0.0) begin
      stretch += config_period;
    end
    stretch = $floor(stretch * 1.0e6 + 0.5) / 1.0e6;
    rx_period_ns = rx_nominal_ns;
    rx_stretch_ns = stretch;

    // Frame start bits of windows E to E + 3, lane 1 against the others
    until_receive_frame(first);
    for (int s = 0; s < SLICES; s++) begin
      receive_start_bits[s] = s == 1 ? 8'b0000_1110 : 8'b0000_0101;
    end
    receive_start_count = 4;
    inversion = $realtime - 0.05 + 4.0 * rx_nominal_ns;
    offset = inversion - last_cfg_edge;
    offset = offset - config_period * $floor(offset / config_period);
    if (offset <= 0.0 || offset >= 2.0 * (tx_period_ns - rx_nominal_ns)) begin
      bench_error($sformatf("bench: misalignment pair inverts the toggle %0.4f ps after a clk_cfg edge", 1000.0 * offset));
    end
    tx_cycles(100);
    register_read(ADDRESS_ALARMS, data, response);
    $display("BENCH misalignment pair: toggle inverted %0.4f ps after a clk_cfg edge, back after %0.1f ps, ALARMS 0x%08x",
             1000.0 * offset, 2000.0 * rx_nominal_ns, data);
    if (response !== OKAY || data[1] !== 1'b1) begin
      bench_error($sformatf("misalignment pair two clk_rx cycles apart: ALARMS reads 0x%08x with %b, bit 1 must be set",
                            data, response));
    end

    // Lock lost and taken again
    rx_period_ns = saved_period;
    receive_rate = saved_rate;
    until_receive_frame((first + 10) % FRAMES);
    register_write(ADDRESS_ALARMS, 32'h7);
    register_read(ADDRESS_STATUS, data, response);
    $display("BENCH misalignment pair: STATUS 0x%08x after the lanes locked again", data);
  endtask

  task automatic run_side_faults();
    gmp_map map;
    map = new();
    rx_period_ns = tx_period_ns;
    bring_up(map, 20.0, 1'b0);
    tx_cycles(FRAME_CYCLES);
    if (test_has("identity")) begin
      identity();
    end
    if (test_has("side_reset_slverr")) begin
      side_reset_slverr();
    end
    if (test_has("marker_pairs")) begin
      marker_pairs();
    end
    if (test_has("misalignment_pairs")) begin
      misalignment_pairs();
    end
    if (test_has("alarm_pairs")) begin
      alarm_pairs();
    end

    // Last, since its receive resets unlock the lanes
    if (test_has("reset_loss")) begin
      reset_loss();
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs: faults left open in release 1.3
  // --------------------------------------------------------------------------

  // These runs show faults of the RTL against the interface that release
  // 1.3 leaves open, so they fail until a release mends them.

  // Eight tributaries on one slot each in filter mode, with free slots in
  // the frames that the runs need
  function automatic gmp_map open_fault_map(input int jc_frames [8]);
    gmp_map map;
    map = new();
    foreach (jc_frames[t]) begin
      map.owner[SLOTS_PER_SLICE * (t % SLICES) + jc_frames[t]] = t;
    end
    map.derive();
    return map;
  endfunction

  // Design review row 56: a frozen tributary in filter mode, touched by a commit that
  // adds a slot, must send the Cm and CnD held before the freeze once its
  // hold ends (interface section 6.2)
  // Design review row 79: with equal clocks the fill rests where start-up
  // leaves it, and the control value then often lies 0 to 3 above a
  // multiple of 64, which gives CnD 0 on one slot. A receive gap of five
  // rounds takes two to five words from every store, so the error and the
  // control value move while the filter recovers, and each tributary is
  // frozen just after a JC with a nonzero CnD.
  localparam int HELD_CND_GAP         = 160;
  localparam int HELD_CND_MULTIFRAMES = 4;

  task automatic held_cnd_freeze();
    gmp_map      map;
    gmp_map      grown;
    impairment_t freeze;
    impairment_t masked;
    int          rewritten;
    logic [31:0] value;
    logic [1:0]  response;
    int          held_cm [4];
    int          held_cnd [4];
    int          sent_cm [4];
    int          sent_cnd [4];
    int          logged [4];
    int          last;
    bit          frozen [4];
    int          frozen_count;
    longint      limit;
    int          errors;
    int          checks;
    realtime     since;
    errors = error_count;
    checks = 0;
    map = open_fault_map('{3, 5, 7, 9, 11, 13, 15, 17});
    plan_receive(map, 400, 900);
    bring_up(map, 20.0, 1'b0);
    since = $realtime + cycles_ns(RESTART_UNUSED_CYCLES);
    wait_delivery(20, 4.0, "held_cnd_freeze, before the freeze");
    check_received_use('{0, 1, 2, 3, 4, 5, 6, 7}, since, "held_cnd_freeze, power-on");
    $display("BENCH held_cnd_freeze, power-on: %0d errors in the use of the first receive multiframe", error_count - errors);
    errors = error_count;

    // Receive gap, so the fill leaves its resting value
    receive_enable = 1'b0;
    repeat (HELD_CND_GAP) begin
      @(posedge clk_rx);
    end
    receive_enable = 1'b1;

    // Freeze on tributaries 0 to 3, each just after a JC with a nonzero CnD,
    // or after its first JC past the limit
    freeze = '0;
    freeze.freeze = 1'b1;
    for (int t = 0; t < 4; t++) begin
      logged[t] = transmit_model.jc_log_time[t].size();
      frozen[t] = 1'b0;
    end
    frozen_count = 0;
    limit = transmit_cycle + cycles_of(HELD_CND_MULTIFRAMES);
    while (frozen_count < 4) begin
      tx_cycles(50);
      for (int t = 0; t < 4; t++) begin
        if (frozen[t] || transmit_model.jc_log_time[t].size() == logged[t]) begin
          continue;
        end
        last = transmit_model.jc_log_time[t].size() - 1;
        logged[t] = last + 1;
        if (transmit_model.jc_log_cnd[t][last] != 0 || transmit_cycle > limit) begin
          write_setting(t, freeze);
          frozen[t] = 1'b1;
          frozen_count++;
          sent_cm[t] = transmit_model.jc_log_cm[t][last];
          sent_cnd[t] = transmit_model.jc_log_cnd[t][last];
        end
      end
    end

    // The held values as TX_JC shows them, those of the JC just before the freeze
    tx_cycles(2 * marker_period);
    for (int t = 0; t < 4; t++) begin
      register_read(ADDRESS_TX_JC + 13'(16 * t), value, response);
      held_cm[t] = int'(value[9:0]);
      held_cnd[t] = int'(value[20:10]);
      $display("BENCH held_cnd_freeze: tributary %0d frozen at Cm %0d CnD %0d fill %0d", t, held_cm[t], held_cnd[t], value[25:21]);
      if (response !== OKAY || held_cm[t] != sent_cm[t] || held_cnd[t] != sent_cnd[t]) begin
        bench_error($sformatf("held_cnd_freeze: TX_JC[%0d] reads Cm %0d CnD %0d in the freeze; it holds the last decision before it, sent in the JC just before the freeze with Cm %0d CnD %0d",
                              t, held_cm[t], held_cnd[t], sent_cm[t], sent_cnd[t]));
      end
    end

    // A held CnD of 0 cannot show a CnD lost in the hold
    if (held_cnd[0] == 0 && held_cnd[1] == 0 && held_cnd[2] == 0 && held_cnd[3] == 0) begin
      bench_error("bench: held_cnd_freeze: every frozen tributary holds CnD 0, so the run shows nothing");
    end

    // Design review row 38: IMP_LOW and then IMP_HIGH rewritten during the
    // freeze, with new corruption masks and corruption off, keep the held
    // pair in the JC and TX_JC (interface section 6.2)
    errors = error_count;
    rewritten = 0;
    for (int t = 3; t >= 0; t--) begin
      if (held_cnd[t] != 0) begin
        rewritten = t;
      end
    end
    masked = freeze;
    masked.cm_mask = 14'h1555;
    masked.crc_mask = 8'hA5;
    write_setting(rewritten, masked);
    tx_cycles(2 * marker_period);
    for (int round = 0; round < 2; round++) begin
      register_read(ADDRESS_TX_JC + 13'(16 * rewritten), value, response);
      if (response !== OKAY || int'(value[9:0]) != held_cm[rewritten] || int'(value[20:10]) != held_cnd[rewritten]) begin
        bench_error($sformatf("held_cnd_freeze, program rewritten in the freeze: TX_JC[%0d] reads Cm %0d CnD %0d, the freeze holds Cm %0d CnD %0d",
                              rewritten, value[9:0], value[20:10], held_cm[rewritten], held_cnd[rewritten]));
      end
      if (transmit_model.sent_cm[rewritten] != held_cm[rewritten] || transmit_model.sent_cnd[rewritten] != held_cnd[rewritten]) begin
        bench_error($sformatf("held_cnd_freeze, program rewritten in the freeze: tributary %0d sent Cm %0d CnD %0d in its JC, the freeze holds Cm %0d CnD %0d",
                              rewritten, transmit_model.sent_cm[rewritten], transmit_model.sent_cnd[rewritten], held_cm[rewritten], held_cnd[rewritten]));
      end
      tx_cycles(marker_period);
    end
    $display("BENCH held_cnd_freeze, program of tributary %0d rewritten in the freeze: %0d errors in 4 checks", rewritten, error_count - errors);
    errors = error_count;

    // A commit adds a slot to each frozen tributary
    grown = new();
    grown.copy(map);
    for (int t = 0; t < 4; t++) begin
      grown.owner[SLOTS_PER_SLICE * ((t + 1) % SLICES) + 1] = t;
    end
    grown.derive();
    commit_map(grown);
    wait_commit(3.0);

    // After the hold the freeze still holds the values of before it
    tx_cycles(2 * marker_period);
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < 4; t++) begin
        register_read(ADDRESS_TX_JC + 13'(16 * t), value, response);
        checks++;
        if (response !== OKAY || int'(value[9:0]) != held_cm[t] || int'(value[20:10]) != held_cnd[t]) begin
          bench_error($sformatf("held_cnd_freeze: TX_JC[%0d] reads Cm %0d CnD %0d after the map-change hold, the freeze holds Cm %0d CnD %0d",
                                t, value[9:0], value[20:10], held_cm[t], held_cnd[t]));
        end
        if (transmit_model.sent_cm[t] != held_cm[t] || transmit_model.sent_cnd[t] != held_cnd[t]) begin
          bench_error($sformatf("held_cnd_freeze: tributary %0d sent Cm %0d CnD %0d in its JC after the map-change hold, the freeze holds Cm %0d CnD %0d",
                                t, transmit_model.sent_cm[t], transmit_model.sent_cnd[t], held_cm[t], held_cnd[t]));
        end
      end
      tx_cycles(marker_period);
    end
    $display("BENCH held_cnd_freeze: %0d errors in %0d checks", error_count - errors, 2 * checks);

    // Design review row 39: a freeze set during a map-change hold holds the
    // pair of the hold decision before it, Cm 0 and CnD 0, so the tributary
    // stays in start-up and its store overflows (interface sections 5, 6.2)
    freeze_in_hold(grown);
  endtask

  // Tributary 4 gains a slot. Once a decision of the hold has sent its JC,
  // freeze is set while COMMIT bit 0 still reads 1.
  task automatic freeze_in_hold(input gmp_map map);
    gmp_map      grown;
    impairment_t freeze;
    impairment_t none;
    logic [31:0] value;
    logic [1:0]  response;
    realtime     written;
    int          receive_target;
    int          transmit_target;
    int          logged;
    int          overflows;
    int          errors;
    bit          touched [TRIBUTARIES];
    errors = error_count;
    grown = new();
    grown.copy(map);
    grown.owner[SLOTS_PER_SLICE * 2 + 11] = 4;
    grown.derive();
    write_map(grown);
    until_receive_frame(2);
    receive_target = mapper.multiframe + 1;
    transmit_target = transmit_model.multiframe + 1;
    logged = transmit_model.jc_log_time[4].size();
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    written = $realtime;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      touched[t] = !active_map.same_slots(grown, t);
    end
    mapper.schedule_map(grown, receive_target);
    transmit_model.schedule_map(grown, transmit_target);
    active_map.copy(grown);

    // A hold decision sent in the JC, then the freeze
    while (transmit_model.jc_log_time[4].size() == logged ||
           transmit_model.jc_log_time[4][transmit_model.jc_log_time[4].size() - 1] < written + cycles_ns(2 * FRAME_CYCLES)) begin
      tx_cycles(50);
    end
    if (transmit_model.sent_cm[4] != 0 || transmit_model.sent_cnd[4] != 0) begin
      bench_error($sformatf("held_cnd_freeze, freeze set in a map-change hold: tributary 4 sent Cm %0d CnD %0d in its JC during the hold: Cm 0 and CnD 0",
                            transmit_model.sent_cm[4], transmit_model.sent_cnd[4]));
    end
    freeze = '0;
    freeze.freeze = 1'b1;
    write_setting(4, freeze);
    register_read(ADDRESS_COMMIT, value, response);
    if (value[0] !== 1'b1) begin
      bench_error("bench: freeze_in_hold: the commit was released before the freeze was written");
    end
    while (mapper.multiframe < receive_target) begin
      @(posedge clk_rx);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (touched[t]) begin
        transmit_model.restart_by(t, $realtime + cycles_ns(500));
        rebase_after[t] = $realtime + cycles_ns(marker_period);
      end
    end
    wait_commit(3.0);

    // After the hold the JC and TX_JC carry Cm 0 and CnD 0
    tx_cycles(2 * marker_period);
    register_read(ADDRESS_OVERFLOWS + 13'(16 * 4), value, response);
    overflows = int'(value[15:0]);
    for (int round = 0; round < 2; round++) begin
      register_read(ADDRESS_TX_JC + 13'(16 * 4), value, response);
      if (response !== OKAY || value[20:0] !== 21'd0) begin
        bench_error($sformatf("held_cnd_freeze, freeze set in a map-change hold: TX_JC[4] reads Cm %0d CnD %0d after the hold; the freeze holds the hold decision, Cm 0 and CnD 0",
                              value[9:0], value[20:10]));
      end
      if (transmit_model.sent_cm[4] != 0 || transmit_model.sent_cnd[4] != 0) begin
        bench_error($sformatf("held_cnd_freeze, freeze set in a map-change hold: tributary 4 sent Cm %0d CnD %0d in its JC after the hold; the freeze holds Cm 0 and CnD 0",
                              transmit_model.sent_cm[4], transmit_model.sent_cnd[4]));
      end
      tx_cycles(marker_period);
    end

    // Still in start-up with Cm 0: no word leaves, so the store overflows
    register_read(ADDRESS_OVERFLOWS + 13'(16 * 4), value, response);
    if (int'(value[15:0]) - overflows < 300) begin
      bench_error($sformatf("held_cnd_freeze, freeze set in a map-change hold: OVERFLOWS[4] rose by %0d in two multiframes; a tributary held at Cm 0 stays in start-up and its store overflows",
                            int'(value[15:0]) - overflows));
    end
    none = '0;
    write_setting(4, none);
    rebase_after[4] = $realtime + cycles_ns(3 * marker_period);
    $display("BENCH held_cnd_freeze, freeze set in a map-change hold: %0d errors in 6 checks", error_count - errors);
  endtask

  // Design review row 57: after a map change RX_JC shows Cm 0 for a tributary that
  // lost its slots, and for a resized one until its first JC under the new
  // map (interface section 4.2)
  task automatic rx_jc_map_change();
    gmp_map      map;
    gmp_map      changed;
    gmp_map      moved;
    logic [31:0] value;
    logic [1:0]  response;
    int          errors;
    int          checks;
    realtime     since;
    errors = error_count;
    checks = 0;
    map = open_fault_map('{3, 15, 7, 9, 11, 13, 5, 17});
    plan_receive(map, 400, 900);
    bring_up(map, 20.0, 1'b0);
    since = $realtime + cycles_ns(RESTART_UNUSED_CYCLES);
    wait_delivery(10, 4.0, "rx_jc_map_change, before the change");
    check_received_use('{0, 1, 2, 3, 4, 5, 6, 7}, since, "rx_jc_map_change, power-on");
    $display("BENCH rx_jc_map_change, power-on: %0d errors in the use of the first receive multiframe", error_count - errors);
    errors = error_count;
    for (int t = 0; t < 2; t++) begin
      register_read(ADDRESS_RX_JC + 13'(16 * t), value, response);
      $display("BENCH rx_jc_map_change: RX_JC[%0d] reads Cm %0d before the change", t, value[9:0]);
    end

    // Tributary 0 loses its slot; tributary 1 gains it and keeps its JC in frame 15
    changed = new();
    changed.copy(map);
    changed.owner[3] = 1;
    changed.derive();
    commit_map(changed);
    wait_commit(3.0);
    if (mapper.jc_passed(1)) begin
      bench_error("bench: tributary 1 took its first JC under the new map before the check");
    end
    for (int t = 0; t < 2; t++) begin
      register_read(ADDRESS_RX_JC + 13'(16 * t), value, response);
      checks++;
      $display("BENCH rx_jc_map_change: RX_JC[%0d] reads Cm %0d after the commit, in receive frame %0d", t, value[9:0], mapper.frame);
      if (response !== OKAY || value[9:0] !== 10'd0) begin
        bench_error($sformatf("rx_jc_map_change: RX_JC[%0d] reads Cm %0d after a commit that touched it, before its first JC under the new map; the Cm in force is 0",
                              t, value[9:0]));
      end
    end

    // Two multiframes on, the tributary without slots still reads Cm 0
    tx_cycles(2 * marker_period);
    register_read(ADDRESS_RX_JC, value, response);
    checks++;
    if (response !== OKAY || value[9:0] !== 10'd0) begin
      bench_error($sformatf("rx_jc_map_change: RX_JC[0] reads Cm %0d two multiframes after it lost its slots; the Cm in force is 0", value[9:0]));
    end
    $display("BENCH rx_jc_map_change: %0d errors in %0d checks", error_count - errors, checks);

    // Design review row 40: tributary 2 moves from slot 7 to slot 19 of
    // slice 2 and back, its size unchanged
    moved = new();
    moved.copy(changed);
    moved.owner[2 * SLOTS_PER_SLICE + 7] = -1;
    moved.owner[2 * SLOTS_PER_SLICE + 19] = 2;
    moved.derive();
    // Reads come about 26 clk_tx cycles apart, so four starts spread
    // over that period place them in other cycles around the row update
    rx_jc_move(moved, 0, "rx_jc_map_change, tributary 2 moved to slot 19");
    rx_jc_move(changed, 7, "rx_jc_map_change, tributary 2 moved back to slot 7");
    rx_jc_move(moved, 13, "rx_jc_map_change, tributary 2 moved to slot 19 again");
    rx_jc_move(changed, 20, "rx_jc_map_change, tributary 2 moved back to slot 7 again");

    // Restarts of design review row 64
    restart_resizes();
  endtask

  // After the receive side switches to a map that moves tributary 2, RX_JC[2]
  // reads Cm 0 and CnD 0 until its first JC under the new map has been
  // checked, and the new pair after it (interface section 4.2). Reads run
  // back to back from frame 1 of the switch multiframe to two frames after
  // that JC, each starting a given number of clk_tx cycles later than the
  // read before in the next call, so that they meet the row update in other
  // cycles. Each read returns the one state or the other whole.
  task automatic rx_jc_move(input gmp_map map, input int delay, input string where);
    logic [31:0] value;
    logic [1:0]  response;
    int          receive_target;
    int          transmit_target;
    int          jc_frame;
    int          new_cm;
    int          new_cnd;
    int          reads;
    int          zero_reads;
    int          errors;
    bit          shows_new;
    realtime     first_new;
    realtime     last_zero;
    bit          touched [TRIBUTARIES];
    errors = error_count;
    write_map(map);
    until_receive_frame(2);
    receive_target = mapper.multiframe + 1;
    transmit_target = transmit_model.multiframe + 1;
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      touched[t] = !active_map.same_slots(map, t);
    end
    mapper.schedule_map(map, receive_target);
    transmit_model.schedule_map(map, transmit_target);
    active_map.copy(map);
    jc_frame = map.last_slot[2] % SLOTS_PER_SLICE;
    new_cm = mapper.plan_cm[2];
    new_cnd = mapper.plan_cnd[2] % (16 * map.size[2]);
    while (mapper.multiframe < receive_target || mapper.frame < 1) begin
      @(posedge clk_rx);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (touched[t]) begin
        transmit_model.restart_by(t, $realtime + cycles_ns(500));
        rebase_after[t] = $realtime + cycles_ns(marker_period);
      end
    end

    // Back to back reads up to two frames after the JC
    tx_cycles(delay);
    reads = 0;
    zero_reads = 0;
    shows_new = 1'b0;
    first_new = 0.0;
    last_zero = 0.0;
    while ((mapper.multiframe - receive_target) * FRAMES + mapper.frame <= jc_frame + 2) begin
      register_read(ADDRESS_RX_JC + 13'(16 * 2), value, response);
      reads++;
      if (response !== OKAY) begin
        bench_error($sformatf("%s: RX_JC[2] answered %b", where, response));
      end else if (value[9:0] == 10'd0 && value[20:10] == 11'd0) begin
        zero_reads++;
        last_zero = $realtime;
        if (shows_new) begin
          bench_error($sformatf("%s: RX_JC[2] went back to Cm 0 and CnD 0 at %0.3f ns after it showed the first JC under the new map",
                                where, $realtime));
        end
      end else if (int'(value[9:0]) == new_cm && int'(value[20:10]) == new_cnd) begin
        if (!shows_new) begin
          first_new = $realtime;
        end
        shows_new = 1'b1;
      end else begin
        bench_error($sformatf("%s: RX_JC[2] reads Cm %0d CnD %0d at %0.3f ns in receive frame %0d; after the switch it shows Cm 0 and CnD 0 or the first JC under the new map, Cm %0d and CnD %0d, whole",
                              where, value[9:0], value[20:10], $realtime, mapper.frame, new_cm, new_cnd));
      end
    end
    if (!shows_new || zero_reads == 0) begin
      bench_error($sformatf("%s: RX_JC[2] showed %0d reads of Cm 0 and %s the new pair by two frames after its JC frame %0d",
                            where, zero_reads, shows_new ? "" : "never", jc_frame));
    end
    wait_commit(3.0);
    $display("BENCH %s: %0d errors in %0d RX_JC reads, last Cm 0 at %0.3f ns, first new pair at %0.3f ns",
             where, error_count - errors, reads, last_zero, first_new);
  endtask

  // Design review rows 58 and 37: a tributary touched by a commit, released
  // shortly before a transmit multiframe start B, and by a second commit,
  // stays held until the second release (interface section 11). Tributary
  // 0 gains a slot in the first commit and loses it in the second. Its
  // offset is enabled and its JC is in frame 1, so a let-go at B shows in
  // the next JC. A tributary that only the first commit touches is released
  // at B as if no second commit came. Its JC in the multiframe after B then
  // uses the received Cm of a receive multiframe completed after B, while a
  // release one multiframe later would leave it at Cm 0.
  // The transmit side starts 2,400 cycles after the receive side. A gap in
  // rx_valid before the receive side takes the first commit moves the
  // release to the wanted distance before B.
  localparam int BACK_TO_BACK_LEAD = -2400;
  localparam int BACK_TO_BACK_RELEASE_LAG = 25;

  // Second COMMIT written as soon as COMMIT bit 0 reads 0
  localparam int SECOND_AT_ONCE = -100000;

  // Lead of the receive multiframe starts over the transmit ones, in clk_tx cycles
  function automatic int receive_lead();
    realtime lead;
    lead = transmit_model.multiframe_time - mapper.start_time[mapper.multiframe % HISTORY_DEPTH];
    while (lead < 0.0) begin
      lead += cycles_ns(marker_period);
    end
    while (lead >= cycles_ns(marker_period)) begin
      lead -= cycles_ns(marker_period);
    end
    return int'(lead / tx_period_ns);
  endfunction

  task automatic back_to_back_case(input int only_first, input int only_slot, input int release_lead,
                                   input int second_at, input string where);
    gmp_map      first_change;
    gmp_map      second_change;
    logic [31:0] value;
    logic [1:0]  response;
    longint      release_cycle;
    longint      write_cycle;
    longint      next_start;
    longint      take_start;
    realtime     start_time;
    int          receive_target;
    int          transmit_target;
    int          gap;
    int          judged;
    bit          touched [TRIBUTARIES];
    int          errors;
    int          checks;
    errors = error_count;
    checks = 0;

    // The first commit must reach the transmit side before frame 19 of the
    // multiframe that ends one multiframe before B, and the receive side
    // only after its own start that follows, which needs a receive lead of
    // about 2,400 cycles. A gap in rx_valid restores it after a case.
    gap = receive_lead() + marker_period + BACK_TO_BACK_LEAD;
    while (gap >= marker_period) begin
      gap -= marker_period;
    end
    if (gap > 100 && gap < marker_period - 100) begin
      receive_enable = 1'b0;
      repeat (gap) begin
        @(posedge clk_rx);
      end
      receive_enable = 1'b1;
      receive_target = mapper.multiframe + 2;
      while (mapper.multiframe < receive_target) begin
        @(posedge clk_rx);
      end
    end

    // First commit: tributary 0 gains slot 1 of slice 1, its JC stays in
    // frame 1, and the other tributary gains a slot of its own frame
    first_change = new();
    first_change.copy(active_map);
    first_change.owner[SLOTS_PER_SLICE + 1] = 0;
    first_change.owner[only_slot] = only_first;
    first_change.derive();
    write_map(first_change);
    receive_target = mapper.multiframe + 1;
    while (mapper.multiframe < receive_target) begin
      @(posedge clk_rx);
    end
    tx_cycles(100);
    receive_target = mapper.multiframe + 1;
    transmit_target = transmit_model.multiframe + 1;
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      touched[t] = !active_map.same_slots(first_change, t);
    end
    mapper.schedule_map(first_change, receive_target);
    transmit_model.schedule_map(first_change, transmit_target);
    active_map.copy(first_change);
    tx_cycles(3000);
    gap = receive_lead() - release_lead - BACK_TO_BACK_RELEASE_LAG;
    if (gap < 0) begin
      bench_error($sformatf("bench: %s: receive lead of %0d cycles leaves no gap for a release %0d cycles before B", where, receive_lead(), release_lead));
      gap = 0;
    end
    receive_enable = 1'b0;
    repeat (gap) begin
      @(posedge clk_rx);
    end
    receive_enable = 1'b1;
    while (mapper.multiframe < receive_target) begin
      @(posedge clk_rx);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (touched[t]) begin
        transmit_model.restart_by(t, $realtime + cycles_ns(500));
        rebase_after[t] = $realtime + cycles_ns(marker_period);
      end
    end

    // The second map is written while the first commit is pending, and its
    // COMMIT at the given distance from B
    second_change = new();
    second_change.copy(first_change);
    second_change.owner[SLOTS_PER_SLICE + 1] = -1;
    second_change.derive();
    write_map(second_change);
    do begin
      register_read(ADDRESS_COMMIT, value, response);
    end while (value[0] !== 1'b0);
    release_cycle = transmit_cycle;
    next_start = last_marker_cycle + transmit.TX_LATENCY;
    if (next_start <= release_cycle) begin
      next_start += marker_period;
    end
    if (second_at != SECOND_AT_ONCE) begin
      while (transmit_cycle < next_start + second_at) begin
        tx_cycles(1);
      end
    end
    write_cycle = transmit_cycle;
    receive_target = mapper.multiframe + 1;
    take_start = last_marker_cycle + transmit.TX_LATENCY;
    if (take_start <= transmit_cycle) begin
      take_start += marker_period;
    end
    transmit_target = transmit_model.multiframe + 1;
    if (take_start - transmit_cycle < 1800) begin
      transmit_target++;
    end
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    $display("BENCH %s: COMMIT read done in cycle %0d, %0d cycles before the transmit multiframe start B; second COMMIT written in cycle %0d, B %s %0d",
             where, release_cycle, next_start - release_cycle, write_cycle, write_cycle <= next_start ? "-" : "+",
             write_cycle <= next_start ? next_start - write_cycle : write_cycle - next_start);
    if (next_start - release_cycle > release_lead + 60 || next_start - release_cycle < release_lead - 60 ||
        (second_at == SECOND_AT_ONCE && next_start - write_cycle < 4)) begin
      bench_error($sformatf("bench: %s: first release %0d cycles before B, second COMMIT %0d cycles before it; the case needs a release %0d to %0d cycles before B",
                            where, next_start - release_cycle, next_start - write_cycle, release_lead - 60, release_lead + 60));
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      touched[t] = !active_map.same_slots(second_change, t);
    end
    mapper.schedule_map(second_change, receive_target);
    transmit_model.schedule_map(second_change, transmit_target);
    active_map.copy(second_change);

    // Tributary 0 is held from at most 200 cycles after the second COMMIT
    // write, so TX_JC shows Cm 0 and CnD 0 in frame 0 after B
    while (transmit_cycle < next_start) begin
      tx_cycles(10);
    end
    start_time = $realtime - cycles_ns(real'(transmit_cycle - next_start));
    while (transmit_cycle < next_start + FRAME_CYCLES / 2) begin
      tx_cycles(10);
    end
    register_read(ADDRESS_TX_JC, value, response);
    checks++;
    if (response !== OKAY || value[20:0] !== 21'd0) begin
      bench_error($sformatf("%s: TX_JC[0] reads Cm %0d CnD %0d in frame 0 after B, while the second commit holds it: Cm 0 and CnD 0",
                            where, value[9:0], value[20:10]));
    end

    // A second commit written before B keeps tributary 0 held through its
    // frame 1 decision and JC
    if (write_cycle < next_start) begin
      while (transmit_cycle < next_start + 2 * FRAME_CYCLES + 100) begin
        tx_cycles(10);
      end
      checks++;
      if (transmit_model.sent_cm[0] != 0 || transmit_model.sent_cnd[0] != 0) begin
        bench_error($sformatf("%s: tributary 0 sent Cm %0d CnD %0d in its frame 1 JC after B while held by the second commit: Cm 0 and CnD 0",
                              where, transmit_model.sent_cm[0], transmit_model.sent_cnd[0]));
      end
    end

    // The second commit completes and tributary 0 restarts once
    while (mapper.multiframe < receive_target) begin
      @(posedge clk_rx);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (touched[t]) begin
        transmit_model.restart_by(t, $realtime + cycles_ns(500));
        rebase_after[t] = $realtime + cycles_ns(marker_period);
      end
    end
    wait_commit(3.0);

    // Release of the tributary that only the first commit touched
    while (transmit_cycle < next_start + 2 * marker_period + 100) begin
      tx_cycles(100);
    end
    judged = 0;
    for (int k = 0; k < transmit_model.jc_log_time[only_first].size(); k++) begin
      if (transmit_model.jc_log_time[only_first][k] < start_time + cycles_ns(marker_period) ||
          transmit_model.jc_log_time[only_first][k] >= start_time + cycles_ns(2 * marker_period)) begin
        continue;
      end
      judged++;
      if (transmit_model.jc_log_cm[only_first][k] == 0) begin
        bench_error($sformatf("%s: tributary %0d, touched only by the first commit, sent Cm 0 at %0.3f ns in the multiframe after B; released at B it uses the received Cm of a receive multiframe completed after B",
                              where, only_first, transmit_model.jc_log_time[only_first][k]));
      end
    end
    checks++;
    if (judged == 0) begin
      bench_error($sformatf("bench: %s: no JC of tributary %0d in the multiframe after B", where, only_first));
    end
    $display("BENCH %s: %0d errors in %0d checks", where, error_count - errors, checks);
  endtask

  // Design review row 78: the first release comes early in the transmit
  // multiframe that ends at B, so the second commit, written at once, ends
  // its walk before the last-frame scan and switches at B, the start that
  // the first let-go follows. Both commits move tributary 5 (filter mode),
  // first from slot 13 to slot 8 of slice 1 and then to slot 1 of slice 2,
  // which puts its JC in frame 1. It stays held until the second release
  // and restarts there (interface section 11), so each decision until the
  // receive side completes its first multiframe under the final map uses a
  // received Cm of 0 and sends Cm 0 and CnD 0 in start-up (section 6.1). A
  // tributary let go at B is not restarted at the second release and sends
  // the received Cm of the intermediate map instead, which the receive side
  // accepts before its second switch.
  // The receive multiframe starts come EARLY_RELEASE_LAG cycles after the
  // transmit ones. The first release then comes that far after the
  // transmit start, and the JC in frame 1 of the multiframe after B leaves
  // before the receive side completes its first multiframe under the final
  // map.
  localparam int EARLY_RELEASE_LAG = 4000;
  localparam int EARLY_TRIBUTARY   = 5;

  task automatic back_to_back_early_release(input string where);
    gmp_map      first_change;
    gmp_map      second_change;
    logic [31:0] value;
    logic [1:0]  response;
    longint      release_cycle;
    longint      write_cycle;
    longint      next_start;
    realtime     start_time;
    realtime     switch_time;
    realtime     moment;
    int          receive_target;
    int          transmit_target;
    int          gap;
    int          judged;
    int          judged_late;
    bit          touched [TRIBUTARIES];
    int          errors;
    int          checks;
    errors = error_count;
    checks = 0;

    // Receive multiframes lag the transmit ones by EARLY_RELEASE_LAG cycles
    gap = receive_lead() + EARLY_RELEASE_LAG;
    while (gap >= marker_period) begin
      gap -= marker_period;
    end
    if (gap > 100 && gap < marker_period - 100) begin
      receive_enable = 1'b0;
      repeat (gap) begin
        @(posedge clk_rx);
      end
      receive_enable = 1'b1;
    end

    // First commit: slot 13 to slot 8 of slice 1, taken by the transmit
    // side at start A and by the receive side EARLY_RELEASE_LAG cycles later
    first_change = new();
    first_change.copy(active_map);
    first_change.owner[SLOTS_PER_SLICE + 13] = -1;
    first_change.owner[SLOTS_PER_SLICE + 8] = EARLY_TRIBUTARY;
    first_change.derive();
    write_map(first_change);
    until_receive_frame(2);
    receive_target = mapper.multiframe + 1;
    transmit_target = transmit_model.multiframe + 1;
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      touched[t] = !active_map.same_slots(first_change, t);
    end
    mapper.schedule_map(first_change, receive_target);
    transmit_model.schedule_map(first_change, transmit_target);
    active_map.copy(first_change);
    while (mapper.multiframe < receive_target) begin
      @(posedge clk_rx);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (touched[t]) begin
        transmit_model.restart_by(t, $realtime + cycles_ns(500));
        rebase_after[t] = $realtime + cycles_ns(marker_period);
      end
    end

    // Second commit: on to slot 1 of slice 2, written as soon as COMMIT bit
    // 0 reads 0
    second_change = new();
    second_change.copy(first_change);
    second_change.owner[SLOTS_PER_SLICE + 8] = -1;
    second_change.owner[2 * SLOTS_PER_SLICE + 1] = EARLY_TRIBUTARY;
    second_change.derive();
    write_map(second_change);
    do begin
      register_read(ADDRESS_COMMIT, value, response);
    end while (value[0] !== 1'b0);
    release_cycle = transmit_cycle;
    next_start = last_marker_cycle + transmit.TX_LATENCY;
    if (next_start <= release_cycle) begin
      next_start += marker_period;
    end
    receive_target = mapper.multiframe + 1;
    transmit_target = transmit_model.multiframe + 1;
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    write_cycle = transmit_cycle;
    $display("BENCH %s: COMMIT read done in cycle %0d, %0d cycles after the transmit start and %0d before B; second COMMIT written in cycle %0d",
             where, release_cycle, release_cycle - (next_start - marker_period), next_start - release_cycle, write_cycle);

    // The walk must end well before frame 19, where the last-frame scan runs
    if (next_start - write_cycle < FRAME_CYCLES + 2000) begin
      bench_error($sformatf("bench: %s: second COMMIT written %0d cycles before B; the case needs it before frame 19 with a margin of 2,000 cycles",
                            where, next_start - write_cycle));
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      touched[t] = !active_map.same_slots(second_change, t);
    end
    mapper.schedule_map(second_change, receive_target);
    transmit_model.schedule_map(second_change, transmit_target);
    active_map.copy(second_change);

    // The receive side has accepted the JC of frame 8 under the
    // intermediate map before its second switch
    while (mapper.multiframe < receive_target - 1 || mapper.frame < 10) begin
      @(posedge clk_rx);
    end
    register_read(ADDRESS_RX_JC + 13'(16 * EARLY_TRIBUTARY), value, response);
    checks++;
    if (mapper.multiframe >= receive_target) begin
      bench_error($sformatf("bench: %s: RX_JC[%0d] read after the second receive switch", where, EARLY_TRIBUTARY));
    end
    if (response !== OKAY || int'(value[9:0]) != mapper.plan_cm[EARLY_TRIBUTARY]) begin
      bench_error($sformatf("%s: RX_JC[%0d] reads Cm %0d in receive frame %0d under the intermediate map; its JC of frame 8 carried Cm %0d",
                            where, EARLY_TRIBUTARY, value[9:0], mapper.frame, mapper.plan_cm[EARLY_TRIBUTARY]));
    end

    // Second receive switch, then the first multiframe under the final map
    while (mapper.multiframe < receive_target) begin
      @(posedge clk_rx);
    end
    switch_time = mapper.start_time[mapper.multiframe % HISTORY_DEPTH];
    start_time = transmit_model.multiframe_time;
    if (transmit_model.multiframe != transmit_target) begin
      bench_error($sformatf("bench: %s: the receive side switched in transmit multiframe %0d, the case needs it after B (%0d) and before the next start",
                            where, transmit_model.multiframe, transmit_target));
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (touched[t]) begin
        transmit_model.restart_by(t, $realtime + cycles_ns(500));
        rebase_after[t] = $realtime + cycles_ns(marker_period);
      end
    end
    wait_commit(3.0);
    while ($realtime < switch_time + cycles_ns(marker_period)) begin
      tx_cycles(100);
    end

    // Every JC of the tributary from B until then carries Cm 0 and CnD 0
    judged = 0;
    judged_late = 0;
    for (int k = 0; k < transmit_model.jc_log_time[EARLY_TRIBUTARY].size(); k++) begin
      moment = transmit_model.jc_log_time[EARLY_TRIBUTARY][k];
      if (moment < start_time || moment >= switch_time + cycles_ns(marker_period)) begin
        continue;
      end
      judged++;
      checks++;
      if (moment >= switch_time + cycles_ns(2 * FRAME_CYCLES)) begin
        judged_late++;
      end
      if (transmit_model.jc_log_cm[EARLY_TRIBUTARY][k] != 0 || transmit_model.jc_log_cnd[EARLY_TRIBUTARY][k] != 0) begin
        bench_error($sformatf("%s: tributary %0d sent Cm %0d CnD %0d at %0.3f ns, before the receive side completed its first multiframe under the final map; restarted at the second release, it sends Cm 0 and CnD 0",
                              where, EARLY_TRIBUTARY, transmit_model.jc_log_cm[EARLY_TRIBUTARY][k],
                              transmit_model.jc_log_cnd[EARLY_TRIBUTARY][k], moment));
      end
    end
    if (judged_late == 0) begin
      bench_error($sformatf("bench: %s: no JC of tributary %0d decided after the second receive switch and sent before its first multiframe under the final map completed",
                            where, EARLY_TRIBUTARY));
    end
    $display("BENCH %s: %0d errors in %0d checks, %0d JCs judged, %0d of them decided after the second receive switch",
             where, error_count - errors, checks, judged, judged_late);
  endtask

  task automatic back_to_back_commit();
    gmp_map      map;
    impairment_t offset;
    map = open_fault_map('{1, 5, 7, 9, 11, 13, 15, 17});
    plan_receive(map, 400, 900);
    bring_up(map, 20.0, 1'b0);
    wait_delivery(10, 4.0, "back_to_back_commit, before the commits");
    offset = '0;
    offset.offset_enable = 1'b1;
    offset.offset = 8'sd3;
    write_setting(0, offset);
    tx_cycles(marker_period);

    // Walk of the second commit ending after B, then before B, then second
    // COMMIT writes 10 cycles before B and 40 cycles after it, then a walk
    // that ends before the last-frame scan
    back_to_back_case(1, 2 * SLOTS_PER_SLICE + 5, 40, SECOND_AT_ONCE, "back_to_back_commit, release 40 cycles before B, second at once");
    back_to_back_case(2, 3 * SLOTS_PER_SLICE + 7, 220, SECOND_AT_ONCE, "back_to_back_commit, release 220 cycles before B, second at once");
    back_to_back_case(3, 9, 40, -10, "back_to_back_commit, second 10 cycles before B");
    back_to_back_case(4, SLOTS_PER_SLICE + 11, 40, 40, "back_to_back_commit, second 40 cycles after B");
    back_to_back_early_release("back_to_back_commit, release early in the multiframe, same tributary moved twice");
    tx_cycles(marker_period);

    // Marker period changes on 27 one-slot tributaries
    period_changes();
  endtask

  task automatic run_open_faults();
    rx_period_ns = tx_period_ns;
    if (test_name == "back_to_back_commit") begin
      transmit_lead = BACK_TO_BACK_LEAD;
    end
    void'($value$plusargs("transmit_lead=%d", transmit_lead));
    case (test_name)
      "held_cnd_freeze":     held_cnd_freeze();
      "rx_jc_map_change":    rx_jc_map_change();
      "back_to_back_commit": back_to_back_commit();
      default:               bench_error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Runs: faults of release 1.3 against the interface
  // --------------------------------------------------------------------------

  // These runs fail on release 1.3 and must pass once its faults are
  // mended. Each judges only ports and registers.

  // Decisions made one frame or more after a receive multiframe completes
  // use its Cm (interface section 6.1). The decision of a JC is made early
  // in the frame before the JC frame, and the JC is taken in row 3 of its
  // frame, so a JC taken three frames after the completion is judged. The
  // filter moves the Cm by at most 34 from the received one.
  localparam int RECEIVED_USE_CYCLES = 3 * FRAME_CYCLES;

  // At power-on the transmit side restarts every tributary at its first
  // multiframe start, which bring_up returns within 100 cycles of, and a
  // receive multiframe that completes within 255 cycles of that is not used
  localparam int RESTART_UNUSED_CYCLES = 256;

  task automatic check_received_use(input int list [$], input realtime since, input string where);
    int      t;
    int      slot;
    int      received;
    int      judged;
    realtime completed;
    foreach (list[i]) begin
      t = list[i];
      completed = -1.0;
      received = 0;
      for (int k = 0; k < mapper.history_count[t] && k < HISTORY_DEPTH; k++) begin
        slot = (mapper.history_count[t] > HISTORY_DEPTH ? mapper.history_count[t] - HISTORY_DEPTH : 0) + k;
        slot = slot % HISTORY_DEPTH;
        if (mapper.history_generation[t][slot] == mapper.generation[t] && mapper.history_time[t][slot] >= since &&
            mapper.history_cm[t][slot] > 0 && (completed < 0.0 || mapper.history_time[t][slot] < completed)) begin
          completed = mapper.history_time[t][slot];
          received = mapper.history_cm[t][slot];
        end
      end
      if (completed < 0.0) begin
        bench_error($sformatf("bench: %s: tributary %0d has no completed receive multiframe with an accepted Cm", where, t));
        continue;
      end
      judged = 0;
      for (int k = 0; k < transmit_model.jc_log_time[t].size(); k++) begin
        if (transmit_model.jc_log_time[t][k] < completed + cycles_ns(RECEIVED_USE_CYCLES)) begin
          continue;
        end
        judged++;
        if (transmit_model.jc_log_cm[t][k] < received - FILTER_REACH || transmit_model.jc_log_cm[t][k] > received + FILTER_REACH) begin
          bench_error($sformatf("%s: tributary %0d sent Cm %0d CnD %0d at %0.3f ns, decided after the receive multiframe that completed at %0.3f ns with Cm %0d accepted",
                                where, t, transmit_model.jc_log_cm[t][k], transmit_model.jc_log_cnd[t][k],
                                transmit_model.jc_log_time[t][k], completed, received));
        end
      end
      if (judged == 0) begin
        bench_error($sformatf("bench: %s: no JC of tributary %0d came after its first receive multiframe", where, t));
      end
    end
  endtask

  // TX_JC of each listed tributary against its latest JC, read in the frame
  // after the JC and before the next decision, from the next multiframe on
  // or from the current one
  task automatic check_tx_jc_after(input int list [$], input string where, input bit from_current = 1'b0);
    logic [31:0] value;
    logic [1:0]  response;
    int          frame;
    int          start;
    int          t;
    start = transmit_model.multiframe;
    while (transmit_model.multiframe == start && !from_current) begin
      tx_cycles(50);
    end
    for (frame = 1; frame <= FRAMES; frame++) begin
      while (transmit_model.frame != frame % FRAMES || transmit_model.row != 0) begin
        tx_cycles(10);
      end
      foreach (list[i]) begin
        t = list[i];
        if (active_map.last_slot[t] % SLOTS_PER_SLICE != frame - 1) begin
          continue;
        end
        register_read(ADDRESS_TX_JC + 13'(16 * t), value, response);
        if (response !== OKAY || int'(value[9:0]) != transmit_model.sent_cm[t] || int'(value[20:10]) != transmit_model.sent_cnd[t] ||
            value[31:26] != 0 || value[25:21] > 5'(STORE_WORDS)) begin
          bench_error($sformatf("%s: TX_JC[%0d] reads 0x%08x (Cm %0d CnD %0d fill %0d, %b) in frame %0d, its JC carried Cm %0d CnD %0d",
                                where, t, value, value[9:0], value[20:10], value[25:21], response, frame % FRAMES,
                                transmit_model.sent_cm[t], transmit_model.sent_cnd[t]));
        end
      end
    end
  endtask

  // Tributary 3 on slots 1 and 2 of slice 0 at Cm 400, tributary 8 on slot
  // 5 of slice 1 at Cm 250, and 18 more one-slot tributaries at Cm 400 on
  // the highest slots, all in filter mode
  function automatic gmp_map reset_startup_map();
    gmp_map map;
    int     t;
    map = new();
    map.owner[1] = 3;
    map.owner[2] = 3;
    map.owner[SLOTS_PER_SLICE + 5] = 8;
    t = 0;
    for (int g = SLOTS - 1; g >= 0 && t < 20; g--) begin
      if (t == 3 || t == 8) begin
        t++;
      end
      if (map.owner[g] < 0) begin
        map.owner[g] = t;
        t++;
      end
    end
    map.derive();
    return map;
  endfunction

  // Interface sections 5 and 6.1 at power-on and after a receive reset,
  // with clk_rx equal to clk_tx, rx_valid always 1 and transmit multiframes
  // 1,500 cycles after receive ones. The first reset begins 4,572 valid
  // cycles before a receive multiframe start and ends in the same frame, so
  // start-up ends inside a transmit multiframe whose Cm was decided before
  // the reset. The second begins in frame 8.
  localparam int RESET_STARTUP_LEAD = -1500;
  localparam int RESET_FRAMES [2] = '{FRAMES - 3, 8};

  task automatic reset_startup();
    gmp_map  map;
    int      all [$];
    realtime since;
    string   where;
    int      errors;
    map = reset_startup_map();
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (map.size[t] > 0) begin
        all.push_back(t);
      end
    end
    plan_receive(map, 400, 400);
    mapper.plan_cm[8] = 250;

    errors = error_count;
    where = "reset_startup, power-on";
    expect_clean(all, 1'b1, where);
    arm_clean();
    bring_up(map, 20.0, 1'b1);
    since = $realtime + cycles_ns(RESTART_UNUSED_CYCLES);
    check_clean(where, 5.0);
    check_received_use(all, since, where);
    $display("BENCH %s: %0d errors", where, error_count - errors);

    foreach (RESET_FRAMES[r]) begin
      errors = error_count;
      where = $sformatf("reset_startup, receive reset from frame %0d", RESET_FRAMES[r]);
      until_receive_frame((RESET_FRAMES[r] + FRAMES - 1) % FRAMES);
      until_receive_frame(RESET_FRAMES[r]);
      expect_clean(all, 1'b1, where);
      arm_clean();
      since = $realtime;
      receive_reset(minimum_reset_ns(), 1'b1, 1'b1);
      check_clean(where, 5.0);
      check_received_use(all, since, where);
      $display("BENCH %s: %0d errors", where, error_count - errors);
    end

    // Counter wrap of interface section 8.1
    errors = error_count;
    underflow_wrap(all);
    $display("BENCH underflow_wrap: %0d errors", error_count - errors);
  endtask

  // Tributary k on slot 3k, 27 tributaries with four slices
  function automatic gmp_map every_third_map();
    gmp_map map;
    map = new();
    for (int g = 0; g < SLOTS; g += 3) begin
      map.owner[g] = g / 3;
    end
    map.derive();
    return map;
  endfunction

  function automatic void used_list(input gmp_map map, ref int list [$]);
    list.delete();
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (map.size[t] > 0) begin
        list.push_back(t);
      end
    end
  endfunction

  // One marker period of the given length, the period before it steady
  task automatic marker_once_after(input int period);
    longint seen;
    seen = last_marker_cycle;
    while (last_marker_cycle == seen) begin
      tx_cycles(20);
    end
    marker_once = period;

    // Past the start of the marker just seen
    tx_cycles(2 * transmit.TX_LATENCY);
  endtask

  // Interface sections 3.3, 3.5, 6.3 and 7 on 27 one-slot tributaries, from
  // a commit of that map: after a marker one cycle late, a period of 41,234,
  // a period of 42,138 and a restart after a bad period at another period,
  // every JC carries its own tributary's decision, unassigned slots carry JC
  // bytes of 0, TX_JC shows what the JC carried, and each multiframe is
  // distributed by the Cm that its JC announced. The model judges the JC and
  // the stream throughout. The late marker of 42,138 cycles stopped release
  // 1.3 with its own assertion; +skip_late_marker leaves it out.
  localparam int LATE_BY_ONE   = MULTIFRAME_CYCLES + 1;
  localparam int LONG_PERIOD   = 41234;
  localparam int LATE_PERIOD   = 42138;
  localparam int BAD_PERIOD    = 20000;
  localparam int OTHER_PERIOD  = 33000;

  task automatic period_step(input int list [$], input int period, input string where);
    int errors;
    errors = error_count;
    marker_once_after(period);
    check_tx_jc_after(list, where);
    wait_delivery(10, 2.0, where);
    $display("BENCH %s: %0d errors, %0d overrun cycles so far", where, error_count - errors, transmit.overruns);
  endtask

  task automatic period_changes();
    gmp_map      map;
    int          all [$];
    int          errors;
    impairment_t none;
    none = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (transmit_model.current_setting(t) != none) begin
        write_setting(t, none);
      end
    end
    map = every_third_map();
    used_list(map, all);
    plan_receive(map, 400, 900);
    commit_map(map);
    wait_commit(3.0);
    wait_delivery(20, 4.0, "period_changes, before the changes");

    period_step(all, LATE_BY_ONE, "period_changes, marker one cycle late");
    period_step(all, LONG_PERIOD, "period_changes, period of 41,234");
    if (!$test$plusargs("skip_late_marker")) begin
      period_step(all, LATE_PERIOD, "period_changes, period of 42,138");
    end

    // The slower transmit side keeps to the receive rate
    errors = error_count;
    marker_once_after(BAD_PERIOD);
    marker_period = OTHER_PERIOD;
    receive_rate = real'(MULTIFRAME_CYCLES) / real'(OTHER_PERIOD);
    transmit_model.multiframe_ns = cycles_ns(marker_period);
    tx_cycles(2 * OTHER_PERIOD);
    check_tx_jc_after(all, "period_changes, restart after a bad period");
    wait_delivery(10, 2.0, "period_changes, restart after a bad period");
    $display("BENCH period_changes, restart after a bad period at %0d: %0d errors, %0d overrun cycles",
             OTHER_PERIOD, error_count - errors, transmit.overruns);
  endtask

  // Interface section 8.1: UNDERFLOWS is 16 bits wide and wraps, and bits
  // 31 to 16 read 0. Every tributary of the running map is frozen at a Cm
  // of 940 or more, and the receive side is held in reset with clk_rx
  // stopped, so every data word underflows, about 945 a multiframe. Reads
  // are closer together than underflows, so each value of the wrap is seen.
  localparam int WRAP_CM       = 945;
  localparam int WRAP_NEAR     = 'hFF00;
  localparam int WRAP_APPROACH = 'hF000;
  localparam int WRAP_PAST     = 'h0100;
  localparam int WRAP_SEEN [5] = '{'hFFFE, 'hFFFF, 'h0000, 'h0001, 'h0002};

  task automatic underflow_wrap(input int list [$]);
    impairment_t freeze;
    logic [31:0] value;
    logic [1:0]  response;
    logic [12:0] address;
    int          previous;
    int          count;
    int          step;
    int          reads;
    bit          seen [5];
    bit          wrapped;
    foreach (list[i]) begin
      mapper.plan_cm[list[i]] = WRAP_CM;
    end
    tx_cycles(3 * marker_period);
    freeze = '0;
    freeze.freeze = 1'b1;
    foreach (list[i]) begin
      write_setting(list[i], freeze);
    end
    tx_cycles(2 * marker_period);
    foreach (list[i]) begin
      register_read(ADDRESS_TX_JC + 13'(16 * list[i]), value, response);
      if (response !== OKAY || value[9:0] < 10'd940) begin
        bench_error($sformatf("bench: underflow_wrap: TX_JC[%0d] reads 0x%08x with %b, the freeze must hold Cm 940 or more",
                              list[i], value, response));
      end
    end

    // Receive side in reset with its clock stopped. The stream is no longer
    // judged, to keep the run short.
    until_receive_frame(4);
    rst_rx_n = 1'b0;
    transmit_model.receive_reset();
    transmit_model.receive_reset_window($realtime, $realtime + cycles_ns(4 * MULTIFRAME_CYCLES));
    transmit_model.zero_only_from = $realtime + cycles_ns(300);
    transmit_model.zero_only_to = $realtime + cycles_ns(4 * MULTIFRAME_CYCLES);
    transmit_model.cut_from = $realtime;
    transmit_model.cut_to = $realtime + cycles_ns(300);
    receive_enable = 1'b0;
    tx_cycles(64);
    rx_clock_held = 1'b1;
    transmit.judge = 1'b0;

    // Near the wrap, then reads back to back across it
    address = ADDRESS_UNDERFLOWS + 13'(16 * list[0]);
    previous = -1;
    reads = 0;
    wrapped = 1'b0;
    seen = '{default: 1'b0};
    forever begin
      register_read(address, value, response);
      reads++;
      if (response !== OKAY || value[31:16] !== 16'h0) begin
        bench_error($sformatf("underflow_wrap: UNDERFLOWS[%0d] reads 0x%08x with %b, bits 31 to 16 must read 0", list[0], value, response));
      end
      if (previous >= WRAP_NEAR || (wrapped && previous >= 0)) begin
        step = int'(16'(value[15:0] - 16'(previous)));
        if (step > 2) begin
          bench_error($sformatf("underflow_wrap: UNDERFLOWS[%0d] went from 0x%04x to 0x%08x between two reads", list[0], previous, value));
        end
      end
      count = int'(value[15:0]);
      foreach (WRAP_SEEN[k]) begin
        if (count == WRAP_SEEN[k] && (k < 2 || previous >= WRAP_NEAR || wrapped)) begin
          seen[k] = 1'b1;
        end
      end
      if (previous >= WRAP_NEAR && count < WRAP_PAST) begin
        wrapped = 1'b1;
      end
      previous = count;
      if (wrapped && count > WRAP_SEEN[4] && count < WRAP_PAST) begin
        break;
      end
      if (count < WRAP_NEAR && !wrapped) begin
        tx_cycles(count < WRAP_APPROACH ? MULTIFRAME_CYCLES : 500);
      end
      if (reads > 4000) begin
        bench_error($sformatf("underflow_wrap: UNDERFLOWS[%0d] did not wrap", list[0]));
        break;
      end
    end
    foreach (WRAP_SEEN[k]) begin
      if (!seen[k]) begin
        bench_error($sformatf("underflow_wrap: UNDERFLOWS[%0d] never read 0x%04x across its wrap", list[0], WRAP_SEEN[k]));
      end
    end
    $display("BENCH underflow_wrap: %0d reads of UNDERFLOWS[%0d], wrap %s", reads, list[0], wrapped ? "seen" : "not seen");
  endtask

  // Interface sections 5 and 11: every tributary restarted by a map change
  // discards nothing from its empty store, takes one of the 8th to 12th
  // newest words first, loses no word in its start-up, and shows a fill of
  // 16 or less in TX_JC. Half as many tributaries as slots are resized from
  // two slots to one and back ten times, each time one multiframe and a
  // random part of one after the commit completes. Then a receive reset
  // meets a pending commit.
  localparam int RESIZES = 10;

  function automatic gmp_map resize_map(input bit two_slots);
    gmp_map map;
    map = new();
    for (int t = 0; t < SLOTS / 2; t++) begin
      map.owner[t] = t;
      if (two_slots) begin
        map.owner[t + SLOTS / 2] = t;
      end
    end
    map.derive();
    return map;
  endfunction

  // Reads TX_JC of every listed tributary in turn for a time
  task automatic tx_jc_fills(input int list [$], input longint cycles, input string where);
    logic [31:0] value;
    logic [1:0]  response;
    longint      limit;
    int          index;
    limit = transmit_cycle + cycles;
    index = 0;
    while (transmit_cycle < limit) begin
      register_read(ADDRESS_TX_JC + 13'(16 * list[index]), value, response);
      if (response !== OKAY || value[25:21] > 5'(STORE_WORDS) || value[31:26] !== 6'h0) begin
        bench_error($sformatf("%s: TX_JC[%0d] reads 0x%08x with %b: fill %0d, above the 16 words of a store",
                              where, list[index], value, response, value[25:21]));
      end
      index = (index + 1) % list.size();
      tx_cycles(100);
    end
  endtask

  // OVERFLOWS has not moved. A tributary still in start-up keeps its
  // first-word check for the next restart.
  task automatic check_started(input string where);
    logic [31:0] value;
    logic [1:0]  response;
    int          t;
    foreach (clean_list[i]) begin
      t = clean_list[i];
      register_read(ADDRESS_OVERFLOWS + 13'(16 * t), value, response);
      if (response !== OKAY || value !== 32'(overflow_base[t])) begin
        bench_error($sformatf("%s: OVERFLOWS[%0d] reads %0d (%b), %0d before the restart", where, t, value, response, overflow_base[t]));
      end
      transmit_model.no_gap[t] = 1'b0;
    end
  endtask

  task automatic restart_resizes();
    gmp_map map;
    int     all [$];
    string  where;
    int     errors;
    map = resize_map(1'b1);
    used_list(map, all);
    plan_receive(map, 400, 900);
    commit_map(map);
    wait_commit(3.0);
    wait_delivery(20, 4.0, "restart_resizes, before the resizes");

    for (int step = 0; step < RESIZES; step++) begin
      errors = error_count;
      where = $sformatf("restart_resizes, resize %0d", step);
      map = resize_map(step % 2 == 1);
      expect_clean(all, 1'b0, where);
      arm_clean();
      commit_map(map);
      wait_commit(3.0);
      tx_jc_fills(all, marker_period + $urandom % marker_period, where);
      check_started(where);
      $display("BENCH %s: %0d errors", where, error_count - errors);
    end

    // A receive reset while the commit is pending, after the transmit side
    // has taken it at its start about 4,500 cycles before the receive start
    // that takes it
    errors = error_count;
    where = "restart_resizes, receive reset with a commit pending";
    map = resize_map(1'b0);
    expect_clean(all, 1'b1, where);
    write_map(map);
    until_receive_frame(2);
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_count++;
    mapper.schedule_map(map, mapper.multiframe + 1);
    transmit_model.schedule_map(map, transmit_model.multiframe + 1);
    active_map.copy(map);
    until_receive_frame(FRAMES - 3);
    tx_cycles(ROW_CYCLES);
    arm_clean();
    receive_reset(minimum_reset_ns(), 1'b1, 1'b1);
    wait_commit(3.0);
    tx_jc_fills(all, marker_period / 2, where);
    check_clean(where, 5.0);
    $display("BENCH %s: %0d errors", where, error_count - errors);
  endtask

  task automatic run_release_faults();
    rx_period_ns = tx_period_ns;
    if (test_name == "reset_startup") begin
      transmit_lead = RESET_STARTUP_LEAD;
    end
    case (test_name)
      "reset_startup":     reset_startup();
      "late_start_cm", "drift+late_start_cm": late_start_cm();
      default:             bench_error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Run: late_start_cm
  // --------------------------------------------------------------------------

  // Interface sections 3.5, 6.3 and 7 on 27 one-slot tributaries in
  // pass-through, with clk_rx equal to clk_tx and rx_valid always 1, and one
  // more on the frame 0 slot of each lane that the 27 leave empty, so that
  // every lane sends a JC in frame 0. The
  // received Cm of tributary t alternates between 100 + t and 140 + t from
  // one receive multiframe to the next, so each JC differs from the one
  // before it. A marker late by 762 + k cycles after a steady period starts
  // the next multiframe k cycles after the row 3 window of frame 0 of the
  // overrun, whose JC must then set the Cm of every tributary of frame 0.
  // +late_after lists the values of k, 1 and 5 unless given. After the drift
  // run the port is running already, so the map is committed to it.
  localparam int ROW_3_CYCLE  = 2 * ROW_CYCLES;
  localparam int ALTERNATE_CM = 100;
  localparam int ALTERNATE_UP = 40;

  bit alternate_cm     = 1'b0;
  bit announced_check  = 1'b0;
  int announced_checks = 0;
  int announced_list [$];

  // Received Cm of the next receive multiframe
  initial begin
    int seen;
    wait (alternate_cm);
    seen = -2;
    forever begin
      if (mapper.multiframe != seen) begin
        seen = mapper.multiframe;
        for (int t = 0; t < TRIBUTARIES; t++) begin
          mapper.plan_cm[t] = ALTERNATE_CM + t + ((seen + 2) % 2) * ALTERNATE_UP;
        end
      end
      repeat (200) @(posedge clk_rx);
    end
  end

  // At each transmit multiframe start the model must distribute every
  // listed tributary by the Cm of its latest JC sent before the start
  function automatic void check_announced_cm();
    int t;
    int announced;
    foreach (announced_list[i]) begin
      t = announced_list[i];
      announced = -1;
      for (int k = transmit_model.jc_log_time[t].size() - 1; k >= 0 && announced < 0; k--) begin
        if (transmit_model.jc_log_time[t][k] < transmit_model.multiframe_time) begin
          announced = transmit_model.jc_log_cm[t][k];
        end
      end
      if (announced < 0) begin
        bench_error($sformatf("bench: late_start_cm: tributary %0d sent no JC before transmit multiframe %0d",
                              t, transmit_model.multiframe));
        continue;
      end
      announced_checks++;
      if (transmit_model.cm_current[t] != announced) begin
        bench_error($sformatf("late_start_cm: transmit multiframe %0d of tributary %0d is judged with Cm %0d, its latest JC sent before the start announced Cm %0d",
                              transmit_model.multiframe, t, transmit_model.cm_current[t], announced));
      end
    end
  endfunction

  initial begin
    int seen;
    wait (announced_check);
    seen = transmit_model.multiframe;
    forever begin
      tx_cycles(50);
      if (transmit_model.multiframe != seen) begin
        seen = transmit_model.multiframe;
        check_announced_cm();
      end
    end
  end

  // Values of k from +late_after, separated by commas
  function automatic void late_after_list(ref int list [$]);
    string text;
    int    value;
    list.delete();
    if (!$value$plusargs("late_after=%s", text)) begin
      text = "1,5";
    end
    value = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        list.push_back(value);
        value = 0;
      end else begin
        value = 10 * value + int'(text[i] - "0");
      end
    end
  endfunction

  // One late marker, k cycles after the row 3 window of frame 0
  task automatic late_start(input int list [$], input int after, input string where);
    int          errors;
    int          cuts;
    int          steady;
    int          overrun;
    int          count;
    int          t;
    int          frame_0 [$];
    int          previous_cm [TRIBUTARIES];
    int          announced_cm [TRIBUTARIES];
    int          shown_cm [TRIBUTARIES];
    realtime     lead;
    longint      limit;
    logic [31:0] value;
    logic [1:0]  response;
    errors = error_count;
    foreach (list[i]) begin
      if (active_map.last_slot[list[i]] % SLOTS_PER_SLICE == 0) begin
        frame_0.push_back(list[i]);
      end
    end
    if (frame_0.size() == 0) begin
      bench_error($sformatf("bench: %s: no tributary has its JC in frame 0", where));
    end

    // Marker late by 762 + k after a steady period
    marker_once_after(MULTIFRAME_CYCLES + ROW_3_CYCLE + after);
    steady = transmit_model.multiframe;
    cuts = transmit_model.cut_starts;
    if (last_marker_period != MULTIFRAME_CYCLES || transmit.overrunning) begin
      bench_error($sformatf("bench: %s: multiframe %0d follows a period of %0d, not a steady one",
                            where, steady, last_marker_period));
    end

    // TX_JC in the overrun, before the late start
    limit = transmit_cycle + 2 * MULTIFRAME_CYCLES;
    while (transmit_model.multiframe == steady && transmit_cycle < limit) begin
      tx_cycles(10);
    end
    overrun = transmit_model.multiframe;
    foreach (frame_0[i]) begin
      register_read(ADDRESS_TX_JC + 13'(16 * frame_0[i]), value, response);
      shown_cm[frame_0[i]] = response === OKAY ? int'(value[9:0]) : -1;
    end

    // The late start and its distance from the row 3 window
    while (transmit_model.cut_starts == cuts && transmit_cycle < limit) begin
      tx_cycles(10);
    end
    if (transmit_model.cut_starts == cuts || overrun != steady + 1 || transmit_model.cut_multiframe != overrun ||
        transmit_model.cut_frame != 0 || transmit_model.cut_row != 2 || transmit_model.cut_cycle != after) begin
      bench_error($sformatf("bench: %s: the start after multiframe %0d came at frame %0d row %0d cycle %0d of multiframe %0d, not at frame 0 row 2 cycle %0d of multiframe %0d",
                            where, steady, transmit_model.cut_frame, transmit_model.cut_row, transmit_model.cut_cycle,
                            transmit_model.cut_multiframe, after, steady + 1));
    end
    foreach (frame_0[i]) begin
      t = frame_0[i];
      count = transmit_model.jc_log_cm[t].size();
      lead = transmit_model.cut_time - transmit_model.jc_window_time[t];
      if (transmit_model.jc_window_multiframe[t] != overrun || count < 2 || lead < (after - 0.5) * tx_period_ns ||
          lead > (after + 0.5) * tx_period_ns) begin
        bench_error($sformatf("bench: %s: tributary %0d sent its JC in multiframe %0d, %0.3f ns before the start",
                              where, t, transmit_model.jc_window_multiframe[t], lead));
        continue;
      end
      announced_cm[t] = transmit_model.jc_log_cm[t][count - 1];
      previous_cm[t] = transmit_model.jc_log_cm[t][count - 2];
      if (announced_cm[t] == previous_cm[t]) begin
        bench_error($sformatf("bench: %s: tributary %0d sent Cm %0d twice, so its JC shows nothing", where, t, announced_cm[t]));
      end
      $display("BENCH %s: tributary %0d (lane %0d) announced Cm %0d after Cm %0d, %0d cycles before the start",
               where, t, active_map.last_slot[t] / SLOTS_PER_SLICE, announced_cm[t], previous_cm[t], after);
    end

    // TX_JC before and after the start shows the Cm that the JC carried
    foreach (frame_0[i]) begin
      t = frame_0[i];
      register_read(ADDRESS_TX_JC + 13'(16 * t), value, response);
      if (shown_cm[t] != announced_cm[t] || response !== OKAY || int'(value[9:0]) != announced_cm[t]) begin
        bench_error($sformatf("%s: TX_JC[%0d] shows Cm %0d in the overrun and %0d after the start, its JC carried Cm %0d",
                              where, t, shown_cm[t], value[9:0], announced_cm[t]));
      end
    end

    // TX_JC after each JC of the new multiframe
    check_tx_jc_after(list, where, 1'b1);
    $display("BENCH %s: %0d errors, %0d byte errors so far", where, error_count - errors, transmit_model.byte_errors);
  endtask

  task automatic late_start_cm();
    gmp_map map;
    int     afters [$];
    int     checks;
    int     steady;
    longint limit;
    map = every_third_map();
    for (int s = 1; s < SLICES; s++) begin
      if (map.owner[SLOTS_PER_SLICE * s] < 0) begin
        map.owner[SLOTS_PER_SLICE * s] = SLOTS / 3 + s;
      end
    end
    map.derive();
    used_list(map, announced_list);
    foreach (announced_list[i]) begin
      map.pass_through[announced_list[i]] = 1'b1;
      mapper.plan_cnd[announced_list[i]] = announced_list[i] % 16;
    end
    late_after_list(afters);
    alternate_cm = 1'b1;
    if (transmit_model.multiframe >= 0) begin
      commit_map(map);
      wait_commit(3.0);
    end else begin
      bring_up(map, 20.0, 1'b1);
    end
    wait_delivery(10, 4.0, "late_start_cm, start-up");
    announced_check = 1'b1;
    foreach (afters[i]) begin
      late_start(announced_list, afters[i], $sformatf("late_start_cm, start %0d cycles after row 3", afters[i]));
    end

    // A steady multiframe after the late starts, sent whole
    checks = announced_checks;
    steady = transmit_model.multiframe + 1;
    limit = transmit_cycle + 3 * MULTIFRAME_CYCLES;
    while (transmit_model.multiframe <= steady && transmit_cycle < limit) begin
      tx_cycles(100);
    end
    if (announced_checks == checks || transmit_model.cut_starts < afters.size()) begin
      bench_error($sformatf("bench: late_start_cm: %0d multiframe starts judged, %0d starts after a cut",
                            announced_checks / announced_list.size(), transmit_model.cut_starts));
    end
    $display("BENCH late_start_cm: %0d tributaries, %0d multiframe starts judged, %0d starts after a cut",
             announced_list.size(), announced_checks / announced_list.size(), transmit_model.cut_starts);
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function automatic int first_word_checks();
    int count;
    count = 0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      count += transmit_model.first_checks[t];
    end
    return count;
  endfunction

  task automatic verdict(input bit final_read = 1'b1);
    logic [31:0] data;
    logic [1:0]  response;
    if (verdict_given) begin
      return;
    end
    verdict_given = 1'b1;

    // Last ALARMS read, for the alarm assertion
    if (final_read && rst_cfg_n === 1'b1 && test_mode !== 1'b1 && !axi.busy) begin
      register_read(ADDRESS_ALARMS, data, response);
    end
    $display("BENCH alarm assertion: %0d ALARMS reads, %0d events checked", alarm_reads, alarm_events_checked);
    $display("BENCH run %s: %0d receive windows, %0d transmit windows, %0d transmit multiframes, %0d AXI accesses, %0d commits",
             test_name, receive_windows, transmit_windows, transmit_model.multiframe + 1, axi.accesses, commit_count);
    $display("BENCH checks: %0d byte errors, %0d JC errors, %0d stream errors, %0d dropped words checked",
             transmit_model.byte_errors, transmit_model.jc_errors, transmit_model.stream_errors, transmit_model.drop_checks);
    $display("BENCH start-up: %0d first words checked, %0d out of place, %0d words cut by a receive reset",
             first_word_checks(), transmit_model.first_errors, transmit_model.cut_words);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  // Watchdog in multiframes, about half as long again as each run, so that
  // a hung mutant costs little
  function automatic real run_length(input string name);
    real ppm;
    if (name == "drift" && $value$plusargs("drift_ppm=%f", ppm)) begin
      return 8.0 + 4.0 * 16.0 * 1.0e6 / (CM_MAX * ppm);
    end
    case (name)
      "workload+overflow+impairments+crc_errors": return 15.0;
      "maps+map_change":                          return 24.0;
      "maps+map_change+late_commit":              return 34.0;
      "alignment+registers":                      return 20.0;
      "alignment+registers+staging":              return 26.0;
      "drift":                                    return 8.0;
      "resets_minimum+resets_alone":              return 32.0;
      "startup":                                  return 40.0;
      "identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs+reset_loss": return 24.0;
      "identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs": return 16.0;
      "reset_loss":                               return 8.0;
      "held_cnd_freeze":                          return 30.0;
      "rx_jc_map_change":                         return 80.0;
      "back_to_back_commit":                      return 70.0;
      "reset_startup":                            return 110.0;
      "late_start_cm":                            return 16.0;
      "drift+late_start_cm":                      return 24.0;
      default:                                    return 24.0;
    endcase
  endfunction

  initial begin
    verdict_given = 1'b0;
    commit_count = 0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload+overflow+impairments+crc_errors";
    end
    void'($value$plusargs("error_print_limit=%d", error_print_limit));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    mapper = new();
    transmit_model = new(mapper, 0.7092);
    active_map = new();
    shadow_map = new();
    for (int t = 0; t < TRIBUTARIES; t++) begin
      base_receive(t, 0.0);
      base_transmit(t, 0.0);
      rebase_after[t] = 0.0;
      own_counts[t] = 1'b0;
    end
    #(0.001);
    transmit_model.cycle_ns = tx_period_ns;
    transmit_model.multiframe_ns = cycles_ns(marker_period);
    watchdog_ns = run_length(test_name) * MULTIFRAME_CYCLES * tx_period_ns;

    case (test_name)
      "workload+overflow+impairments+crc_errors": run_traffic();
      "maps+map_change": begin
        run_maps(1'b1);
        history_reads();
      end
      "maps+map_change+late_commit": begin
        run_maps(1'b1, 1'b1);
        history_reads();
      end
      "late_commit":                             run_late_commit();
      "maps":                                    run_maps(1'b0);
      "alignment+registers":                     run_alignment(1'b1);
      "alignment+registers+staging":             run_alignment(1'b1, 1'b1);
      "staging":                                 run_staging();
      "alignment":                               run_alignment(1'b0);
      "registers":                               run_registers();
      "map_change":                              run_map_change();
      "drift":                                   run_drift();
      "drift+late_start_cm": begin
        run_drift();
        release_requested = 1'b1;
        wait (release_done);
      end
      "resets_minimum+resets_alone":             run_resets_minimum(1'b1);
      "resets_minimum":                          run_resets_minimum(1'b0);
      "resets_alone":                            run_resets_alone();
      "startup": begin
        startup_requested = 1'b1;
        wait (startup_done);
      end
      "identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs+reset_loss",
      "identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs", "misalignment_pairs", "alarm_pairs",
      "marker_pairs", "side_reset_slverr", "identity",
      "reset_loss": begin
        faults_requested = 1'b1;
        wait (faults_done);
      end
      "held_cnd_freeze", "rx_jc_map_change", "back_to_back_commit": begin
        open_requested = 1'b1;
        wait (open_done);
      end
      "reset_startup", "late_start_cm": begin
        release_requested = 1'b1;
        wait (release_done);
      end
      default:                                   bench_error($sformatf("unknown test %s", test_name));
    endcase
    verdict();
  end

  // The startup run is a process of its own, because the simulator copies
  // each task into the process that calls it, and one process holding
  // every run grows past what the C++ compiler builds in reasonable time
  bit startup_requested = 1'b0;
  bit startup_done = 1'b0;

  initial begin
    wait (startup_requested);
    run_startup();
    startup_done = 1'b1;
  end

  // Runs of the release 1.3 review, each a process of its own too
  bit faults_requested = 1'b0;
  bit faults_done = 1'b0;

  initial begin
    wait (faults_requested);
    run_side_faults();
    faults_done = 1'b1;
  end

  bit open_requested = 1'b0;
  bit open_done = 1'b0;

  initial begin
    wait (open_requested);
    run_open_faults();
    open_done = 1'b1;
  end

  bit release_requested = 1'b0;
  bit release_done = 1'b0;

  initial begin
    wait (release_requested);
    run_release_faults();
    release_done = 1'b1;
  end

  initial begin
    #(1.0);
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    bench_error($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
    verdict(1'b0);
  end

endmodule
