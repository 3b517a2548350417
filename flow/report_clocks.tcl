# ------------------------------------------------------------------------------
# report_clocks.tcl
# Clock latency and skew of a saved stage, one mode
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/clock_tree.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/$stage.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/gmp_port_$mode.sdc
set_propagated_clock [all_clocks]

# The routed design is timed on its extracted SPEF, earlier stages on the
# estimates that their own step used.
switch $::env(REPORT_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_spef $flow_dir/$stage.spef }
}

report_clock_latency_spread $flow_dir/${stage}_clocks_$mode.rpt
