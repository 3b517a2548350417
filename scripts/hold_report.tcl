# ------------------------------------------------------------------------------
# hold_report.tcl
# Hold slack by clock pair and by macro
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set block [read_layout]
lassign [read_timing $block] mode corner

set report_file     [require_env HOLD_REPORT]
set expected_macros [expr {[info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) ne "" ? $::env(CHECK_MACROS) : 25}]

# Enough for every endpoint of the design in one group. Endpoints closer
# than the margin to a miss are counted apart.
set all_paths   1000000
set near_margin 10.0

# Worst path of a group and its endpoints under the margin and below zero:
# {slack startpoint endpoint near failing}, or nothing without a path.
proc path_summary {arguments} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
    if {![llength $ends]} {
        return {}
    }
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [lindex $worst 0]} {
            set worst [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    set near    {}
    set failing {}
    foreach end [find_timing_paths -path_delay min -group_path_count $::all_paths -endpoint_path_count 1 \
                     -slack_max $::near_margin {*}$arguments] {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[get_property $end slack] < $::near_margin} {
            dict set near $endpoint 1
        }
        if {[get_property $end slack] < 0} {
            dict set failing $endpoint 1
        }
    }
    list {*}$worst [dict size $near] [dict size $failing]
}

set report [open $report_file w]
puts $report "Hold slack, mode $mode, corner $corner"
puts $report "Endpoints counted under $near_margin ps and below 0 ps"
puts $report ""
set violations 0
set worst_slack {}

proc record {worst count} {
    global violations worst_slack
    incr violations $count
    if {$worst_slack eq "" || $worst < $worst_slack} {
        set worst_slack $worst
    }
}

# ------------------------------------------------------------------------------
# Clock pairs
# ------------------------------------------------------------------------------

puts $report [format "%-9s %-9s %9s %6s %6s  %s" launch capture worst_ps <10ps <0ps "startpoint -> endpoint"]
foreach launch [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach capture [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set summary [path_summary [list -from [get_clocks $launch] -to [get_clocks $capture]]]
        if {![llength $summary]} {
            puts $report [format "%-9s %-9s %9s %6s %6s" $launch $capture "no path" - -]
            continue
        }
        lassign $summary worst start end near count
        record $worst $count
        puts $report [format "%-9s %-9s %9.1f %6d %6d  %s -> %s" $launch $capture $worst $near $count $start $end]
    }
}
puts $report ""

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] [[$inst getMaster] getName]]
    }
}
if {[llength $macros] != $expected_macros} {
    abort "macros found [llength $macros], expected $expected_macros"
}

puts $report [format "%-44s %-18s %5s %9s %6s %6s  %s" macro master pins worst_ps <10ps <0ps "startpoint -> pin"]
set macro_pins 0
foreach entry [lsort -dictionary -index 0 $macros] {
    lassign $entry name master
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if {![llength $cell]} {
        set cell [get_cells -quiet $name]
    }
    if {![llength $cell]} {
        abort "macro $name not found by the timer"
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set data_inputs {}
    foreach pin $inputs {
        if {![sta::is_clock $pin]} {
            lappend data_inputs $pin
        }
    }
    incr macro_pins [llength $data_inputs]
    set summary [path_summary [list -to $data_inputs]]
    if {![llength $summary]} {
        puts $report [format "%-44s %-18s %5d %9s %6s %6s" $name $master [llength $data_inputs] "no path" - -]
        continue
    }
    lassign $summary worst start end near count
    record $worst $count
    puts $report [format "%-44s %-18s %5d %9.1f %6d %6d  %s -> %s" $name $master [llength $data_inputs] $worst \
        $near $count $start [lindex [split $end /] end]]
}
close $report
note "report $report_file, [llength $macros] macros with $macro_pins data input pins"

if {$worst_slack eq ""} {
    abort "no hold path found in mode $mode at $corner"
}
judge [expr {!$violations}] hold_${mode}_${corner} [format "%.1fps" $worst_slack] \
    [format "hold in %s at %s: %d violations by clock pair and macro, worst slack %.1f ps" $mode $corner $violations $worst_slack]

finish hold_report
