# ------------------------------------------------------------------------------
# metal_edit.tcl
# Netlist change of a metal-only fix applied to the routed database
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

read_db $::env(METAL_BASE_DB)

set block [ord::get_db_block]

# Cells before the change, by name, master and place
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set before [cell_state]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

source $::env(METAL_EDITS)

# Wires of every net whose pins changed go; the router lays them again.
set changed_nets {}
set stream [open $::env(METAL_NETS)]
while {[gets $stream name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet [metal_name $name]]
    if {$net eq "NULL"} {
        error "metal edit: no net $name"
    }
    lappend changed_nets $net
}
close $stream
set destroyed 0
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "metal edit: [llength $changed_nets] nets changed, $destroyed of them had wires"

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# No cell is added, removed, resized, moved or turned.
set after [cell_state]
if {[dict size $after] != [dict size $before]} {
    error "metal edit: [dict size $before] cells before the change, [dict size $after] after"
}
dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        error "metal edit: cell $name changed"
    }
}
puts "metal edit: [dict size $after] cells unchanged in master, place and orientation"

write_db  $flow_dir/9_metal_edit.odb
write_def $flow_dir/9_metal_edit.def
