// ----------------------------------------------------------------------------
// config_regs.sv
// AXI4-Lite register file, commit and side access
// ----------------------------------------------------------------------------

module config_regs import gmp_pkg::*, tx_state_pkg::ACCESS_WRITE_BITS; (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   power_on,
  input  logic                   receive_reset,
  input  logic                   transmit_reset,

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

  // Committed map
  output logic [7:0]             committed_slot_map [SLOTS],
  output logic [TRIBUTARIES-1:0] committed_pass_through,
  output logic                   map_request_toggle,
  output logic                   release_toggle,
  input  logic                   receive_map_taken_toggle,
  input  logic                   transmit_map_taken_toggle,

  // Receive access, toggle handshake into clk_rx
  output logic                   receive_access_request_toggle,
  output logic [10:2]            receive_access_address,
  input  logic                   receive_access_done_toggle,
  input  logic [RECEIVE_READ_BITS-1:0] receive_access_read_data,

  // Transmit access, synchronous four-phase handshake
  output logic                   transmit_access_request,
  output logic                   transmit_access_write,
  output logic [10:2]            transmit_access_address,
  output logic [ACCESS_WRITE_BITS-1:0] transmit_access_write_data,
  output logic [3:0]             transmit_access_write_strobe,
  input  logic                   transmit_access_done,
  input  logic [TRANSMIT_READ_BITS-1:0] transmit_access_read_data,

  // Receive status, clk_rx
  input  logic                   receive_ready,
  input  logic [SLICES-1:0]      lane_locked,
  input  logic                   slices_aligned,
  input  logic                   lock_lost_toggle,
  input  logic                   misalignment_toggle,

  // Transmit status, clk_tx
  input  logic                   transmit_ready,
  input  logic [PERIOD_BITS-1:0] marker_period,
  input  logic                   marker_period_good,
  input  logic                   period_alarm_toggle
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [12:0] ADDRESS_ID            = 13'h0000;
  localparam logic [12:0] ADDRESS_COMMIT        = 13'h0004;
  localparam logic [12:0] ADDRESS_STATUS        = 13'h0008;
  localparam logic [12:0] ADDRESS_ALARMS        = 13'h000C;
  localparam logic [12:0] ADDRESS_MARKER_PERIOD = 13'h0010;

  localparam int STATUS_BITS = SLICES + 2;
  localparam int ALARM_BITS  = 3;

  typedef enum logic [3:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    DECODE,
    RECEIVE_ISSUE,
    RECEIVE_WAIT,
    TRANSMIT_ISSUE,
    TRANSMIT_WAIT,
    RESPONSE
  } state_type;

  // ==========================================================================
  // Signals
  // ==========================================================================

  state_type   state;
  logic        access_is_write;
  logic [12:2] access_address;
  logic [ACCESS_WRITE_BITS-1:0] access_write_data;
  logic [3:0]  access_write_strobe;

  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;

  logic [7:0]             shadow_slot_map [SLOTS];
  logic [TRIBUTARIES-1:0] shadow_pass_through;
  logic                   commit_pending;
  logic                   map_request_register;
  logic                   release_register;
  logic                   receive_request_register;

  logic [ALARM_BITS-1:0] alarms;
  logic [ALARM_BITS-1:0] alarm_events;
  logic [ALARM_BITS-1:0] alarm_clear;

  logic [STATUS_BITS-1:0] receive_status_sync;
  logic                   receive_ready_sync;
  logic [SLICES-1:0]      lane_locked_sync;
  logic                   slices_aligned_sync;
  logic                   lock_lost_sync;
  logic                   lock_lost_previous;
  logic                   misalignment_sync;
  logic                   misalignment_previous;
  logic                   receive_done_sync;
  logic                   receive_taken_sync;

  logic                   transmit_ready_held;
  logic [PERIOD_BITS-1:0] marker_period_held;
  logic                   marker_period_good_held;
  logic                   period_alarm_held;
  logic                   period_alarm_previous;
  logic                   transmit_taken_held;

  logic receive_reset_held;
  logic transmit_reset_held;
  logic receive_available;
  logic transmit_available;
  logic receive_idle;
  logic taken_by_receive;
  logic taken_by_transmit;
  logic receive_took;
  logic transmit_took;

  logic        is_local;
  logic        is_slot_map;
  logic        is_trib_mode;
  logic        is_receive;
  logic        is_transmit_program;
  logic        is_transmit_status;
  logic [6:0]  register_index;
  logic [7:0]  program_index;
  logic [6:0]  receive_index;
  logic        slot_map_mapped;
  logic        trib_mode_mapped;
  logic        receive_mapped;
  logic        transmit_program_mapped;
  logic        transmit_status_mapped;
  logic        commit_write;
  logic        commit_allowed;
  logic [10:2] transmit_address;
  logic [31:0] local_read_data;

  // ==========================================================================
  // Status crossings
  // ==========================================================================

  // Receive levels into clk_cfg
  sync_cell #(
    .WIDTH  (STATUS_BITS),
    .STAGES (2)
  ) u_receive_status (
    .clock (clock),
    .d     ({slices_aligned, lane_locked, receive_ready}),
    .q     (receive_status_sync)
  );

  assign receive_ready_sync  = receive_status_sync[0];
  assign lane_locked_sync    = receive_status_sync[SLICES:1];
  assign slices_aligned_sync = receive_status_sync[SLICES+1];

  // Receive toggles into clk_cfg
  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_lock_lost (
    .clock (clock),
    .d     (lock_lost_toggle),
    .q     (lock_lost_sync)
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_misalignment (
    .clock (clock),
    .d     (misalignment_toggle),
    .q     (misalignment_sync)
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_receive_done (
    .clock (clock),
    .d     (receive_access_done_toggle),
    .q     (receive_done_sync)
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_receive_taken (
    .clock (clock),
    .d     (receive_map_taken_toggle),
    .q     (receive_taken_sync)
  );

  // Transmit levels
  // clk_cfg is clk_tx divided on the block and timed with it, so one register stage
  // is enough and keeps the read multiplexer inside clk_cfg.
  always_ff @(posedge clock) begin
    transmit_ready_held     <= transmit_ready;
    marker_period_held      <= marker_period;
    marker_period_good_held <= marker_period_good;
    period_alarm_held       <= period_alarm_toggle;
    transmit_taken_held     <= transmit_map_taken_toggle;
  end

  // Edge detection history
  // Follows its input in every cycle, reset included, so a reset leaves no false event.
  always_ff @(posedge clock) begin
    lock_lost_previous    <= lock_lost_sync;
    misalignment_previous <= misalignment_sync;
    period_alarm_previous <= period_alarm_held;
  end

  // Side reset levels
  // Both assert asynchronously, and unlike a reset of this domain they steer the access
  // sequence, so they take one register stage before any use.
  always_ff @(posedge clock) begin
    receive_reset_held  <= receive_reset;
    transmit_reset_held <= transmit_reset;
  end

  // Side availability
  assign receive_available  = !receive_reset_held && receive_ready_sync;
  assign transmit_available = !transmit_reset_held && transmit_ready_held;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign is_local            = access_address[12:10] == 3'b000;
  assign is_slot_map         = access_address[12:9] == 4'b0010;
  assign is_trib_mode        = access_address[12:9] == 4'b0011;
  assign is_transmit_program = access_address[12:11] == 2'b01;
  assign is_receive          = access_address[12:11] == 2'b10;
  assign is_transmit_status  = access_address[12:11] == 2'b11;

  assign register_index = access_address[8:2];
  assign program_index  = access_address[10:3];
  assign receive_index  = access_address[10:4];

  assign slot_map_mapped         = register_index < 7'(SLOTS);
  assign trib_mode_mapped        = register_index < 7'(TRIBUTARIES);
  assign receive_mapped          = receive_index < 7'(TRIBUTARIES);
  assign transmit_program_mapped = program_index < 8'(TRIBUTARIES);
  assign transmit_status_mapped  = receive_index < 7'(TRIBUTARIES) && !access_address[3];

  // Transmit offset
  // Both blocks are packed to eight bytes a tributary, with bit 10 marking the status block.
  assign transmit_address = is_transmit_status
                          ? {1'b1, receive_index, access_address[2]}
                          : {1'b0, program_index[6:0], access_address[2]};

  // Byte offsets and write bits above every register's fields are ignored
  logic unused_port_bits;

  assign unused_port_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wdata[31:ACCESS_WRITE_BITS]};

  assign commit_write = is_local
                     && access_address[9:2] == ADDRESS_COMMIT[9:2]
                     && access_write_strobe[0]
                     && access_write_data[0];

  // Commit refused while a side is not ready
  // After its reset the receive side samples the committed copy without a
  // handshake before it becomes ready, so the copy must not change then.
  assign commit_allowed = !commit_pending && receive_available && transmit_available;

  // Local read multiplexer
  always_comb begin
    local_read_data = '0;
    if (is_local) begin
      case (access_address[9:2])
        ADDRESS_ID[9:2]: begin
          local_read_data = ID_VALUE;
        end
        ADDRESS_COMMIT[9:2]: begin
          local_read_data[0] = commit_pending;
          local_read_data[1] = receive_took;
          local_read_data[2] = transmit_took;
        end
        ADDRESS_STATUS[9:2]: begin
          local_read_data[0]          = receive_available;
          local_read_data[1]          = transmit_available;
          local_read_data[SLICES+1:2] = lane_locked_sync;
          local_read_data[6]          = slices_aligned_sync;
          local_read_data[7]          = marker_period_good_held;
        end
        ADDRESS_ALARMS[9:2]: begin
          local_read_data[ALARM_BITS-1:0] = alarms;
        end
        ADDRESS_MARKER_PERIOD[9:2]: begin
          local_read_data[PERIOD_BITS-1:0] = marker_period_held;
        end
        default: begin
          local_read_data = '0;
        end
      endcase
    end else if (is_slot_map && slot_map_mapped) begin
      local_read_data[7:0] = shadow_slot_map[register_index];
    end else if (is_trib_mode && trib_mode_mapped) begin
      local_read_data[0] = shadow_pass_through[register_index];
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  assign receive_idle = receive_done_sync == receive_access_request_toggle;

  always_ff @(posedge clock) begin
    if (reset) begin
      state                      <= IDLE;
      awready                    <= 1'b0;
      wready                     <= 1'b0;
      arready                    <= 1'b0;
      bvalid                     <= 1'b0;
      rvalid                     <= 1'b0;
      s_axil_bresp               <= RESPONSE_OKAY;
      s_axil_rresp               <= RESPONSE_OKAY;
      s_axil_rdata               <= '0;
      access_is_write            <= 1'b0;
      transmit_access_request    <= 1'b0;
      transmit_access_write      <= 1'b0;
    end else begin
      case (state)

        // Write ahead of read when both are presented together
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            awready <= 1'b1;
            wready  <= 1'b1;
            state   <= ACCEPT_WRITE;
          end else if (s_axil_arvalid) begin
            arready <= 1'b1;
            state   <= ACCEPT_READ;
          end
        end

        ACCEPT_WRITE: begin
          awready             <= 1'b0;
          wready              <= 1'b0;
          access_is_write     <= 1'b1;
          access_address      <= s_axil_awaddr[12:2];
          access_write_data   <= s_axil_wdata[ACCESS_WRITE_BITS-1:0];
          access_write_strobe <= s_axil_wstrb;
          state               <= DECODE;
        end

        ACCEPT_READ: begin
          arready         <= 1'b0;
          access_is_write <= 1'b0;
          access_address  <= s_axil_araddr[12:2];
          state           <= DECODE;
        end

        DECODE: begin
          s_axil_bresp <= RESPONSE_OKAY;
          s_axil_rresp <= RESPONSE_OKAY;
          s_axil_rdata <= local_read_data;
          state        <= RESPONSE;
          if ((is_transmit_program && transmit_program_mapped)
              || (is_transmit_status && transmit_status_mapped)) begin
            transmit_access_address <= transmit_address;
          end
          // A side that is not ready answers its whole range, mapped or not
          if (is_receive && !receive_available) begin
            s_axil_bresp <= RESPONSE_SLVERR;
            s_axil_rresp <= RESPONSE_SLVERR;
          end else if (is_receive && receive_mapped) begin
            if (!access_is_write) begin
              state <= RECEIVE_ISSUE;
            end
          end else if ((is_transmit_program || is_transmit_status) && !transmit_available) begin
            s_axil_bresp <= RESPONSE_SLVERR;
            s_axil_rresp <= RESPONSE_SLVERR;
          end else if ((is_transmit_program && transmit_program_mapped)
                    || (is_transmit_status && transmit_status_mapped)) begin
            if (!access_is_write) begin
              transmit_access_write <= 1'b0;
              state                 <= TRANSMIT_ISSUE;
            end else if (is_transmit_program && access_write_strobe != 4'h0) begin
              transmit_access_write        <= 1'b1;
              transmit_access_write_data   <= access_write_data;
              transmit_access_write_strobe <= access_write_strobe;
              state                        <= TRANSMIT_ISSUE;
            end
          end else if (access_is_write && commit_write && !commit_allowed) begin
            s_axil_bresp <= RESPONSE_SLVERR;
          end
        end

        RECEIVE_ISSUE: begin
          if (!receive_available) begin
            s_axil_rresp <= RESPONSE_SLVERR;
            state        <= RESPONSE;
          end else if (receive_idle) begin
            state <= RECEIVE_WAIT;
          end
        end

        RECEIVE_WAIT: begin
          if (!receive_available) begin
            s_axil_rresp <= RESPONSE_SLVERR;
            state        <= RESPONSE;
          end else if (receive_idle) begin
            s_axil_rdata <= 32'(receive_access_read_data);
            state        <= RESPONSE;
          end
        end

        // Four-phase: a new request waits until done has fallen
        TRANSMIT_ISSUE: begin
          if (!transmit_available) begin
            s_axil_bresp <= RESPONSE_SLVERR;
            s_axil_rresp <= RESPONSE_SLVERR;
            state        <= RESPONSE;
          end else if (!transmit_access_done) begin
            transmit_access_request <= 1'b1;
            state                   <= TRANSMIT_WAIT;
          end
        end

        TRANSMIT_WAIT: begin
          if (!transmit_available) begin
            transmit_access_request <= 1'b0;
            s_axil_bresp            <= RESPONSE_SLVERR;
            s_axil_rresp            <= RESPONSE_SLVERR;
            state                   <= RESPONSE;
          end else if (transmit_access_done) begin
            transmit_access_request <= 1'b0;
            s_axil_rdata            <= 32'(transmit_access_read_data);
            state                   <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (access_is_write) begin
            bvalid <= 1'b1;
            if (bvalid && s_axil_bready) begin
              bvalid <= 1'b0;
              state  <= IDLE;
            end
          end else begin
            rvalid <= 1'b1;
            if (rvalid && s_axil_rready) begin
              rvalid <= 1'b0;
              state  <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Receive request
  // Reset only at power-on. The receive side follows this toggle while it is in reset,
  // so the pair stays matched through a reset of either end.
  always_ff @(posedge clock) begin
    if (power_on) begin
      receive_request_register <= 1'b0;
    end else if (state == RECEIVE_ISSUE && receive_available && receive_idle) begin
      receive_request_register <= !receive_request_register;
      receive_access_address   <= access_address[10:2];
    end
  end

  // Handshake toggles
  // clk_cfg runs at most three clk_tx cycles into power-on, so these registers are
  // certain to clear only on its edges after the restart. The asynchronous power-on level
  // holds the outputs low meanwhile, and a high toggle falls while both data sides are in
  // reset and follow it. The register is already low when power-on ends, so the gate
  // cannot glitch.
  assign receive_access_request_toggle = receive_request_register && !power_on;
  assign map_request_toggle            = map_request_register && !power_on;
  assign release_toggle                = release_register && !power_on;

  // Handshake outputs
  // Gated by the reset so that no transfer is offered while clk_cfg is stopped.
  assign s_axil_awready = awready && !reset;
  assign s_axil_wready  = wready && !reset;
  assign s_axil_arready = arready && !reset;
  assign s_axil_bvalid  = bvalid && !reset;
  assign s_axil_rvalid  = rvalid && !reset;

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      shadow_pass_through <= '0;
      for (int g = 0; g < SLOTS; g++) begin
        shadow_slot_map[g] <= '0;
      end
    end else if (state == DECODE && access_is_write && access_write_strobe[0]) begin
      if (is_slot_map && slot_map_mapped) begin
        shadow_slot_map[register_index] <= access_write_data[7:0];
      end
      if (is_trib_mode && trib_mode_mapped) begin
        shadow_pass_through[register_index] <= access_write_data[0];
      end
    end
  end

  // ==========================================================================
  // Commit and release
  // ==========================================================================

  assign taken_by_receive  = receive_available && receive_taken_sync == map_request_toggle;
  assign taken_by_transmit = transmit_available && transmit_taken_held == map_request_toggle;

  // Committed copy
  // Survives a configuration reset, because each data side may take it again after its
  // own reset. Only power-on clears it, together with the handshake toggles and the
  // taken bits, which otherwise clear only when a new commit is accepted.
  always_ff @(posedge clock) begin
    if (power_on) begin
      commit_pending         <= 1'b0;
      receive_took           <= 1'b0;
      transmit_took          <= 1'b0;
      map_request_register   <= 1'b0;
      release_register       <= 1'b0;
      committed_pass_through <= '0;
      for (int g = 0; g < SLOTS; g++) begin
        committed_slot_map[g] <= '0;
      end
    end else if (state == DECODE && access_is_write && commit_write && commit_allowed) begin
      commit_pending         <= 1'b1;
      receive_took           <= 1'b0;
      transmit_took          <= 1'b0;
      map_request_register   <= !map_request_register;
      committed_pass_through <= shadow_pass_through;
      for (int g = 0; g < SLOTS; g++) begin
        committed_slot_map[g] <= shadow_slot_map[g];
      end
    end else begin
      if (commit_pending && taken_by_receive) begin
        receive_took <= 1'b1;
      end
      if (commit_pending && taken_by_transmit) begin
        transmit_took <= 1'b1;
      end
      if (commit_pending && taken_by_receive && taken_by_transmit) begin
        commit_pending   <= 1'b0;
        release_register <= !release_register;
      end
    end
  end

  // ==========================================================================
  // Alarms
  // ==========================================================================

  assign alarm_events[0] = lock_lost_sync != lock_lost_previous && !receive_reset_held;
  assign alarm_events[1] = misalignment_sync != misalignment_previous && !receive_reset_held;
  assign alarm_events[2] = period_alarm_held != period_alarm_previous && !transmit_reset_held;

  assign alarm_clear = (state == DECODE
                     && access_is_write
                     && is_local
                     && access_address[9:2] == ADDRESS_ALARMS[9:2]
                     && access_write_strobe[0])
                     ? access_write_data[ALARM_BITS-1:0]
                     : '0;

  // Sticky, write one to clear
  // An event in the cycle of its clear wins, so no event is lost.
  always_ff @(posedge clock) begin
    if (reset) begin
      alarms <= '0;
    end else begin
      alarms <= (alarms & ~alarm_clear) | alarm_events;
    end
  end

endmodule
