# ------------------------------------------------------------------------------
# clock_tree.tcl
# Skew, insertion delay and slew of each clock tree
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set block [read_layout]
lassign [read_timing $block] mode corner

# Latency and skew are the tree's own, without the derates that the
# constraints set for timing.
unset_timing_derate

# Skew and insertion are judged at SS and shown at the other corners. Slew is
# judged at every corner.
set skew_limit       60.0
set insertion_limits {clk_cfg 450.0 * 380.0}
set judged_corner    ss

set domains [expr {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) ne ""
                   ? $::env(CHECK_CLOCKS) : [dict get {func {clk_tx clk_rx clk_cfg} shift {clk_scan}} $mode]}]

if {!$::clock_tree_built} {
    judge 0 clock_tree_${mode} "none" "clock tree built in mode $mode: a clock net still drives over $untreed_fanout sinks"
    finish clock_tree
}

# ------------------------------------------------------------------------------
# Latency of a sink
# ------------------------------------------------------------------------------

# Late arrival of the sink's active edge, less the time of the source edge
# that launched it.
proc sink_latency {pin clock source_edge} {
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$source_edge eq "^" ? 0 : 1}]]]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "([get_name $clock] $source_edge)"
    set latency {}
    foreach line [split $text "\n"] {
        if {[string first $head $line] != 0} continue
        if {![regexp {r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            abort "arrival line not understood at [get_full_name $pin]: $line"
        }
        foreach late [list $rise_late $fall_late] {
            if {[string is double -strict $late]} {
                lappend latency [expr {$late - $edge_time}]
            }
        }
    }
    if {![llength $latency]} {
        return {}
    }
    tcl::mathfunc::max {*}$latency
}

# Dividers start a clock of their own and stand at its root, so they are no
# sinks of the tree that clocks them. Scan flops, latches and macros never
# drive a clock.
proc is_register {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return 1
        }
    }
    return 0
}

proc makes_clock {cell depth} {
    if {[regexp {^(SDF|DLL|DHL)} [get_property $cell ref_name]] || [get_property [get_property $cell liberty_cell] is_memory]} {
        return 0
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            return 1
        }
        if {$depth == 0} continue
        set net [get_nets -quiet -of_objects $output]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set next [get_cells -of_objects $load]
            if {![is_register $next] && [makes_clock $next [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Skew and insertion delay
# ------------------------------------------------------------------------------

set all_sinks {}
foreach name $domains {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        abort "clock $name is not defined in mode $mode"
    }

    # Registers, latches and macros; clock gates pass the clock on.
    set latencies {}
    foreach {source_edge option} {^ -rise_clock v -fall_clock} {
        foreach pin [all_registers $option $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^ICG} [get_property $cell ref_name]]} continue
            if {[makes_clock $cell 3]} {
                note "$name: [get_full_name $cell] drives a clock and is no sink"
                continue
            }
            set latency [sink_latency $pin $clock $source_edge]
            if {$latency eq ""} {
                abort "no arrival of $name at [get_full_name $pin]"
            }
            dict lappend latencies [get_full_name $pin] $latency
            lappend all_sinks $pin
        }
    }
    if {![dict size $latencies]} {
        abort "clock $name reaches no register in mode $mode"
    }

    set earliest {}
    set latest   {}
    dict for {pin values} $latencies {
        set value [tcl::mathfunc::max {*}$values]
        if {$earliest eq "" || $value < [lindex $earliest 1]} {
            set earliest [list $pin $value]
        }
        if {$latest eq "" || $value > [lindex $latest 1]} {
            set latest [list $pin $value]
        }
    }
    set insertion [lindex $latest 1]
    set skew      [expr {$insertion - [lindex $earliest 1]}]
    set insertion_limit [dict get $insertion_limits [expr {[dict exists $insertion_limits $name] ? $name : "*"}]]
    set where [format "%s, %d sinks, earliest %s, latest %s" $corner [dict size $latencies] [lindex $earliest 0] [lindex $latest 0]]

    if {$corner eq $judged_corner} {
        judge [expr {$skew <= $skew_limit}] skew_$name [format "%.1fps" $skew] \
            [format "skew of %s %.1f ps at %s (at most %.0f)" $name $skew $where $skew_limit]
        judge [expr {$insertion <= $insertion_limit}] insertion_$name [format "%.1fps" $insertion] \
            [format "insertion delay of %s %.1f ps at %s (at most %.0f)" $name $insertion $corner $insertion_limit]
    } else {
        note [format "skew of %s %.1f ps, insertion delay %.1f ps at %s" $name $skew $insertion $where]
    }
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# The pins of each tree, walked back from its sinks: every pin on a clock net,
# and the clock inputs of the cells that drive one.
set tree_nets {}
set pending $all_sinks
set tree_pins {}
while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [dict exists $tree_nets [get_full_name $net]]} continue
    dict set tree_nets [get_full_name $net] 1
    foreach other [get_pins -quiet -of_objects $net] {
        lappend tree_pins $other
        if {[get_property $other direction] ne "output"} continue
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $other] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                lappend pending $input
            }
        }
    }
}

# The constraints' limit on clock paths, or else each cell library's own.
set sdc_text [read [set channel [open [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""
                                            ? $::env(CHECK_SDC) : "constraints/gmp_port_$mode.sdc"}]]]]
close $channel
set clock_path_limit {}
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line]} {
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> clock_path_limit]} {
            abort "clock path slew limit not understood: $line"
        }
    }
}
if {$clock_path_limit eq ""} {
    note "the constraints set no set_max_transition -clock_path, so clock slews are held to the Liberty limits"
}

proc library_limit {library} {
    global library_limits
    set name [get_name $library]
    if {[info exists library_limits($name)]} {
        return $library_limits($name)
    }
    set file [get_property $library filename]
    set channel [open $file]
    if {[file extension $file] eq ".gz"} {
        zlib push gunzip $channel
    }
    set unit  {}
    set limit {}
    for {set count 0} {$count < 400 && [gets $channel line] >= 0} {incr count} {
        regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> unit
        regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> limit
    }
    close $channel
    if {$unit eq "" || $limit eq ""} {
        abort "no time unit or default_max_transition in $file"
    }
    set library_limits($name) [expr {$unit eq "ns" ? 1000.0 * $limit : $limit}]
}

if {![llength $tree_pins]} {
    abort "no clock tree pins found in $mode"
}
set worst     {}
set over      0
foreach pin [lsort -unique $tree_pins] {
    set slew [get_property $pin slew_max]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} continue
    if {$clock_path_limit ne ""} {
        set limit $clock_path_limit
    } else {
        set limit [library_limit [get_property [get_property $cell liberty_cell] library]]
    }
    if {$slew > $limit} {
        incr over
    }
    if {$worst eq "" || $slew - $limit > [lindex $worst 0]} {
        set worst [list [expr {$slew - $limit}] [get_full_name $pin] $slew $limit]
    }
}
lassign $worst margin pin slew limit
judge [expr {!$over}] clock_slew_${mode}_${corner} [format "%.1fps" $slew] \
    [format "clock tree pins over the slew limit: %d of %d in %s at %s; closest to the limit %s, %.1f ps against %.0f" \
        $over [llength [lsort -unique $tree_pins]] $mode $corner $pin $slew $limit]

finish clock_tree
