# ------------------------------------------------------------------------------
# report_timing.tcl
# Setup and hold of a saved stage at one corner
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/clock_tree.tcl
source flow/reports.tcl

set stage  $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)

source flow/typical_corner.tcl

foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set_mode func
define_scene $corner -mode func -liberty $corner_libs($corner)
read_sdc -mode func constraints/gmp_port_func.sdc
set_propagated_clock [all_clocks]
read_shift_mode [list shift_$corner $corner]

switch $::env(REPORT_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_spef $flow_dir/$stage.spef }
}

report_stage_slacks $flow_dir/${stage}_slack_$corner.rpt

# Cell figures do not depend on the corner and are written once.
if {$corner eq "slow"} {
    report_stage_cells $flow_dir/${stage}_cells.rpt
}
