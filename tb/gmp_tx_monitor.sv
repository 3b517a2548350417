// ----------------------------------------------------------------------------
// gmp_tx_monitor.sv
// Transmit marker source and transmit stream checker
// ----------------------------------------------------------------------------

module gmp_tx_monitor
  import gmp_model_pkg::*;
  import gmp_bench_pkg::*;
#(
  parameter real DRIVE_DELAY_NS = 0.05,
  parameter int  TX_LATENCY     = 64
) (
  input  logic                clock,
  input  logic                tx_valid,
  input  logic [BUS_BITS-1:0] tx_data,
  output logic                tx_multiframe_start
);

  longint sent_marker;
  longint starts [$];
  bit     required [$];
  int     limits [$];
  longint free_until;
  longint cut_at;
  longint cycle;
  int     period;
  int     good_period;
  int     invalid_run;
  int     invalid_limit;
  int     markers_held;
  bit     judge;
  bit     reported_gap;
  bit     overrunning;
  longint overruns;
  longint current_start;
  int     current_period;

  initial begin
    tx_multiframe_start = 1'b0;
    sent_marker = -1;
    free_until = -1;
    cut_at = -1;
    good_period = 0;
    invalid_run = 0;
    invalid_limit = 0;
    markers_held = 0;
    judge = 1'b0;
    reported_gap = 1'b0;
    overrunning = 1'b0;
    overruns = 0;
    current_start = -1;
    current_period = 0;
    forever begin
      @(posedge clock);
      #(DRIVE_DELAY_NS);
      transmit_cycle++;
      cycle = transmit_cycle;

      // Marker for this cycle
      tx_multiframe_start = 1'b0;
      if (!marker_enable) begin
        sent_marker = -1;
      end else if (sent_marker < 0 || cycle >= sent_marker + (marker_once > 0 ? marker_once : marker_period)) begin
        tx_multiframe_start = 1'b1;
        marker(cycle);
        sent_marker = cycle;
        marker_once = 0;
      end

      // Outputs of this cycle
      if (judge) begin
        check_cycle();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Marker bookkeeping
  // --------------------------------------------------------------------------

  // The first marker after a transmit reset only starts the count. A bad
  // period stops the stream, and a changed good period ends the multiframe
  // in progress at the next start, whatever its length.
  function void marker(longint at);
    period = last_marker_cycle < 0 ? 0 : int'(at - last_marker_cycle);
    last_marker_period = period;
    last_marker_cycle = at;
    if (transmit_held) begin
      markers_held++;
    end
    if (period == 0) begin
      return;
    end
    if (period < MULTIFRAME_CYCLES) begin
      end_multiframe(at + TX_LATENCY);
      return;
    end
    if (good_period != 0 && period != good_period) begin
      end_multiframe(at + TX_LATENCY);
    end
    good_period = period;
    starts.push_back(at + TX_LATENCY);
    required.push_back(!transmit_held || markers_held >= 2);
    limits.push_back((period + MULTIFRAME_CYCLES - 1) / MULTIFRAME_CYCLES - 1);
  endfunction

  // The multiframe in progress is checked up to the cycle where it ends
  function void end_multiframe(longint free);
    free_until = free;
    cut_at = free;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle check
  // --------------------------------------------------------------------------

  task automatic check_cycle();
    if ($isunknown(tx_valid) || (tx_valid === 1'b1 && $isunknown(tx_data))) begin
      bench_error($sformatf("transmit outputs unknown in cycle %0d: valid %b", cycle, tx_valid));
      return;
    end

    // Multiframe ended by a period change or a stop
    if (cut_at >= 0 && cycle >= cut_at) begin
      cut_at = -1;
      overrunning = 1'b0;
      if (transmit_running) begin
        transmit_running = 1'b0;
        transmit_model.cut_end();
      end
    end

    // Starts that passed unseen
    while (starts.size() > 0 && starts[0] < cycle) begin
      if (required[0]) begin
        bench_error($sformatf("no multiframe started in cycle %0d, %0d cycles after the marker", starts[0], TX_LATENCY));
      end
      void'(starts.pop_front());
      void'(required.pop_front());
      void'(limits.pop_front());
    end

    // A late start ends the multiframe that the overrun began
    if (overrunning && starts.size() > 0 && starts[0] == cycle) begin
      overrunning = 1'b0;
      transmit_model.cut_end();
    end

    if (tx_valid !== 1'b1) begin
      if (tx_data !== '0) begin
        bench_error($sformatf("tx_data is not zero while tx_valid is low in cycle %0d", cycle));
      end
      if (starts.size() > 0 && starts[0] == cycle && required[0]) begin
        bench_error($sformatf("tx_valid low in cycle %0d, where a multiframe must start", cycle));
      end
      if (transmit_running && cut_at < 0) begin
        invalid_run++;
        if (invalid_run > invalid_limit && !reported_gap) begin
          reported_gap = 1'b1;
          bench_error($sformatf("tx_valid low for %0d cycles in a row in cycle %0d with a marker period of %0d",
                                invalid_run, cycle, good_period));
        end
      end
      return;
    end
    invalid_run = 0;

    if (!transmit_running) begin
      if (starts.size() > 0 && starts[0] == cycle) begin
        transmit_running = 1'b1;
        transmit_held = 1'b0;
        reported_gap = 1'b0;
        invalid_limit = limits[0];
        transmit_model.stop();
      end else if (cycle < free_until) begin
        return;
      end else begin
        bench_error($sformatf("tx_valid high in cycle %0d outside a multiframe", cycle));
        return;
      end
    end

    if (starts.size() > 0 && starts[0] == cycle) begin
      if (!transmit_model.at_multiframe_start()) begin
        bench_error($sformatf("multiframe %0d ended early: a start is due in cycle %0d at frame %0d row %0d cycle %0d",
                              transmit_model.multiframe, cycle, transmit_model.frame, transmit_model.row, transmit_model.cycle));
        transmit_model.cut_end();
      end
      transmit_model.cut_start();
      invalid_limit = limits[0];
      current_start = cycle;
      current_period = good_period;
      void'(starts.pop_front());
      void'(required.pop_front());
      void'(limits.pop_front());
    end else if (transmit_model.at_multiframe_start() && current_start >= 0 && cycle >= current_start + current_period) begin
      // A complete multiframe whose next marker is late: the valid cycles up
      // to the late start carry the next multiframe from its beginning
      overrunning = 1'b1;
    end else if (transmit_model.at_multiframe_start()) begin
      bench_error($sformatf("multiframe started in cycle %0d, not %0d cycles after a marker", cycle, TX_LATENCY));
    end
    if (overrunning) begin
      overruns++;
    end
    transmit_model.check_window(tx_data);
    transmit_windows++;
  endtask

  // --------------------------------------------------------------------------
  // Transmit reset
  // --------------------------------------------------------------------------

  function void hold();
    transmit_held = 1'b1;
    transmit_running = 1'b0;
    markers_held = 0;
    last_marker_cycle = -1;
    good_period = 0;
    starts.delete();
    required.delete();
    limits.delete();
    cut_at = -1;
    overrunning = 1'b0;
    current_start = -1;
    transmit_model.stop();

    // A reset that falls between a clock edge and the sample after it is
    // seen by the port one edge later, so that one window is let pass.
    free_until = cycle + 2;
  endfunction

endmodule
