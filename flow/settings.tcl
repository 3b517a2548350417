# ------------------------------------------------------------------------------
# settings.tcl
# Floorplan, grid, scan and routing settings
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Core and die fixed at RTL freeze, 4,934 sites by 566 rows. A netlist after
# the freeze keeps them, so that the macro columns and the grid stay put.
set core_width        266.436
set core_height       152.82
set core_margin       2.16
set row_height        0.27
set site_width        0.054

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Store macro m = 5 * slice + k stands in column m / 2, the even one in the
# south row of the band. Pins face west into the channel of their column.
set store_columns       10
set store_rows          2
set store_orientation   R0

# West edge of each store macro this far east of an M5 track, so that the next
# track runs 18 nm inside the pins.
set store_pin_track_offset 0.030
set channel_min_width   14.0

# Both pairs of state macros stand back to back on the south edge, so their
# pins face the logic on either side. The context macro faces its writer.
set state_inset         0.08
set context_orientation R0

# Routed-design repair: cells within this reach of a router marker get this
# many sites of padding and are legalized again.
set eco_reach   1.0
set eco_padding 2

# Rows are cut this far from every macro.
set macro_halo_x        1.08
set macro_halo_y        0.54

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Instance patterns of the flat netlist, whose brackets may come escaped.
set store_pattern         {^store\\?\[(\d+)\\?\]\.}
set context_pattern       {^u_context_ram\.}
set receive_state_pattern  {^u_receive_side\.}
set transmit_state_pattern {^u_transmit_side\.}

# Cells that route the store: the macro wrappers and the lane to store logic.
# The first match is the store index or the slice.
set store_logic_patterns {
    {^store\\?\[(\d+)\\?\]\.}
    {^u_receive_side\.slice\\?\[(\d+)\\?\]\.write_unit\.}
}
set store_macros_per_slice 5

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_edges {
    left   {rx_*}
    right  {tx_*}
    bottom {s_axil_* scan_* test_mode cfg_phase}
}
set corner_pins     {clk_tx clk_rx clk_scan rst_tx_n rst_rx_n rst_cfg_n}
set corner_length   12.0
set pin_layers_h    {M4 M6}
set pin_layers_v    {M5 M7}

# ------------------------------------------------------------------------------
# Taps and routing
# ------------------------------------------------------------------------------

set tap_distance      25
set signal_layers     M2-M7
set clock_layers      M4-M7
set supply_pin_layer  M9

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains       16
set lockup_rising     DLLx1
set lockup_falling    DHLx1
