// ----------------------------------------------------------------------------
// gmp_bench_pkg.sv
// Shared state of the GMP port testbench
// ----------------------------------------------------------------------------

package gmp_bench_pkg;

  import gmp_pkg::SLICES;
  import gmp_model_pkg::*;

  // --------------------------------------------------------------------------
  // Models
  // --------------------------------------------------------------------------

  gmp_mapper  mapper;
  gmp_checker transmit_model;

  // --------------------------------------------------------------------------
  // Receive stream controls
  // --------------------------------------------------------------------------

  bit      receive_enable     = 1'b0;
  real     receive_rate       = 1.0;
  real     receive_credit     = 0.0;
  bit      receive_backlog    = 1'b0;
  bit      receive_late_start [SLICES];
  bit      receive_lane_delay [SLICES];
  bit [7:0] receive_start_bits [SLICES];
  int      receive_start_count = 0;
  longint  receive_windows    = 0;

  // --------------------------------------------------------------------------
  // Transmit stream controls and counts
  // --------------------------------------------------------------------------

  bit      marker_enable      = 1'b0;
  int      marker_period      = MULTIFRAME_CYCLES;
  int      marker_once        = 0;
  longint  transmit_cycle     = 0;
  longint  transmit_windows   = 0;
  longint  last_marker_cycle  = -1;
  int      last_marker_period = 0;
  bit      transmit_running   = 1'b0;
  bit      transmit_held      = 1'b0;

endpackage
