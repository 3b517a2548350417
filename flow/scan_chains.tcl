# ------------------------------------------------------------------------------
# scan_chains.tcl
# Scan chains stitched by location with lockup latches
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc driver_of {net} {
    $net getFirstOutput
}

proc is_repeater {master} {
    regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

# Clock root of a register: the first cell behind its clock pin that is not a
# buffer, an inverter or a clock gate, or the port itself.
proc clock_root {net} {
    global clock_roots
    set key [$net getName]
    if {[info exists clock_roots($key)]} {
        return $clock_roots($key)
    }
    set root port:$key
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } elseif {[regexp {^ICG} [$master getName]]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } else {
            set root [$inst getName]
        }
    }
    set clock_roots($key) $root
    return $root
}

# Register that feeds a data pin through repeaters alone, if any.
proc data_source {net depth} {
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return $inst
    }
    if {$depth > 0 && [is_repeater [$inst getMaster]]} {
        return [data_source [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
    lassign [$inst getLocation] x y
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    set edge   [expr {$edge eq "H" ? "rise" : "fall"}]
    set flop_domain($inst) $domain
    lappend flops [list $inst $x $y $edge $domain]
}

# First stages of synchronizers: fed straight from a register of another
# clock. No segment may end on one, or the stage would feed a second register.
foreach entry $flops {
    lassign $entry inst x y edge domain
    set source [data_source [[$inst findITerm D] getNet] 2]
    set first_stage($inst) 0
    if {$source ne "NULL" && [$source findITerm CLK] ne "NULL"} {
        set first_stage($inst) [expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}]
    }

    # The wrappers' first stages count whatever logic lies before them.
    if {[regexp {\.stage\\?\[0\\?\]} [$inst getName]]} {
        set first_stage($inst) 1
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Chains take equal counts of flops in vertical strips, west to east. Scan
# ports are taken in the same order along the south edge.
set flops     [lsort -integer -index 1 $flops]
set count     [llength $flops]
set per_chain [expr {$count / $scan_chains}]
set extra     [expr {$count % $scan_chains}]

proc ports_by_x {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lassign [$bterm getFirstPinLocation] ok x y
            lappend found [list $bterm $x]
        }
    }
    lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }
}
set scan_inputs  [ports_by_x scan_in*]
set scan_outputs [ports_by_x scan_out*]

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm [expr {[[$inst getMaster] findMTerm QN] ne "NULL" ? "QN" : "Q"}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
        $iterm connect $net
    }
    return $net
}

# Segments run through falling-edge flops first, then rising-edge ones: a
# falling flop after a rising one of the same clock would take its new value.
set domain_order {}
foreach entry $flops {
    set domain [lindex $entry 4]
    if {$domain ni $domain_order} {
        lappend domain_order $domain
    }
}
set domain_order [lsort $domain_order]

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$per_chain + ($chain < $extra)}]
    set chain_members($chain) [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
}

# A chain whose flops of one clock and edge are all first stages would end
# that segment on one. Such a chain trades one of them for the nearest other
# flop of that clock and edge in another chain, so lengths stay equal.
proc all_first {entries} {
    global first_stage
    foreach entry $entries {
        if {!$first_stage([lindex $entry 0])} {
            return 0
        }
    }
    return 1
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach edge {fall rise} {
        foreach domain $domain_order {
            set own [lsearch -all -inline -index 4 [lsearch -all -inline -index 3 $chain_members($chain) $edge] $domain]
            if {![llength $own] || ![all_first $own]} continue
            set lone  [lindex $own 0]
            set best  {}
            foreach other [array names chain_members] {
                if {$other == $chain} continue

                # A donor keeps at least one other flop of this clock and edge.
                set donor [lsearch -all -inline -index 4 [lsearch -all -inline -index 3 $chain_members($other) $edge] $domain]
                if {[llength $donor] - [llength [lmap item $donor { expr {$first_stage([lindex $item 0]) ? 1 : [continue]} }]] < 2} continue
                foreach entry $chain_members($other) {
                    if {[lindex $entry 3] ne $edge || [lindex $entry 4] ne $domain || $first_stage([lindex $entry 0])} continue
                    set distance [expr {abs([lindex $entry 1] - [lindex $lone 1]) + abs([lindex $entry 2] - [lindex $lone 2])}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $other $entry]
                    }
                }
            }
            if {![llength $best]} continue
            lassign $best distance other entry
            set chain_members($chain) [lreplace $chain_members($chain) [lsearch -exact $chain_members($chain) $lone] [lsearch -exact $chain_members($chain) $lone] $entry]
            set chain_members($other) [lreplace $chain_members($other) [lsearch -exact $chain_members($other) $entry] [lsearch -exact $chain_members($other) $entry] $lone]
        }
    }
}

set latches 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members $chain_members($chain)

    set segments {}
    set ascending 1
    foreach edge {fall rise} {
        foreach domain $domain_order {
            set segment {}
            foreach entry $members {
                if {[lindex $entry 3] eq $edge && [lindex $entry 4] eq $domain} {
                    lappend segment $entry
                }
            }
            if {![llength $segment]} continue
            set segment [lsort -integer -[expr {$ascending ? "increasing" : "decreasing"}] -index 2 $segment]
            set ascending [expr {!$ascending}]

            # Move a synchronizer's first stage off the end of the segment.
            for {set last [expr {[llength $segment] - 1}]; set k $last} {$k >= 0} {incr k -1} {
                if {!$first_stage([lindex $segment $k 0])} break
            }
            if {$k >= 0 && $k != $last} {
                set entry   [lindex $segment $k]
                set segment [linsert [lreplace $segment $k $k] end $entry]
            }
            lappend segments [list $edge $domain $segment]
        }
    }

    # Stitch, with a lockup latch where two segments of one edge meet on
    # different clock roots. The latch holds the launching flop's value for
    # the half period that the other tree may arrive late.
    set previous_net  [port_net [lindex $scan_inputs $chain]]
    set previous_edge ""
    set previous_root ""
    set previous_clock NULL
    set previous_flop NULL
    set length 0
    foreach segment $segments {
        lassign $segment edge domain entries
        if {$previous_edge eq $edge && $previous_root ne $domain} {
            set master  [expr {$edge eq "rise" ? $lockup_rising : $lockup_falling}]
            set latch   [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] scan_lockup_${chain}_[incr latches]]
            lassign [$previous_flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
            [$latch findITerm Q] connect $previous_net
        }
        foreach entry $entries {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $inst]
            set previous_flop $inst
            incr length
        }
        set previous_edge  $edge
        set previous_root  $domain
        set previous_clock [[$previous_flop findITerm CLK] getNet]
    }
    lappend lengths $length

    # The scan output's port buffer now takes the chain's end. A port that a
    # tie cell drove straight moves to the chain's end, and the tie goes.
    set port    [lindex $scan_outputs $chain]
    set out_net [port_net $port]
    set driver  [driver_of $out_net]
    if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
        [[$driver getInst] findITerm A] connect $previous_net
    } else {
        $port disconnect
        $port connect $previous_net
        if {$driver ne "NULL" && [llength [$out_net getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
        }
        if {![llength [$out_net getITerms]]} {
            odb::dbNet_destroy $out_net
        }
    }
}

global_connect

puts "scan chains: $scan_chains, $count flops, lengths [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], $latches lockup latches, domains: [join $domain_order {, }]"
