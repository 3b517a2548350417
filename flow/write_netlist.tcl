# ------------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a saved stage
# ------------------------------------------------------------------------------

read_db $::env(NETLIST_DB)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
