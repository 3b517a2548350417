# ------------------------------------------------------------------------------
# metal_route.tcl
# Routing of the changed nets of a metal-only fix, every other wire held
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

# A scratch design read from the edited DEF: every routed net that the change
# leaves alone becomes a special net with its shapes as special wires, which
# the router keeps as they are and routes around. Only the changed nets, whose
# wires the edit removed, are routed. Their wiring goes back into the edited
# DEF afterwards; this design is not kept.
foreach lef $lef_files {
    read_lef $lef
}
read_def $flow_dir/9_metal_edit.def

set block [ord::get_db_block]

set changed {}
set stream [open $::env(METAL_NETS)]
while {[gets $stream name] >= 0} {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $stream

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
set held     0
set shapes   0
set found    0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed [string map {"\\" ""} $name]]} {
        incr found
        if {[$net getWire] ne "NULL"} {
            error "metal route: changed net $name still has a wire"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
if {$found != [dict size $changed]} {
    error "metal route: $found of [dict size $changed] changed nets found in the design"
}
puts "metal route: $held nets held with $shapes shapes, $found nets to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The flow's layers: signals on M2 to M7, reaching the M1 pins by vias.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $flow_dir/metal_route_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer    M7 \
               -verbose 1

write_def $flow_dir/metal_route_scratch.def
