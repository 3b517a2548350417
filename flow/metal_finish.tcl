# ------------------------------------------------------------------------------
# metal_finish.tcl
# Routed design files, parasitics and timing of a metal-only fix
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl
source flow/clock_tree.tcl
source flow/reports.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# The spliced DEF holds the release's cells, fill and wires, with the changed
# nets routed again. It adds no fill: every site keeps what it had.
foreach lef $lef_files {
    read_lef $lef
}
read_def $flow_dir/10_metal_route.def
source $platform_dir/setRC.tcl
global_connect
check_placement

# ------------------------------------------------------------------------------
# Layout files
# ------------------------------------------------------------------------------

write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

# The tool layer may add options, for a layout that still has faults.
set extract_options {}
if {[info exists ::env(FLOW_EXTRACT_HOOK)]} {
    source $::env(FLOW_EXTRACT_HOOK)
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $flow_dir/final.spef

set ::clock_tree_built 1
read_sdc -mode func constraints/gmp_port_func.sdc
set_propagated_clock [all_clocks]
read_shift_mode

read_spef $flow_dir/final.spef
report_stage_slacks $flow_dir/final_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -scenes slow > $flow_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes fast >> $flow_dir/final_paths.rpt

# Constraints as the layout reads them, one file a mode.
write_sdc $flow_dir/final_func.sdc
set_mode shift
write_sdc $flow_dir/final_shift.sdc
set_mode func

report_design_area
report_stage_cells $flow_dir/final_cells.rpt
