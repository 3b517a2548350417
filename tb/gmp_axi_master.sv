// ----------------------------------------------------------------------------
// gmp_axi_master.sv
// AXI4-Lite master on clk_tx, aligned by cfg_phase
// ----------------------------------------------------------------------------

module gmp_axi_master #(
  parameter real DRIVE_DELAY_NS = 0.05
) (
  input  logic        clock,
  input  logic        cfg_phase,
  input  logic        scan_clock,
  output logic        awvalid,
  input  logic        awready,
  output logic [12:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [12:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import gmp_model_pkg::bench_error;

  localparam int TIMEOUT_PERIODS = 400;

  // Samples taken in the second half of a clk_cfg period
  logic        sampled_awready;
  logic        sampled_wready;
  logic        sampled_bvalid;
  logic [1:0]  sampled_bresp;
  logic        sampled_arready;
  logic        sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0]  sampled_rresp;

  bit          busy;
  bit          abort;
  bit          phase_errors;
  int          accesses;
  int          phase_misses;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    busy = 1'b0;
    abort = 1'b0;
    accesses = 0;
    phase_misses = 0;
    sampled_awready = 1'b0;
    sampled_wready = 1'b0;
    sampled_bvalid = 1'b0;
    sampled_bresp = '0;
    sampled_arready = 1'b0;
    sampled_rvalid = 1'b0;
    sampled_rdata = '0;
    sampled_rresp = '0;
  end

  // --------------------------------------------------------------------------
  // clk_cfg edge
  // --------------------------------------------------------------------------

  // Returns just after a clk_tx edge that starts a clk_cfg period, with the
  // slave's outputs sampled in the clk_tx cycle before that edge.
  task automatic configuration_edge(output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    forever begin
      @(posedge clock);
      #(DRIVE_DELAY_NS);
      if (cfg_phase === 1'b1) begin
        return;
      end
      sampled_awready = awready;
      sampled_wready = wready;
      sampled_bvalid = bvalid;
      sampled_bresp = bresp;
      sampled_arready = arready;
      sampled_rvalid = rvalid;
      sampled_rdata = rdata;
      sampled_rresp = rresp;
      waited++;
      if (waited > 8) begin
        phase_misses++;
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic release_bus();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------

  task automatic write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed);
    bit ok;
    bit address_done;
    bit data_done;
    int periods;
    if (busy) begin
      bench_error("AXI master used by two processes at once");
    end
    busy = 1'b1;
    completed = 1'b0;
    response = 2'bxx;
    configuration_edge(ok);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    periods = 0;
    while (!completed && !abort && periods < TIMEOUT_PERIODS) begin
      configuration_edge(ok);
      periods++;
      if (awvalid && sampled_awready === 1'b1) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (wvalid && sampled_wready === 1'b1) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
      if (sampled_bvalid === 1'b1) begin
        if (!address_done || !data_done) begin
          bench_error($sformatf("AXI write 0x%04x: response before both address and data were taken", address));
        end
        response = sampled_bresp;
        completed = 1'b1;
        bready = 1'b0;
      end
    end
    if (!completed && !abort) begin
      bench_error($sformatf("AXI write 0x%04x got no response in %0d clk_cfg periods", address, TIMEOUT_PERIODS));
    end
    release_bus();
    accesses++;
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  task automatic read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    bit ok;
    bit address_done;
    int periods;
    if (busy) begin
      bench_error("AXI master used by two processes at once");
    end
    busy = 1'b1;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    configuration_edge(ok);
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    address_done = 1'b0;
    periods = 0;
    while (!completed && !abort && periods < TIMEOUT_PERIODS) begin
      configuration_edge(ok);
      periods++;
      if (arvalid && sampled_arready === 1'b1) begin
        address_done = 1'b1;
        arvalid = 1'b0;
      end
      if (sampled_rvalid === 1'b1) begin
        if (!address_done) begin
          bench_error($sformatf("AXI read 0x%04x: data before the address was taken", address));
        end
        data = sampled_rdata;
        response = sampled_rresp;
        completed = 1'b1;
        rready = 1'b0;
      end
    end
    if (!completed && !abort) begin
      bench_error($sformatf("AXI read 0x%04x got no response in %0d clk_cfg periods", address, TIMEOUT_PERIODS));
    end
    release_bus();
    accesses++;
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Read in test mode
  // --------------------------------------------------------------------------

  // Every root runs on scan_clock, so the slave is sampled before each
  // rising edge and driven after it, without cfg_phase.
  task automatic scan_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit completed);
    int periods;
    busy = 1'b1;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    @(posedge scan_clock);
    #(DRIVE_DELAY_NS);
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    periods = 0;
    while (!completed && periods < 64) begin
      @(negedge scan_clock);
      sampled_arready = arready;
      sampled_rvalid = rvalid;
      sampled_rdata = rdata;
      sampled_rresp = rresp;
      @(posedge scan_clock);
      #(DRIVE_DELAY_NS);
      periods++;
      if (arvalid && sampled_arready === 1'b1) begin
        arvalid = 1'b0;
      end
      if (sampled_rvalid === 1'b1) begin
        data = sampled_rdata;
        response = sampled_rresp;
        completed = 1'b1;
      end
    end
    release_bus();
    accesses++;
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Write and read at once
  // --------------------------------------------------------------------------

  // Both requests are presented on the same edge; returns the order of the responses
  task automatic write_and_read(input logic [12:0] write_address, input logic [31:0] data,
                                input logic [12:0] read_address, output logic [31:0] read_data,
                                output logic [1:0] write_response, output logic [1:0] read_response,
                                output int write_period, output int read_period);
    bit ok;
    bit write_done;
    bit read_done;
    int periods;
    busy = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    write_period = -1;
    read_period = -1;
    configuration_edge(ok);
    awvalid = 1'b1;
    awaddr = write_address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    bready = 1'b1;
    arvalid = 1'b1;
    araddr = read_address;
    rready = 1'b1;
    periods = 0;
    while (!(write_done && read_done) && periods < TIMEOUT_PERIODS) begin
      configuration_edge(ok);
      periods++;
      if (awvalid && sampled_awready === 1'b1) begin
        awvalid = 1'b0;
      end
      if (wvalid && sampled_wready === 1'b1) begin
        wvalid = 1'b0;
      end
      if (arvalid && sampled_arready === 1'b1) begin
        arvalid = 1'b0;
      end
      if (!write_done && sampled_bvalid === 1'b1) begin
        write_done = 1'b1;
        write_response = sampled_bresp;
        write_period = periods;
        bready = 1'b0;
      end
      if (!read_done && sampled_rvalid === 1'b1) begin
        read_done = 1'b1;
        read_data = sampled_rdata;
        read_response = sampled_rresp;
        read_period = periods;
        rready = 1'b0;
      end
    end
    if (!(write_done && read_done)) begin
      bench_error("AXI write and read presented together did not both complete");
    end
    release_bus();
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Order of waiting requests
  // --------------------------------------------------------------------------

  // A first write keeps the slave busy by holding bready low. A read is
  // presented behind it, then a second write, and bready is released.
  // Returns the clk_cfg period in which each of the two was accepted.
  task automatic read_then_write_behind(input logic [12:0] first_address, input logic [31:0] first_data,
                                        input logic [12:0] read_address, input logic [12:0] write_address,
                                        input logic [31:0] write_data, output logic [31:0] read_data,
                                        output logic [1:0] read_response, output int read_accepted,
                                        output int write_accepted);
    bit ok;
    bit first_done;
    bit write_done;
    bit read_done;
    int periods;
    busy = 1'b1;
    first_done = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    read_accepted = -1;
    write_accepted = -1;
    read_response = 2'bxx;
    read_data = 'x;
    configuration_edge(ok);
    awvalid = 1'b1;
    awaddr = first_address;
    wvalid = 1'b1;
    wdata = first_data;
    wstrb = 4'hF;
    bready = 1'b0;
    periods = 0;

    // First write accepted and its response held
    while (sampled_bvalid !== 1'b1 && periods < TIMEOUT_PERIODS) begin
      configuration_edge(ok);
      periods++;
      if (sampled_awready === 1'b1) begin
        awvalid = 1'b0;
      end
      if (sampled_wready === 1'b1) begin
        wvalid = 1'b0;
      end
    end

    // Read first, the second write two periods later
    arvalid = 1'b1;
    araddr = read_address;
    rready = 1'b1;
    repeat (2) begin
      configuration_edge(ok);
    end
    awvalid = 1'b1;
    awaddr = write_address;
    wvalid = 1'b1;
    wdata = write_data;
    repeat (2) begin
      configuration_edge(ok);
    end
    bready = 1'b1;
    periods = 0;
    while (!(first_done && write_done && read_done) && periods < TIMEOUT_PERIODS) begin
      configuration_edge(ok);
      periods++;
      if (awvalid && sampled_awready === 1'b1) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        write_accepted = periods;
      end
      if (arvalid && sampled_arready === 1'b1) begin
        arvalid = 1'b0;
        read_accepted = periods;
      end
      if (sampled_bvalid === 1'b1) begin
        if (!first_done) begin
          first_done = 1'b1;
        end else begin
          write_done = 1'b1;
          bready = 1'b0;
        end
      end
      if (!read_done && sampled_rvalid === 1'b1) begin
        read_done = 1'b1;
        read_data = sampled_rdata;
        read_response = sampled_rresp;
        rready = 1'b0;
      end
    end
    if (!(first_done && write_done && read_done)) begin
      bench_error("AXI requests waiting behind a held response did not all complete");
    end
    release_bus();
    accesses += 3;
    busy = 1'b0;
  endtask

  // The write address is presented together with a read, and the write data
  // only some periods later. Returns the period in which each was accepted.
  task automatic read_beside_address(input logic [12:0] write_address, input logic [31:0] write_data,
                                     input logic [12:0] read_address, input int data_delay,
                                     output logic [31:0] read_data, output logic [1:0] read_response,
                                     output int read_accepted, output int write_accepted);
    bit ok;
    bit write_done;
    bit read_done;
    int periods;
    busy = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    read_accepted = -1;
    write_accepted = -1;
    read_response = 2'bxx;
    read_data = 'x;
    configuration_edge(ok);
    awvalid = 1'b1;
    awaddr = write_address;
    bready = 1'b1;
    arvalid = 1'b1;
    araddr = read_address;
    rready = 1'b1;
    periods = 0;
    while (!(write_done && read_done) && periods < TIMEOUT_PERIODS) begin
      configuration_edge(ok);
      periods++;
      if (periods == data_delay) begin
        wvalid = 1'b1;
        wdata = write_data;
        wstrb = 4'hF;
      end
      if (awvalid && sampled_awready === 1'b1) begin
        awvalid = 1'b0;
        write_accepted = periods;
      end
      if (wvalid && sampled_wready === 1'b1) begin
        wvalid = 1'b0;
      end
      if (arvalid && sampled_arready === 1'b1) begin
        arvalid = 1'b0;
        read_accepted = periods;
      end
      if (!write_done && sampled_bvalid === 1'b1) begin
        write_done = 1'b1;
        bready = 1'b0;
      end
      if (!read_done && sampled_rvalid === 1'b1) begin
        read_done = 1'b1;
        read_data = sampled_rdata;
        read_response = sampled_rresp;
        rready = 1'b0;
      end
    end
    if (!(write_done && read_done)) begin
      bench_error("AXI read beside a write address did not complete with the write");
    end
    release_bus();
    accesses += 2;
    busy = 1'b0;
  endtask

endmodule
