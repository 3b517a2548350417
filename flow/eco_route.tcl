# ------------------------------------------------------------------------------
# eco_route.tcl
# Room for the router's last knots on the routed design
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/7_route.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc -mode func constraints/gmp_port_func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Cells at the markers
# ------------------------------------------------------------------------------

# The router stops where a few cells crowd one spot. Every standard cell within
# eco_reach of a marker of its report gets padding and is legalized again, so
# that its neighbours move apart by a few sites.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reach   [expr {round($eco_reach * $dbu)}]
set markers {}
set report  [open $flow_dir/route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {bbox = \( *([\d.]+), *([\d.]+) *\) - \( *([\d.]+), *([\d.]+) *\)} $line -> x0 y0 x1 y1]} {
        lappend markers [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                              [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
}
close $report

# A clean route passes unchanged.
if {![llength $markers]} {
    puts "eco: the route has no markers"
    write_db $flow_dir/8_eco_route.odb
    exit
}

set crowded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [regexp {^TAPCELL} [$master getName]]} continue
    set box [$inst getBBox]
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend crowded $inst
            break
        }
    }
}
puts "eco: [llength $markers] markers, [llength $crowded] cells at them"

# ------------------------------------------------------------------------------
# Legalize and route again
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set locations($inst) [$inst getLocation]
}

global_route -start_incremental

set_placement_padding -instances [lmap inst $crowded { get_cells [$inst getName] }] \
    -left $eco_padding -right $eco_padding
detailed_placement

# The padded cells and the neighbours that they pushed aside lose the wires of
# all their nets. Supply nets keep their grid.
set moved 0
set nets  {}
foreach inst [$block getInsts] {
    if {[$inst getLocation] eq $locations($inst)} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $moved cells moved, [llength $nets] nets to route again"

global_route -end_incremental

detailed_route -output_drc $flow_dir/eco_route_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer    M7 \
               -verbose 1

write_db $flow_dir/8_eco_route.odb
