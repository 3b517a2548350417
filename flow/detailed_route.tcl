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

# Signals route on M2 to M7 and reach the cells' M1 pins by vias only. M1
# patches that the router laid beside a pin widened the metal over the cell's
# own V0 cut, which the kit's deck flags (V0.M1.AUX.3).
detailed_route -output_drc $flow_dir/route_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer    M7 \
               -verbose 1

write_db $flow_dir/7_route.odb
