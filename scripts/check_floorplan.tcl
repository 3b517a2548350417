# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout against the floorplan and scan targets
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok what} {
    global failures
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

judge [expr {$scan_chains == 16}]                        "scan chain setting $scan_chains (target 16)"
judge [expr {[lindex [split $signal_layers -] end] eq "M7"}] "signal layers $signal_layers (top M7)"
judge [expr {$supply_pin_layer eq "M9"}]                 "supply pin layer $supply_pin_layer (M9)"
judge [expr {$channel_min_width >= 14.0}]                "least channel width $channel_min_width um (at least 14)"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# Core and die fixed at RTL freeze, corner to corner, to the database unit.
set frozen_core {2.16 2.16 268.596 154.98}
set frozen_die  {0.0 0.0 270.756 157.14}

proc outline_text {box} {
    format "(%.3f, %.3f) to (%.3f, %.3f) um" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc matches {box corners} {
    global dbu
    set exact 1
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] corner $corners {
        set exact [expr {$exact && $value == round($corner * $dbu)}]
    }
    return $exact
}

set core   [$block getCoreArea]
set die    [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
judge [matches $core $frozen_core] "core [outline_text $core] (frozen: [join $frozen_core {, }])"
judge [matches $die $frozen_die]   "die [outline_text $die] (frozen: [join $frozen_die {, }])"
judge [expr {abs($core_margin + $core_width - [lindex $frozen_core 2]) < 1e-6
             && abs($core_margin + $core_height - [lindex $frozen_core 3]) < 1e-6}] \
    "outline setting $core_width x $core_height um from $core_margin um"

# One region a slice, with a channel beside each of its macros.
set channels {}
set slices   0
foreach region [$block getRegions] {
    if {![regexp {^store_slice_\d+$} [$region getName]]} continue
    incr slices
    foreach box [$region getBoundaries] {
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set store_count [expr {$store_columns * $store_rows}]
judge [expr {$slices == $store_count / $store_macros_per_slice}] "store slice regions $slices (one a slice, [expr {$store_count / $store_macros_per_slice}])"
judge [expr {[llength $channels] == $store_count}] "store channels [llength $channels] (one a macro, $store_count)"

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Band: from the lowest store macro up. South part: below it.
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp $store_pattern [$inst getName]]} {
        set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
    }
}

set total_area    0.0
set channel_cells 0.0
set south_cells   0.0
set south_macros  0.0
set strangers     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set area   [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set total_area [expr {$total_area + $area}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$master isBlock]} {
        if {$cy < $band_bottom} {
            set south_macros [expr {$south_macros + $area}]
        }
    } elseif {[inside $cx $cy $channels]} {
        set channel_cells [expr {$channel_cells + $area}]
        # Members of the store group, by the name of a store unit or, for
        # cells that repair made, by a name of no unit at all; and taps.
        set name [$inst getName]
        set own [expr {[$inst getGroup] ne "NULL" && ![regexp {^u_} $name]}]
        foreach pattern $store_logic_patterns {
            set own [expr {$own || [regexp $pattern $name]}]
        }
        if {!$own && ![regexp {^TAPCELL} [$master getName]]} {
            lappend strangers $name
        }
    } elseif {$cy < $band_bottom} {
        set south_cells [expr {$south_cells + $area}]
    }
}

set core_area    [expr {$core_w * $core_h}]
set channel_area 0.0
foreach box $channels {
    lassign $box x0 y0 x1 y1
    set channel_area [expr {$channel_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set south_area [expr {$core_w * [um [expr {$band_bottom - [$core yMin]}]]}]

# The review's limit: a region over 80% after repair does not route.
set utilization [expr {100 * $total_area / $core_area}]
set channel_use [expr {$channel_area > 0 ? 100 * $channel_cells / $channel_area : 100}]
set south_use   [expr {100 * ($south_cells + $south_macros) / $south_area}]
judge [expr {$utilization <= 80}] [format "utilization %.1f%% of the core (at most 80 after repair)" $utilization]
judge [expr {$channel_use <= 80}] [format "store channels %.1f%% full (at most 80)" $channel_use]
judge [expr {$south_use <= 80}]   [format "south part %.1f%% full with its macros (at most 80)" $south_use]
judge [expr {![llength $strangers]}] "cells other than store logic in the channels: [llength $strangers] [lrange $strangers 0 4]"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                               [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge [expr {![llength $intruders]}] "cells in a macro's keep-out: [llength $intruders] [lrange $intruders 0 4]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set store {}
set state_rx {}
set state_tx {}
set context {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeregfile_128x64" && [regexp $store_pattern $name -> index]} {
        lappend store [list $index $inst]
    } elseif {$master eq "fakeregfile_128x64" && [regexp $context_pattern $name]} {
        lappend context $inst
    } elseif {$master eq "fakeram7_128x64" && [regexp $receive_state_pattern $name]} {
        lappend state_rx $inst
    } elseif {$master eq "fakeram7_128x64" && [regexp $transmit_state_pattern $name]} {
        lappend state_tx $inst
    }
}
judge [expr {[llength $store] == 20 && [llength $context] == 1 && [llength $state_rx] == 2 && [llength $state_tx] == 2}] \
    "macros found: store [llength $store], context [llength $context], receive state [llength $state_rx], transmit state [llength $state_tx]"

# Store: R0 (pins west), column m / 2 from west to east, even macros south.
set wrong {}
set previous -1
foreach entry [lsort -integer -index 0 $store] {
    lassign $entry index inst
    set box [$inst getBBox]
    set column_ok [expr {$index % 2 == 0 ? [$box xMin] > $previous : [$box xMin] == $previous}]
    set row_ok    [expr {$index % 2 == 0 ? [$box yMax] <= $band_bottom + [$box getDY] : [$box yMin] > $band_bottom}]
    if {[$inst getOrient] ne $store_orientation || !$column_ok || !$row_ok} {
        lappend wrong [$inst getName]
    }
    set previous [$box xMin]
}
judge [expr {![llength $wrong]}] "store macros in columns, pins west: [llength $wrong] misplaced [lrange $wrong 0 3]"
set north [[[lindex [lsort -integer -index 0 $store] end 1] getBBox] yMax]
judge [expr {[$core yMax] - $north < round($row_height * $dbu)}] "store band flush with the core's north edge"

# State pairs back to back, pins outward, receive west of centre and transmit east.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {pair side} [list $state_rx west $state_tx east] {
    set boxes [lsort -integer -index 0 [lmap inst $pair { list [[$inst getBBox] xMin] [$inst getOrient] [[$inst getBBox] xMax] }]]
    lassign [lindex $boxes 0] west_x west_orient west_end
    lassign [lindex $boxes 1] east_x east_orient
    set side_ok [expr {$side eq "west" ? $east_x < $centre : $west_x > $centre}]
    judge [expr {$west_orient eq "R0" && $east_orient eq "MY" && $west_end == $east_x && $side_ok}] \
        "$side state pair back to back ($west_orient, $east_orient) on the $side side"
}
set box [[lindex $context 0] getBBox]
judge [expr {[[lindex $context 0] getOrient] eq $context_orientation && abs(([$box xMin] + [$box xMax]) / 2 - $centre) < 10 * $dbu}] \
    "context macro $context_orientation in the middle"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} { return [list left [$box yMin] $layer] }
            if {[$box xMax] >= [$die xMax]} { return [list right [$box yMin] $layer] }
            if {[$box yMin] <= [$die yMin]} { return [list bottom [$box xMin] $layer] }
            if {[$box yMax] >= [$die yMax]} { return [list top [$box xMin] $layer] }
        }
    }
    return {none 0 none}
}

set misplaced {}
set high      {}
set corner    [expr {round($corner_length * $dbu)}]
set top_level [[[ord::get_db] getTech] findLayer M7]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [edge_of $bterm] edge place layer
    set want none
    foreach {side patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    if {$name in $corner_pins} {
        set ok [expr {($edge eq "bottom" || $edge eq "left") && $place <= $corner}]
    } elseif {$edge eq "left" || $edge eq "right"} {
        set ok [expr {$edge eq $want && $place < $band_bottom}]
    } else {
        set ok [expr {$edge eq $want}]
    }
    if {!$ok} {
        lappend misplaced "$name ($edge)"
    }
    set tech_layer [[ord::get_db] getTech]
    if {$layer eq "none" || [[$tech_layer findLayer $layer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend high $name
    }
}
judge [expr {![llength $misplaced]}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"
judge [expr {![llength $high]}]      "signal pins above M7: [llength $high] [lrange $high 0 4]"

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
judge [expr {[llength $supply_layers] && [lsort -unique $supply_layers] eq $supply_pin_layer}] \
    "supply pins on [lsort -unique $supply_layers] ($supply_pin_layer)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    $net getFirstOutput
}

proc clock_root {net} {
    global clock_roots
    set key [$net getName]
    if {![info exists clock_roots($key)]} {
        set driver [driver_of $net]
        set clock_roots($key) port:$key
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[is_repeater $inst]} {
                set clock_roots($key) [clock_root [[$inst findITerm A] getNet]]
            } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
                set clock_roots($key) [clock_root [[$inst findITerm CLK] getNet]]
            } else {
                set clock_roots($key) [$inst getName]
            }
        }
    }
    return $clock_roots($key)
}

# Scan loads of a net, through repeaters: scan inputs, lockup latches and ports.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            lappend found [list cell $inst]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A synchronizer's first stage takes a register of another clock straight.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"} {
            return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
        }
        if {![is_repeater $source]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chains  0
set lengths {}
set visited 0
set faults  {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set last_edge ""
    set last_root ""
    set latched 0
    set last_inst NULL
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "[$bterm getName]: [llength $loads] scan loads after [expr {$last_inst eq "NULL" ? "the port" : [$last_inst getName]}]"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set ended 1
            break
        }
        set master [[$object getMaster] getName]
        if {[regexp {^(DLL|DHL)} $master]} {
            if {[first_stage $last_inst]} {
                lappend faults "[$bterm getName]: synchronizer stage [$last_inst getName] before a latch"
            }
            set latched 1
            set net [output_of $object]
            continue
        }
        set edge [expr {[regexp {^SDFL} $master] ? "fall" : "rise"}]
        set root [clock_root [[$object findITerm CLK] getNet]]
        if {$last_edge eq "rise" && $edge eq "fall"} {
            lappend faults "[$bterm getName]: falling flop [$object getName] after a rising one"
        }
        if {$last_edge eq $edge && $last_root ne $root && !$latched} {
            lappend faults "[$bterm getName]: no lockup latch before [$object getName]"
        }
        set last_edge $edge
        set last_root $root
        set latched 0
        set last_inst $object
        set net [output_of $object]
        incr length
        incr visited
    }
    if {$ended && $last_inst ne "NULL" && [first_stage $last_inst]} {
        lappend faults "[$bterm getName]: ends on synchronizer stage [$last_inst getName]"
    }
    if {$ended} {
        incr chains
        lappend lengths $length
    }
}
judge [expr {$chains == $scan_chains}] "chains from scan_in to scan_out: $chains (target $scan_chains)"
judge [expr {$visited == $scan_flops}] "scan flops on the chains: $visited of $scan_flops"
judge [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chain lengths [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "none"}]"
judge [expr {![llength $faults]}] "chain order faults: [llength $faults] [lrange $faults 0 2]"

# Every scan enable pin hangs on scan_en, through buffers and pairs of
# inverters only.
proc enable_source {net inverted} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return [list [lmap bterm [$net getBTerms] { $bterm getName }] $inverted]
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
        set flip [regexp {INV} [[$inst getMaster] getName]]
        return [enable_source [[$inst findITerm A] getNet] [expr {$inverted ^ $flip}]]
    }
    return [list [$inst getName] $inverted]
}
set loose 0
set fanout 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [enable_source $net 0] ne {scan_en 0}} {
        incr loose
    } else {
        set fanout [expr {max($fanout, [llength [$net getITerms]])}]
    }
}
judge [expr {!$loose}] "scan enables not fed from scan_en through buffers: $loose"
judge [expr {$fanout <= 64}] "largest scan enable net: $fanout pins (buffered, at most 64)"

puts "$failures failed"
exit [expr {$failures > 0}]
