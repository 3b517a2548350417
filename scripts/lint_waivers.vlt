// ----------------------------------------------------------------------------
// lint_waivers.vlt
// Lint waivers with their reasons
// ----------------------------------------------------------------------------
`verilator_config

// Scan ports are wired by the layout flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/gmp_port.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/gmp_port.sv" -match "*scan_en*"

// The divider clear samples the raw resets through plain synchronizers
lint_off -rule SYNCASYNCNET -file "*rtl/gmp_port.sv" -match "*rst_tx_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/gmp_port.sv" -match "*rst_cfg_n*"
