# ------------------------------------------------------------------------------
# gmp_port_shift.sdc
# Scan shift mode constraints of the GMP port
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# clk_scan at every clock mux and every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped during shift. Held low, they leave the
# clock muxes' scan inputs as the only arcs to the roots.
set_case_analysis 0 [get_ports {clk_tx clk_rx}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_scan -period 5000.0 [get_ports clk_scan]

set_clock_uncertainty -setup 150.0 [get_clocks clk_scan]
set_clock_uncertainty -hold  8.0   [get_clocks clk_scan]

# Duty cycle of clk_scan
# Either phase may be 45% of the period, so a half-period path between edges of
# opposite sense gets 250 ps more setup uncertainty, and 9 ps more from a rising
# launch into a falling capture for the clock-root muxes, whose two clock inputs
# switch together. Pessimism is removed for equal edges only.
set sta_crpr_mode same_transition

set_clock_uncertainty -setup 409.0 -rise_from [get_clocks {clk_scan}] -fall_to [get_clocks {clk_scan}]
set_clock_uncertainty -setup 400.0 -fall_from [get_clocks {clk_scan}] -rise_to [get_clocks {clk_scan}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Store and state macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Inputs come from a register and buffer of the tester's interface, the clocks
# from the last buffer of the chip's clock block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_tx clk_rx clk_scan}]
set_load         4.0                                [all_outputs]

# ------------------------------------------------------------------------------
# Scan interface, clk_scan
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_scan]

set_input_delay  {*}$outside -max 1000.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0    [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Functional ports, clk_scan
# ------------------------------------------------------------------------------

# The tester holds the functional ports during shift. They get a fifth of the
# scan period, so that each keeps a setup and a hold check.
set functional_inputs  [get_ports {rx_data[*] rx_valid rx_frame_start[*] tx_multiframe_start
                                   s_axil_*valid s_axil_*ready s_axil_*addr[*] s_axil_wdata[*]
                                   s_axil_wstrb[*]} -filter "direction == input"]
set functional_outputs [get_ports {tx_data[*] tx_valid cfg_phase s_axil_*} -filter "direction == output"]

set_input_delay  {*}$outside -max 1000.0 $functional_inputs
set_input_delay  {*}$outside -min 0.0    $functional_inputs
set_output_delay {*}$outside -max 1000.0 $functional_outputs
set_output_delay {*}$outside -min 0.0    $functional_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_tx_n rst_rx_n rst_cfg_n}]

# The resets are asserted asynchronously and released through a synchronizer in
# each domain, so their delay is bounded to one functional period and hold is
# not checked.
set_max_delay 709.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
