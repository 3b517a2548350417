# ------------------------------------------------------------------------------
# gmp_port.toml
# Sign-off configuration of the GMP port
# ------------------------------------------------------------------------------

include = "signoff/gmp_port.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gmp_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gmp_port_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_tx", "clk_rx", "clk_scan"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [-0.015, 0.280]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.142]
output_ns = [0.0, 0.142]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
