# ------------------------------------------------------------------------------
# gmp_port.limits.toml
# Sign-off limits of the GMP port
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.709

[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 0.7092
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name           = "clk_rx"
modes          = ["func"]
period_ns      = 0.7091
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 1.4184
uncertainty_ns = [0.008, 0.0426]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# Receive, west
[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.020, 0.320]

# Transmit, east
[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [-0.015, 0.280]

# Configuration, south
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.710]
output_ns = [0.0, 0.710]

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

# The dual-clock context macro shares its master with the store and is counted at 2.0 mW.
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_128x64    = 1.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_rx_gbps"
min    = 451.0

[[goal]]
figure = "bench_tx_gbps"
min    = 451.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: die 270.756 x 157.14 um, core 266.436 x 152.82 um, with
# the frozen netlist's cells and macros at 62% of the core after placement.
[[goal]]
figure = "die_area_um2"
max    = 42550.0
