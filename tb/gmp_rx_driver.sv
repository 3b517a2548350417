// ----------------------------------------------------------------------------
// gmp_rx_driver.sv
// Receive stream driver from the mapper model
// ----------------------------------------------------------------------------

module gmp_rx_driver
  import gmp_pkg::SLICES;
  import gmp_model_pkg::*;
  import gmp_bench_pkg::*;
#(
  parameter real DRIVE_DELAY_NS = 0.1
) (
  input  logic                clock,
  output logic [BUS_BITS-1:0] rx_data,
  output logic                rx_valid,
  output logic [SLICES-1:0]   rx_frame_start
);

  logic [BUS_BITS-1:0] window;
  logic [SLICES-1:0]   starts;
  logic [SLICES-1:0]   late;
  logic [BUS_BITS-1:0] previous_window;
  logic [SLICES-1:0]   previous_starts;
  logic [LANE_BITS-1:0] lane_window;
  bit                  lane_start;
  bit                  send;

  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    rx_frame_start = '0;
    late = '0;
    previous_window = '0;
    previous_starts = '0;
    for (int s = 0; s < SLICES; s++) begin
      receive_late_start[s] = 1'b0;
      receive_lane_delay[s] = 1'b0;
    end
    forever begin
      @(posedge clock);
      #(DRIVE_DELAY_NS);

      // Rate of valid windows. Windows held back while the stream is stopped
      // with a backlog go out at the full rate once it runs again.
      send = 1'b0;
      if (receive_enable) begin
        receive_credit += receive_rate;
        if (receive_credit >= 1.0) begin
          receive_credit -= 1.0;
          send = 1'b1;
        end
      end else if (receive_backlog) begin
        receive_credit += receive_rate;
      end

      if (send) begin
        mapper.next_window(window, starts);

        // A late frame start moves one lane's marker to the next window
        for (int s = 0; s < SLICES; s++) begin
          if (late[s]) begin
            starts[s] = 1'b1;
            late[s] = 1'b0;
          end else if (starts[s] && receive_late_start[s]) begin
            starts[s] = 1'b0;
            late[s] = 1'b1;
            receive_late_start[s] = 1'b0;
          end
        end

        // A delayed lane sends each of its windows one valid cycle late
        for (int s = 0; s < SLICES; s++) begin
          lane_window = window[LANE_BITS * s +: LANE_BITS];
          lane_start = starts[s];
          if (receive_lane_delay[s]) begin
            window[LANE_BITS * s +: LANE_BITS] = previous_window[LANE_BITS * s +: LANE_BITS];
            starts[s] = previous_starts[s];
          end
          previous_window[LANE_BITS * s +: LANE_BITS] = lane_window;
          previous_starts[s] = lane_start;
        end
        // Frame start bits that a run sets for the next windows, lowest bit
        // first
        if (receive_start_count > 0) begin
          for (int s = 0; s < SLICES; s++) begin
            starts[s] = receive_start_bits[s][0];
            receive_start_bits[s] = receive_start_bits[s] >> 1;
          end
          receive_start_count--;
        end
        rx_data = window;
        rx_frame_start = starts;
        rx_valid = 1'b1;
        receive_windows++;
      end else begin
        // Idle cycles carry noise that the port must ignore
        for (int w = 0; w < BUS_BITS / 32; w++) begin
          rx_data[32 * w +: 32] = $urandom;
        end
        rx_frame_start = SLICES'($urandom);
        rx_valid = 1'b0;
      end
    end
  end

endmodule
