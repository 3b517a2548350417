# ------------------------------------------------------------------------------
# detailed_route.tcl
# Detailed routing on the global guides
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/6_global_route.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc -mode func constraints/gmp_port_func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Signals stay on M1 to M7. The supplies above them are fixed grid wires.
detailed_route -output_drc $flow_dir/route_drc.rpt \
               -bottom_routing_layer M1 \
               -top_routing_layer    M7 \
               -verbose 1

write_db $flow_dir/7_route.odb
