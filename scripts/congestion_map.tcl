# ------------------------------------------------------------------------------
# congestion_map.tcl
# Global-route congestion map of a placed layout
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow's adjustments, so that the map shows what its global route sees.
foreach {layer adjustment} {M2 0.25 M3 0.20 M5 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets are left out, since the tree is not built yet.
global_route -allow_congestion -skip_large_fanout_nets 1000
gui::dump_heatmap Routing $::env(CONGESTION_MAP)
exit
