# ------------------------------------------------------------------------------
# eco_apply.tcl
# Functional patch placed and routed on the released layout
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
read_db $::env(ECO_BASE_DB)
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc -mode func constraints/gmp_port_func.sdc
set_propagated_clock [all_clocks]
read_shift_mode

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names of the netlist carry bare brackets; the database keeps them escaped.
proc odb_name {name} {
    string map {"\[" "\\\[" "\]" "\\\]"} $name
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set new_cells     {}
set new_registers {}
set touched_nets  {}
set removed       {}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] [odb_name $name]
}

# A new register is the scan twin of the synthesized flop, so that it joins
# a chain like every other register.
proc eco_register {name master peer args} {
    global db new_registers new_cells peer_of
    regsub {^DFF([HL])QN} $master {SDF\1} twin
    set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $twin] [odb_name $name]]
    foreach {pin net} $args {
        [$inst findITerm $pin] connect [find_net $net]
    }
    [$inst findITerm SE] connect [find_net scan_en]
    set peer_of($inst) [find_inst $peer]
    lappend new_registers $inst
    lappend new_cells $inst
}

proc eco_cell {name master args} {
    global db new_cells touched_nets
    set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] [odb_name $name]]
    foreach {pin net} $args {
        set net [find_net $net]
        [$inst findITerm $pin] connect $net
        lappend touched_nets [$net getName]
    }
    lappend new_cells $inst
}

proc eco_connect {name pin net} {
    global touched_nets
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched_nets [$old getName]
        $iterm disconnect
    }
    set net [find_net $net]
    $iterm connect $net
    lappend touched_nets [$net getName]
}

proc eco_port {name net} {
    error "eco: output port $name changes, which the patch does not allow"
}

proc eco_remove {name} {
    global removed
    lappend removed [find_inst $name]
}

# Fill comes back after routing.
remove_fillers

foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
}

global_route -start_incremental

source $::env(ECO_EDITS)

# Dead gates go with the nets that only they used.
set removed_count [llength $removed]
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets [$net getName]
        }
    }
    odb::dbInst_destroy $inst
}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells and registers added, $removed_count removed"

# ------------------------------------------------------------------------------
# Placement near the connections
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets; cells
# reached only through other new cells follow in later passes. Wide nets
# (clock, scan enable) say nothing about the place.
proc neighbour_centre {inst placed_name wide} {
    upvar $placed_name placed
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set others [$net getITerms]
        if {[llength $others] > 40} {
            if {!$wide || [$net getFirstOutput] eq "NULL"} continue
            set others [list [$net getFirstOutput]]
        }
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![info exists placed($neighbour)]} continue
            lassign $placed($neighbour) x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED COVER}} {
        set placed($inst) [$inst getLocation]
    }
}
# A cell whose nets are all wide goes to their drivers, in the last passes.
set waiting $new_cells
for {set pass 0} {$pass < 12 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst placed [expr {$pass >= 8}]]
        if {![llength $centre]} {
            lappend later $inst
            continue
        }
        set placed($inst) $centre
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "eco: [llength $waiting] new cells have no placed neighbour: [join [lmap inst $waiting { $inst getName }] {, }]"
}
foreach inst $new_cells {
    $inst setLocation {*}$placed($inst)
    $inst setPlacementStatus PLACED
}

# Every other cell is locked while the new ones are placed and repaired, and
# placed again after, so that only new cells move.
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && $status([$inst getName]) eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Clock and scan of the new registers
# ------------------------------------------------------------------------------

proc clock_root {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return port:[$net getName]
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
        return [clock_root [[$inst findITerm $input] getNet]]
    }
    return [$inst getName]
}

# Scan flops of the routed design by clock root
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || $inst in $new_registers} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops_of($root) $inst
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Chain of every scan flop, walked from its scan input through buffers and
# lockup latches
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $found
}

set chain_count 0
foreach bterm [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![string match scan_in* $bterm]} continue
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set inst [lindex $loads 0]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
            set chain_of($inst) $chain_count
            incr length
        }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    set chain_length($chain_count) $length
    incr chain_count
}

# Chain targets: the scan flops of the patched design shared so that chain
# lengths differ by one at most, the longest chains taking the extra flop.
set total [llength $new_registers]
foreach chain [array names chain_length] {
    incr total $chain_length($chain)
}
set order [lsort -integer -decreasing -command {apply {{a b} {
    expr {$::chain_length($a) - $::chain_length($b)}
}}} [array names chain_length]]
set rank 0
foreach chain $order {
    set quota($chain) [expr {$total / $chain_count + ($rank < $total % $chain_count) - $chain_length($chain)}]
    incr rank
}
puts "eco: chain lengths [lmap chain [lsort -integer [array names chain_length]] { set chain_length($chain) }],\
    room [lmap chain [lsort -integer [array names quota]] { set quota($chain) }]"

# Each new register takes the leaf clock net of the nearest flop of its
# domain. It enters a chain just ahead of the nearest rising flop of its
# domain whose chain still has room: it takes that flop's scan input, and its
# output becomes the flop's scan input.
set taken {}
foreach inst $new_registers {
    set root [clock_root [[$peer_of($inst) findITerm CLK] getNet]]
    set nearest NULL
    set best    NULL
    foreach flop $flops_of($root) {
        if {$nearest eq "NULL" || [distance $inst $flop] < [distance $inst $nearest]} {
            set nearest $flop
        }
        if {$flop in $taken || ![info exists chain_of($flop)] || $quota($chain_of($flop)) <= 0} continue
        if {$best eq "NULL" || [distance $inst $flop] < [distance $inst $best]} {
            set best $flop
        }
    }
    if {$best eq "NULL"} {
        error "eco: no flop of clock $root with chain room for [$inst getName]"
    }
    lappend taken $best
    incr quota($chain_of($best)) -1
    set leaf [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    set scan_input [[$best findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_input
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend touched_nets [$leaf getName] [$scan_input getName] [[[$inst findITerm QN] getNet] getName]
    puts "eco: [$inst getName] on [$leaf getName], ahead of [$best getName] in chain $chain_of($best)\
        at [expr {[distance $inst $best] / double($dbu)}] um"
}

global_connect

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The patch comes from synthesis at its smallest sizes. Its nets get the
# release's repair, then the new cells are legalized again with the rest
# locked.
set setup_margin 20.0
set hold_margin  15.0

# Repair may size and buffer the patch, never a cell of the release.
set release_cells [get_cells -quiet [lmap inst [$block getInsts] {
    expr {$inst in $new_cells ? [continue] : [$inst getName]}
}]]
set_dont_touch $release_cells

estimate_parasitics -placement
report_stage_slacks $flow_dir/eco_slack_before.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

unset_dont_touch $release_cells

# Repair also removes some of the patch's buffers, so the new cells are
# listed again by name.
set before    [llength $new_cells]
set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists status([$inst getName])]} {
        lappend new_cells $inst
    }
}
puts "eco: [llength $new_cells] new cells after repair, [expr {[llength $new_cells] - $before}] from repair"
detailed_placement
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])] && $status([$inst getName]) eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
estimate_parasitics -placement
report_stage_slacks $flow_dir/eco_slack.rpt
write_db $flow_dir/eco_placed.odb
write_def $flow_dir/placed.def

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Every net of a new cell, and every net whose pins changed, is routed again.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets [$net getName]
        }
    }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental

detailed_route -output_drc $flow_dir/route_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer    M7 \
               -verbose 1

write_db $flow_dir/7_route.odb
