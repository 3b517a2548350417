# ------------------------------------------------------------------------------
# clock_tree.tcl
# Clock tree tracing, macro leaves and latency report
# ------------------------------------------------------------------------------

proc is_clock_repeater {inst} {
    regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]
}

# Net at the head of a tree: the first net upwards whose driver is no
# repeater, such as a clock mux or a port.
proc clock_root_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    set inst [$driver getInst]
    if {![is_clock_repeater $inst]} {
        return $net
    }
    clock_root_net [[repeater_input $inst] getNet]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A macro clock pin joins the parent of the leaf that clocks most registers of
# its own wrapper on the same tree, through a strong buffer next to the pin,
# so that the macro sees about the latency of its registers.
proc hang_on_leaf {macro_pin root_net} {
    set block  [ord::get_db_block]
    set macro  [$macro_pin getInst]
    set prefix [string range [$macro getName] 0 [string last . [$macro getName]]]
    set counts {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set leaf [$clock_pin getNet]
        if {[[clock_root_net $leaf] getName] ne [$root_net getName]} continue
        dict incr counts [$leaf getName]
    }
    if {![dict size $counts]} {
        error "clock tree: no register of [$macro getName] on [$root_net getName]"
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set leaf      [$block findNet $leaf_name]
    set driver    [[$leaf getFirstOutput] getInst]
    set parent    $root_net
    set master    [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    if {[is_clock_repeater $driver]} {
        set parent [[repeater_input $driver] getNet]
    }

    set name   clock_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]_[[$macro_pin getMTerm] getName]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [$macro_pin getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {max(0, $x - 3 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    [repeater_input $buffer] connect $parent
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $macro_pin connect $net
    return $buffer
}

# Latency of every register clock pin, rising and falling edge alike, as the
# late arrival at the slow corner and the early one at the fast corner, less
# the edge's own time. Macro clock pins, which the timer does not always take
# for register clock pins, are found by their names and counted apart. The
# divider stands at the root on purpose and is not counted.
proc report_clock_latency_spread {file {skip {^u_clock_reset\.divider}}} {
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
                lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set report [open $file w]
    puts $report [format "%-10s %-9s %7s %8s %8s %8s %8s %8s" clock sinks count late_min late_mean late_max skew early_skew]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
        set sinks(registers) {}
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                set inst [get_property $pin instance]
                if {[string match fake* [get_property $inst ref_name]]} continue
                if {[regexp $skip [get_full_name $inst]]} continue
                lappend sinks(registers) [list $pin $edge]
            }
        }
        set sinks(macros) {}
        foreach pin $macro_pins {
            if {$name in [lmap item [get_property $pin clocks] { get_name $item }]} {
                lappend sinks(macros) [list $pin rise]
            }
        }
        foreach kind {registers macros} {
            set late  {}
            set early {}
            set names {}
            foreach entry $sinks($kind) {
                lassign $entry pin edge
                set offset [expr {$edge eq "rise" ? $rise : $fall}]
                set max [get_property $pin arrival_max_$edge]
                set min [get_property $pin arrival_min_$edge]
                if {$max eq "" || $min eq ""} continue
                lappend late  [expr {$max - $offset}]
                lappend early [expr {$min - $offset}]
                lappend names [get_full_name $pin]
            }
            if {![llength $late]} continue
            set late_min [tcl::mathfunc::min {*}$late]
            set late_max [tcl::mathfunc::max {*}$late]
            set mean     [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
            set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
            puts $report [format "%-10s %-9s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $late] \
                $late_min $mean $late_max [expr {$late_max - $late_min}] $early_skew]
            puts $report "    earliest [lindex $names [lsearch -real $late $late_min]]"
            puts $report "    latest   [lindex $names [lsearch -real $late $late_max]]"
        }
    }
    close $report
}

# Mean late latency of the rising-edge registers of a clock.
proc mean_late_latency {clock} {
    set clock [get_clocks $clock]
    set rise  [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sum   0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[regexp {^u_clock_reset\.divider} [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival - $rise}]
        incr count
    }
    expr {$sum / $count}
}

# Mean late latency of the rising-edge registers under an instance prefix,
# read from one scene's arrivals.
proc mean_scene_latency {clock scene prefix} {
    set head  "([get_name [get_clocks $clock]] ^) r "
    set sum   0.0
    set count 0
    set seen  0
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        if {[string first $prefix [get_full_name $pin]] == 0} {
            lappend pins $pin
        }
    }
    set stride [expr {max(1, [llength $pins] / 300)}]
    foreach pin $pins {
        if {[incr seen] % $stride} continue
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        set sum [expr {$sum + $late}]
        incr count
    }
    expr {$sum / $count}
}

# Shift mode as a second mode of the session, by default at both corners,
# else in the scenes and corners given. Its scenes
# come before its constraints, so that the port budgets find the tree's
# arrivals. The timer would trace clk_scan through the divider into the
# clk_cfg mux, whose functional input test_mode blocks in this mode, so those
# arcs are cut here.
proc read_shift_mode {{scenes {shift_slow slow shift_fast fast}}} {
    global corner_libs
    set cfg_mux [clock_mux cfg]
    set_mode shift
    foreach {scene corner} $scenes {
        define_scene $scene -mode shift -liberty $corner_libs($corner)
    }
    read_sdc -mode shift constraints/gmp_port_shift.sdc
    set mux [get_cells [$cfg_mux getName]]
    foreach iterm [$cfg_mux getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]
            && [string match u_clock_reset._* [[$driver getInst] getName]]} {
            set_disable_timing -from [[$iterm getMTerm] getName] -to Y $mux
        }
    }
    set_propagated_clock [all_clocks]
    set_mode func
}

# A root's clock mux (tx, rx or cfg): the one cell of its wrapper beside the
# select inverter.
proc clock_mux {root} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_clock_reset.u_clock_mux_$root.* [$inst getName]]
            && ![string match INV* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "clock tree: no mux for $root"
}
