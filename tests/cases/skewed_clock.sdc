# ------------------------------------------------------------------------------
# skewed_clock.sdc
# One clock on a deliberately unbalanced tree
# ------------------------------------------------------------------------------

create_clock -name clk_tx -period 709.2 [get_ports clk_tx]
set_clock_uncertainty -hold 8.0 [get_clocks clk_tx]
set_input_delay  -clock clk_tx 20.0 [get_ports din]
set_output_delay -clock clk_tx 20.0 [get_ports dout]
