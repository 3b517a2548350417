# ------------------------------------------------------------------------------
# gmp_port_func.sdc
# Functional mode constraints of the GMP port
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional roots at every clock mux and scan flops on their functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester stops clk_scan in this mode. Held low, it leaves the clock muxes'
# functional inputs as the only arcs to the roots.
set_case_analysis 0 [get_ports clk_scan]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_tx -period 709.2 [get_ports clk_tx]
create_clock -name clk_rx -period 709.1 [get_ports clk_rx]

# The divider's own output would stop the tree builder, so the divided clock is
# defined on the clock mux after it, which carries it in this mode. The mux is
# the one cell of its wrapper beside the select inverter; before mapping it is
# the wrapper's output port.
set cfg_mux  [get_cells -quiet -filter "ref_name !~ INV*" u_clock_reset.u_clock_mux_cfg.*]
set cfg_root [get_pins -quiet -of_objects $cfg_mux -filter "direction == output"]
if {![llength $cfg_root]} {
    set cfg_root [get_pins u_clock_reset/u_clock_mux_cfg/clock]
}
create_generated_clock -name clk_cfg -source [get_ports clk_tx] -divide_by 2 $cfg_root

set_clock_uncertainty -setup 21.3 [get_clocks {clk_tx clk_rx}]
set_clock_uncertainty -setup 42.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8.0  [get_clocks {clk_tx clk_rx clk_cfg}]

# Duty cycle of clk_tx and clk_rx
# Either phase may be 45% of the period, so a half-period path between edges of
# opposite sense gets 35.5 ps more setup uncertainty. The two edges travel the
# shared clock path separately, so pessimism is removed for equal edges only.
# A rising launch into a falling capture takes 9 ps more, since both inputs of
# each clock-root mux carry the clock and switch together, which makes its
# falling output faster than the Liberty tables give.
set sta_crpr_mode same_transition

set_clock_uncertainty -setup 65.8 -rise_from [get_clocks {clk_tx}] -fall_to [get_clocks {clk_tx}]
set_clock_uncertainty -setup 56.8 -fall_from [get_clocks {clk_tx}] -rise_to [get_clocks {clk_tx}]
set_clock_uncertainty -setup 65.8 -rise_from [get_clocks {clk_rx}] -fall_to [get_clocks {clk_rx}]
set_clock_uncertainty -setup 56.8 -fall_from [get_clocks {clk_rx}] -rise_to [get_clocks {clk_rx}]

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

# Inputs come from a register and buffer of the neighbour, the clocks from the
# last buffer of the chip's clock block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_tx clk_rx clk_scan}]
set_load         4.0                                [all_outputs]

# ------------------------------------------------------------------------------
# Receive interface, clk_rx
# ------------------------------------------------------------------------------

set receive_inputs [get_ports {rx_data[*] rx_valid rx_frame_start[*]}]
set outside        [at_mean_arrival clk_rx]

set_input_delay {*}$outside -max 320.0 $receive_inputs
set_input_delay {*}$outside -min 20.0  $receive_inputs

# ------------------------------------------------------------------------------
# Transmit interface, clk_tx
# ------------------------------------------------------------------------------

set transmit_outputs [get_ports {tx_data[*] tx_valid cfg_phase}]
set outside          [at_mean_arrival clk_tx]

set_input_delay  {*}$outside -max 320.0 [get_ports tx_multiframe_start]
set_input_delay  {*}$outside -min 0.0   [get_ports tx_multiframe_start]
set_output_delay {*}$outside -max 280.0 $transmit_outputs
set_output_delay {*}$outside -min -15.0 $transmit_outputs

# Scan ports are idle in this mode. They are timed against clk_tx at a fifth of
# its period, so that no scan path is left without a constraint.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 142.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0   $scan_inputs
set_output_delay {*}$outside -max 142.0 $scan_outputs
set_output_delay {*}$outside -min 0.0   $scan_outputs

# ------------------------------------------------------------------------------
# Configuration interface, clk_cfg
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axil_*valid s_axil_*ready s_axil_*addr[*] s_axil_wdata[*] s_axil_wstrb[*]} -filter "direction == input"]
set axi_outputs [get_ports {s_axil_*} -filter "direction == output"]
set outside     [at_mean_arrival clk_cfg]

set_input_delay  {*}$outside -max 710.0 $axi_inputs
set_input_delay  {*}$outside -min 0.0   $axi_inputs
set_output_delay {*}$outside -max 710.0 $axi_outputs
set_output_delay {*}$outside -min 0.0   $axi_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_tx_n rst_rx_n rst_cfg_n}]

# The resets are asserted asynchronously and released through a synchronizer in
# each domain, so their delay is bounded to one period and hold is not checked.
set_max_delay 709.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Gray write pointers and the multiframe count enter clk_tx through two-stage
# synchronizers. The bound keeps the bits of a word within one clk_tx period.
set_max_delay 709.0 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_tx]

# Gray read pointers and the transmit reset enter clk_rx through synchronizers.
# The bound keeps the bits of a word within one clk_rx period.
set_max_delay 709.0 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_rx]

# The map request, release and register access toggles reach clk_rx through
# synchronizers, and their data is held stable until the toggle is seen.
set_max_delay 709.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_rx]

# Status, acknowledge toggles and the receive reset state reach clk_cfg through
# synchronizers. The read data is held stable until the acknowledge is seen.
set_max_delay 709.0 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_cfg]
