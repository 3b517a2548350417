# ------------------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on its wires
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl
source flow/channels.tcl
source flow/clock_tree.tcl
source flow/reports.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/5_cts.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc -mode func constraints/gmp_port_func.sdc
set_propagated_clock [all_clocks]
read_shift_mode

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold keeps the tree stage's margin of 15 ps.
set setup_margin 0.0
set hold_margin  15.0

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------

# The die is twice as wide as high, so the east-west layers carry most of
# the demand: M4 and M6 run near 31% against 14 to 23% on the others, and
# over the store macros M6 is the only way across the band. They keep their
# whole capacity, since a cut of 10% there left overflow above the macros.
# M2 keeps room for pin access beside the rails' vias, and the north-south
# layers, which have capacity to spare, keep some for detailed routing.
foreach {layer adjustment} {
    M2  0.25
    M3  0.20
    M5  0.15
    M7  0.15
} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $flow_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_slacks $flow_dir/global_route_slack_before.rpt

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Both modes hold scan_en by case analysis, which hides the slew of its tree
# from repair, while sign-off holds every pin to Liberty's slew limit. Its
# tree is repaired with the input free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
claim_channel_repeaters
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repaired.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_stage_cells $flow_dir/global_route_cells.rpt
report_stage_slacks $flow_dir/global_route_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -scenes slow > $flow_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes fast >> $flow_dir/global_route_paths.rpt

write_db $flow_dir/6_global_route.odb
