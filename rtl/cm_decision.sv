// ----------------------------------------------------------------------------
// cm_decision.sv
// Loop filter or pass-through choice of the next Cm
// ----------------------------------------------------------------------------

module cm_decision import gmp_pkg::*, tx_state_pkg::*; (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    receive_reset,

  // Frame start at the rotation stage
  input  logic                    frame_start_8,
  input  logic [4:0]              frame_8,

  // Frame 0 decisions made, and staged overhead of an abandoned scan
  output logic                    first_ready,
  output logic                    staged_discard,

  // Column scan of the slot map
  output logic [4:0]              scan_column,
  input  logic [7:0]              scan_entry [SLICES],

  // Tributary state
  input  logic [TRIBUTARIES-1:0]  pass_through,
  input  logic [TRIBUTARIES-1:0]  held,
  input  logic [TRIBUTARIES-1:0]  restart_tributaries,
  input  logic                    let_go_waiting,
  input  logic [TRIBUTARIES-1:0]  startup,
  input  logic [POINTER_BITS-1:0] write_pointer_gray_sync [TRIBUTARIES],
  input  logic [POINTER_BITS-1:0] read_pointer_next       [TRIBUTARIES],

  // State memories
  output logic                    decision_request,
  output logic [6:0]              decision_tributary,
  input  logic                    decision_grant,
  input  logic                    decision_finished,
  input  logic [INTEGRATOR_BITS-1:0] integrator_read,
  input  logic [CM_BITS-1:0]      held_cm_read,
  input  logic [7:0]              rate_count_read,
  input  logic [15:0]             underflows_read,
  input  logic [CND_BITS-1:0]     cnd_sent_read,
  input  logic                    offset_enable_read,
  input  logic                    freeze_read,
  input  logic                    corrupt_enable_read,
  input  logic [7:0]              offset_read,
  input  logic [RATE_BITS-1:0]    rate_read,
  input  logic [13:0]             cm_mask_read,
  input  logic [7:0]              crc_mask_read,

  // Received values
  output logic                    context_read_enable,
  output logic [6:0]              context_read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]             context_read_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]              multiframe_count_gray_sync,

  // Filter result
  output logic                    base_valid,
  output logic [1:0]              base_lane,
  output logic [6:0]              base_tributary,
  output logic                    base_held,
  output logic [CM_BITS-1:0]      base_cm,
  output logic [CND_BITS-1:0]     base_cnd,
  output logic                    base_received,
  output logic [POINTER_BITS-1:0] base_fill,
  output logic [INTEGRATOR_BITS-1:0] base_integrator,

  // Rows of the decided tributary, held until the next decision
  output logic [CM_BITS-1:0]      row_held_cm,
  output logic [7:0]              row_rate_count,
  output logic [15:0]             row_underflows,
  output logic [CND_BITS-1:0]     row_cnd_sent,
  output logic                    row_offset_enable,
  output logic                    row_freeze,
  output logic                    row_corrupt_enable,
  output logic [7:0]              row_offset,
  output logic [RATE_BITS-1:0]    row_rate,
  output logic [13:0]             row_cm_mask,
  output logic [7:0]              row_crc_mask,
  input  logic                    overhead_ready);

  localparam int MAP_BITS = 7;

  // Received multiframes seen since a reset
  // The receive count restarts with its reset before the transmit copy of
  // that reset ends, so the first change after either reset is a receive
  // multiframe that completed after it, and its bank is used from then on.
  logic [2:0] count_previous;
  logic       context_ready;
  logic       bank;

  assign bank = !(^multiframe_count_gray_sync);

  always_ff @(posedge clock) begin
    if (reset || receive_reset) begin
      count_previous <= multiframe_count_gray_sync;
      context_ready  <= 1'b0;
    end else begin
      count_previous <= multiframe_count_gray_sync;
      if (count_previous != multiframe_count_gray_sync) begin
        context_ready <= 1'b1;
      end
    end
  end

  // Entries older than a restart
  // A restarted tributary takes no received values until a receive
  // multiframe completes after its restart, because the latest bank may
  // still hold its entry of the old map. The receive count of the multiframe
  // before the switch advances at the next valid window, and may cross after
  // the release, so a count change within 255 cycles of a restart does not
  // clear the flag. The flag clears in the cycle that the bank select
  // changes, so a granted read and its flag agree.
  localparam int GUARD_BITS = 8;

  logic [TRIBUTARIES-1:0] context_stale;
  logic [GUARD_BITS-1:0]  restart_guard;
  logic                   count_changed;

  assign count_changed = count_previous != multiframe_count_gray_sync;

  always_ff @(posedge clock) begin
    if (reset) begin
      restart_guard <= '0;
    end else if (|restart_tributaries) begin
      restart_guard <= '1;
    end else if (restart_guard != '0) begin
      restart_guard <= restart_guard - 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      context_stale <= '0;
    end else begin
      context_stale <= restart_tributaries
                     | ((count_changed && restart_guard == '0) ? '0 : context_stale);
    end
  end

  // ==========================================================================
  // Last slots of the next frame
  // ==========================================================================

  typedef enum logic [1:0] {IDLE, SCAN, DECIDE, WAIT} phase_t;

  phase_t     phase;
  logic [4:0] target;
  logic [4:0] step;
  logic [1:0] lane;
  logic       pending;
  logic [4:0] pending_target;
  logic [4:0] frame_target;

  logic [7:0] entry [SLICES];
  logic [4:0] entry_step;
  logic       entry_valid;
  logic       entry_later;

  logic [7:0]          candidate [SLICES];
  logic [MAP_BITS-1:0] slots     [SLICES];
  logic [SLICES-1:0]   later;
  logic [SLICES-1:0]   decide;

  logic [5:0] column_sum;

  assign column_sum  = {1'b0, target} + {1'b0, step};
  assign scan_column = (column_sum >= 6'(SLOTS_PER_SLICE)) ? 5'(column_sum - 6'(SLOTS_PER_SLICE)) : column_sum[4:0];

  assign frame_target = (frame_8 == 5'(FRAMES - 1)) ? '0 : frame_8 + 1'b1;

  // Frame start during a scan
  // A multiframe start can follow a frame start within a scan, so its
  // scan waits and begins when the current one ends. The overhead that the
  // ended scan still stages is then discarded.
  always_ff @(posedge clock) begin
    if (reset) begin
      pending        <= 1'b0;
      pending_target <= '0;
      staged_discard <= 1'b0;
      first_ready    <= 1'b1;
    end else begin
      staged_discard <= (phase == IDLE) && pending && !frame_start_8;
      first_ready    <= (phase == IDLE) && !pending && target == '0 && !frame_start_8;
      if (frame_start_8 && phase != IDLE) begin
        pending        <= 1'b1;
        pending_target <= frame_target;
      end else if (phase == IDLE) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      phase       <= IDLE;
      target      <= '0;
      step        <= '0;
      lane        <= '0;
      entry_valid <= 1'b0;
      entry_step  <= '0;
      entry_later <= 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        entry[s] <= '0;
      end
    end else begin
      entry_valid <= (phase == SCAN);
      entry_step  <= step;
      entry_later <= column_sum < 6'(SLOTS_PER_SLICE);
      for (int s = 0; s < SLICES; s++) begin
        entry[s] <= scan_entry[s];
      end
      case (phase)
        IDLE: begin
          if (frame_start_8) begin
            phase  <= SCAN;
            target <= frame_target;
            step   <= '0;
          end else if (pending) begin
            phase  <= SCAN;
            target <= pending_target;
            step   <= '0;
          end
        end
        SCAN: begin
          step <= step + 1'b1;
          if (step == 5'(SLOTS_PER_SLICE - 1)) begin
            phase <= DECIDE;
            lane  <= '0;
          end
        end
        DECIDE: begin
          if (!entry_valid) begin
            if (!decide[lane]) begin
              lane <= lane + 1'b1;
              if (lane == 2'(SLICES - 1)) begin
                phase <= IDLE;
              end
            end else if (decision_grant) begin
              phase <= WAIT;
            end
          end
        end
        WAIT: begin
          if (decision_finished) begin
            lane <= lane + 1'b1;
            phase <= (lane == 2'(SLICES - 1)) ? IDLE : DECIDE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // Count of slots and a later slot of each candidate
  always_ff @(posedge clock) begin
    if (reset) begin
      later <= '0;
      for (int s = 0; s < SLICES; s++) begin
        candidate[s] <= '0;
        slots[s]     <= '0;
      end
    end else if (entry_valid) begin
      for (int s = 0; s < SLICES; s++) begin
        logic [7:0]          reference;
        logic [2:0]          hits;
        logic                after;
        reference = (entry_step == '0) ? entry[s] : candidate[s];
        hits   = '0;
        after     = 1'b0;
        for (int r = 0; r < SLICES; r++) begin
          if (entry[r] == reference) begin
            hits = hits + 1'b1;
            if (entry_step != '0 || r > s) begin
              after = 1'b1;
            end
          end
        end
        if (entry_step == '0) begin
          candidate[s] <= entry[s];
          slots[s]     <= MAP_BITS'(hits);
          later[s]     <= after;
        end else begin
          slots[s] <= slots[s] + MAP_BITS'(hits);
          if (entry_later) begin
            later[s] <= later[s] | after;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      decide[s] = candidate[s][7] && !later[s];
    end
  end

  // A decision waits for a pending let-go, so that it reads the hold that
  // follows it.
  assign decision_request   = (phase == DECIDE) && !entry_valid && decide[lane] && !let_go_waiting;
  assign decision_tributary = candidate[lane][6:0];

  // ==========================================================================
  // Filter pipeline
  // ==========================================================================

  // Granted tributary
  logic       valid_1;
  logic [1:0] lane_1;
  logic [6:0] tributary_1;
  logic [MAP_BITS-1:0] slots_1;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_1              <= 1'b0;
      lane_1               <= '0;
      tributary_1          <= '0;
      slots_1              <= '0;
      context_read_enable  <= 1'b0;
      context_read_address <= '0;
    end else begin
      valid_1             <= decision_grant;
      context_read_enable <= decision_grant;
      if (decision_grant) begin
        lane_1               <= lane;
        tributary_1          <= decision_tributary;
        slots_1              <= slots[lane];
        context_read_address <= {bank, decision_tributary[6:1]};
      end
    end
  end

  // Fill sample
  logic                    valid_2;
  logic [1:0]              lane_2;
  logic [6:0]              tributary_2;
  logic [MAP_BITS-1:0]     slots_2;
  logic [POINTER_BITS-1:0] write_sample;
  logic [POINTER_BITS-1:0] read_sample;
  logic                    startup_2;
  logic                    held_2;
  logic                    pass_2;
  logic                    stale_2;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_2      <= 1'b0;
      lane_2       <= '0;
      tributary_2  <= '0;
      slots_2      <= '0;
      write_sample <= '0;
      read_sample  <= '0;
      startup_2    <= 1'b0;
      held_2       <= 1'b0;
      pass_2       <= 1'b0;
      stale_2      <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      if (valid_1) begin
        lane_2       <= lane_1;
        tributary_2  <= tributary_1;
        slots_2      <= slots_1;
        write_sample <= write_pointer_gray_sync[tributary_1];
        read_sample  <= read_pointer_next[tributary_1];
        startup_2    <= startup[tributary_1];
        held_2       <= held[tributary_1];
        pass_2       <= pass_through[tributary_1];
        stale_2      <= context_stale[tributary_1];
      end
    end
  end

  // Fill
  logic                    valid_3;
  logic [1:0]              lane_3;
  logic [6:0]              tributary_3;
  logic [MAP_BITS-1:0]     slots_3;
  logic [POINTER_BITS-1:0] fill_3;
  logic                    startup_3;
  logic                    held_3;
  logic                    pass_3;
  logic                    stale_3;
  logic [POINTER_BITS-1:0] write_binary;

  always_comb begin
    write_binary[POINTER_BITS-1] = write_sample[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      write_binary[i] = write_binary[i+1] ^ write_sample[i];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_3     <= 1'b0;
      lane_3      <= '0;
      tributary_3 <= '0;
      slots_3     <= '0;
      fill_3      <= '0;
      startup_3   <= 1'b0;
      held_3      <= 1'b0;
      pass_3      <= 1'b0;
      stale_3     <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      if (valid_2) begin
        lane_3      <= lane_2;
        tributary_3 <= tributary_2;
        slots_3     <= slots_2;
        fill_3      <= write_binary - read_sample;
        startup_3   <= startup_2;
        held_3      <= held_2;
        pass_3      <= pass_2;
        stale_3     <= stale_2;
      end
    end
  end

  // Error and received values
  logic [CM_BITS-1:0]  context_cm;
  logic [CND_BITS-1:0] context_cnd;
  logic                context_ok;
  logic                impaired_3;

  // The CRC status bits of the entry are for RX_JC only.
  assign context_cm  = tributary_3[0] ? context_read_data[41:32] : context_read_data[9:0];
  assign context_cnd = tributary_3[0] ? context_read_data[52:42] : context_read_data[20:10];
  assign context_ok  = context_ready && !stale_3 && (tributary_3[0] ? context_read_data[55] : context_read_data[23]);
  assign impaired_3  = offset_enable_read || freeze_read;

  logic                     valid_4;
  logic [1:0]               lane_4;
  logic [6:0]               tributary_4;
  logic [MAP_BITS-1:0]      slots_4;
  logic [POINTER_BITS-1:0]  fill_4;
  logic                     held_4;
  logic                     pass_4;
  logic                     hold_integrator_4;
  logic [CM_BITS-1:0]       cm_received_4;
  logic [CND_BITS-1:0]      cnd_received_4;
  logic                     context_used_4;
  logic signed [5:0]        error_4;
  logic signed [INTEGRATOR_BITS-1:0] integrator_4;

  always_ff @(posedge clock) begin
    logic signed [5:0] error;
    error = (startup_3 || held_3 || pass_3) ? 6'sd0 : $signed({1'b0, fill_3}) - 6'sd8;
    if (reset) begin
      valid_4           <= 1'b0;
      lane_4            <= '0;
      tributary_4       <= '0;
      slots_4           <= '0;
      fill_4            <= '0;
      held_4            <= 1'b0;
      pass_4            <= 1'b0;
      hold_integrator_4 <= 1'b0;
      cm_received_4     <= '0;
      cnd_received_4    <= '0;
      context_used_4    <= 1'b0;
      error_4           <= '0;
      integrator_4      <= '0;
    end else begin
      valid_4 <= valid_3;
      if (valid_3) begin
        lane_4            <= lane_3;
        tributary_4       <= tributary_3;
        slots_4           <= slots_3;
        fill_4            <= fill_3;
        held_4            <= held_3;
        pass_4            <= pass_3;
        hold_integrator_4 <= startup_3 || held_3 || pass_3 || impaired_3;
        cm_received_4     <= context_ok ? context_cm : '0;
        cnd_received_4    <= context_ok ? context_cnd : '0;
        context_used_4    <= context_ok;
        error_4           <= error;
        integrator_4      <= integrator_read;
      end
    end
  end

  // Row capture, next to the filter
  always_ff @(posedge clock) begin
    if (reset) begin
      row_held_cm        <= '0;
      row_rate_count     <= '0;
      row_underflows     <= '0;
      row_cnd_sent       <= '0;
      row_offset_enable  <= 1'b0;
      row_freeze         <= 1'b0;
      row_corrupt_enable <= 1'b0;
      row_offset         <= '0;
      row_rate           <= '0;
      row_cm_mask        <= '0;
      row_crc_mask       <= '0;
    end else if (valid_3) begin
      row_held_cm        <= held_cm_read;
      row_rate_count     <= rate_count_read;
      row_underflows     <= underflows_read;
      row_cnd_sent       <= cnd_sent_read;
      row_offset_enable  <= offset_enable_read;
      row_freeze         <= freeze_read;
      row_corrupt_enable <= corrupt_enable_read;
      row_offset         <= offset_read;
      row_rate           <= rate_read;
      row_cm_mask        <= cm_mask_read;
      row_crc_mask       <= crc_mask_read;
    end
  end

  // Integrator saturation
  localparam int INTEGRATOR_LIMIT = 2 ** (INTEGRATOR_BITS - 1) - 1;

  logic                     valid_5;
  logic [1:0]               lane_5;
  logic [6:0]               tributary_5;
  logic [MAP_BITS-1:0]      slots_5;
  logic [POINTER_BITS-1:0]  fill_5;
  logic                     held_5;
  logic                     pass_5;
  logic [CM_BITS-1:0]       cm_received_5;
  logic [CND_BITS-1:0]      cnd_received_5;
  logic                     context_used_5;
  logic signed [5:0]        error_5;
  logic signed [INTEGRATOR_BITS-1:0] integrator_5;

  always_ff @(posedge clock) begin
    logic signed [INTEGRATOR_BITS:0]   integrator_sum;
    logic signed [INTEGRATOR_BITS-1:0] limited;
    integrator_sum = (INTEGRATOR_BITS+1)'(integrator_4) + (INTEGRATOR_BITS+1)'(error_4);
    if (integrator_sum > (INTEGRATOR_BITS+1)'(INTEGRATOR_LIMIT)) begin
      limited = INTEGRATOR_BITS'(INTEGRATOR_LIMIT);
    end else if (integrator_sum < -(INTEGRATOR_BITS+1)'(INTEGRATOR_LIMIT)) begin
      limited = -INTEGRATOR_BITS'(INTEGRATOR_LIMIT);
    end else begin
      limited = integrator_sum[INTEGRATOR_BITS-1:0];
    end
    if (reset) begin
      valid_5        <= 1'b0;
      lane_5         <= '0;
      tributary_5    <= '0;
      slots_5        <= '0;
      fill_5         <= '0;
      held_5         <= 1'b0;
      pass_5         <= 1'b0;
      cm_received_5  <= '0;
      cnd_received_5 <= '0;
      context_used_5 <= 1'b0;
      error_5        <= '0;
      integrator_5   <= '0;
    end else begin
      valid_5 <= valid_4;
      if (valid_4) begin
        lane_5         <= lane_4;
        tributary_5    <= tributary_4;
        slots_5        <= slots_4;
        fill_5         <= fill_4;
        held_5         <= held_4;
        pass_5         <= pass_4;
        cm_received_5  <= cm_received_4;
        cnd_received_5 <= cnd_received_4;
        context_used_5 <= context_used_4;
        error_5        <= error_4;
        integrator_5   <= hold_integrator_4 ? '0 : limited;
      end
    end
  end

  // Proportional and integral sum
  logic                     valid_6;
  logic [1:0]               lane_6;
  logic [6:0]               tributary_6;
  logic [MAP_BITS-1:0]      slots_6;
  logic [POINTER_BITS-1:0]  fill_6;
  logic                     held_6;
  logic                     pass_6;
  logic [CM_BITS-1:0]       cm_received_6;
  logic [CND_BITS-1:0]      cnd_received_6;
  logic                     context_used_6;
  logic signed [INTEGRATOR_BITS-1:0] integrator_6;
  logic signed [INTEGRATOR_BITS+1:0] control_6;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_6        <= 1'b0;
      lane_6         <= '0;
      tributary_6    <= '0;
      slots_6        <= '0;
      fill_6         <= '0;
      held_6         <= 1'b0;
      pass_6         <= 1'b0;
      cm_received_6  <= '0;
      cnd_received_6 <= '0;
      context_used_6 <= 1'b0;
      integrator_6   <= '0;
      control_6      <= '0;
    end else begin
      valid_6 <= valid_5;
      if (valid_5) begin
        lane_6         <= lane_5;
        tributary_6    <= tributary_5;
        slots_6        <= slots_5;
        fill_6         <= fill_5;
        held_6         <= held_5;
        pass_6         <= pass_5;
        cm_received_6  <= cm_received_5;
        cnd_received_6 <= cnd_received_5;
        context_used_6 <= context_used_5;
        integrator_6   <= integrator_5;
        control_6      <= (INTEGRATOR_BITS+2)'(integrator_5) + ((INTEGRATOR_BITS+2)'(error_5) <<< 4);
      end
    end
  end

  // Whole words and fraction
  logic                     valid_7;
  logic [1:0]               lane_7;
  logic [6:0]               tributary_7;
  logic [POINTER_BITS-1:0]  fill_7;
  logic                     held_7;
  logic                     pass_7;
  logic [CM_BITS-1:0]       cm_received_7;
  logic [CND_BITS-1:0]      cnd_received_7;
  logic                     context_used_7;
  logic signed [INTEGRATOR_BITS-1:0] integrator_7;
  logic signed [CM_BITS+1:0] cm_sum_7;
  logic [CND_BITS-1:0]      phase_product_7;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_7         <= 1'b0;
      lane_7          <= '0;
      tributary_7     <= '0;
      fill_7          <= '0;
      held_7          <= 1'b0;
      pass_7          <= 1'b0;
      cm_received_7   <= '0;
      cnd_received_7  <= '0;
      context_used_7  <= 1'b0;
      integrator_7    <= '0;
      cm_sum_7        <= '0;
      phase_product_7 <= '0;
    end else begin
      valid_7 <= valid_6;
      if (valid_6) begin
        lane_7          <= lane_6;
        tributary_7     <= tributary_6;
        fill_7          <= fill_6;
        held_7          <= held_6;
        pass_7          <= pass_6;
        cm_received_7   <= cm_received_6;
        cnd_received_7  <= cnd_received_6;
        context_used_7  <= context_used_6;
        integrator_7    <= integrator_6;
        cm_sum_7        <= $signed({2'b00, cm_received_6}) + (CM_BITS+2)'(control_6 >>> 6);
        phase_product_7 <= CND_BITS'((13'(control_6[5:0]) * 13'(slots_6)) >> 2);
      end
    end
  end

  // Filter or received values
  always_ff @(posedge clock) begin
    logic [CM_BITS-1:0] cm_filter;
    if (cm_sum_7 < 0) begin
      cm_filter = '0;
    end else if (cm_sum_7 > (CM_BITS+2)'(CM_MAX)) begin
      cm_filter = CM_BITS'(CM_MAX);
    end else begin
      cm_filter = cm_sum_7[CM_BITS-1:0];
    end
    if (reset) begin
      base_valid      <= 1'b0;
      base_lane       <= '0;
      base_tributary  <= '0;
      base_held       <= 1'b0;
      base_cm         <= '0;
      base_cnd        <= '0;
      base_received   <= 1'b0;
      base_fill       <= '0;
      base_integrator <= '0;
    end else begin
      base_valid <= valid_7;
      if (valid_7) begin
        base_lane       <= lane_7;
        base_tributary  <= tributary_7;
        base_held       <= held_7;
        base_received   <= context_used_7;
        base_fill       <= fill_7;
        base_integrator <= integrator_7;
        if (held_7) begin
          base_cm  <= '0;
          base_cnd <= '0;
        end else if (pass_7) begin
          base_cm  <= cm_received_7;
          base_cnd <= cnd_received_7;
        end else begin
          base_cm  <= cm_filter;
          base_cnd <= phase_product_7;
        end
      end
    end
  end

  // Fill sample to Cm ready
  localparam int DECISION_BOUND = 12;

  // A random start state sets a one-bit flag as often as not, so the check
  // waits for a 32-bit key that only the reset writes.
  localparam logic [31:0] ARMED_KEY = 32'h6A09_E667;

  logic [31:0] armed;
  int          since_sample;
  logic        sampled;

  always_ff @(posedge clock) begin
    if (reset) begin
      armed <= ARMED_KEY;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sampled      <= 1'b0;
      since_sample <= 0;
    end else if (valid_1) begin
      sampled      <= 1'b1;
      since_sample <= 0;
    end else if (sampled) begin
      since_sample <= since_sample + 1;
      if (overhead_ready) begin
        sampled <= 1'b0;
        if (armed == ARMED_KEY) begin
          assert (since_sample <= DECISION_BOUND)
            else $error("Cm ready %0d cycles after the fill sample", since_sample);
        end
      end
    end
  end

endmodule
