# ------------------------------------------------------------------------------
# hold_report.tcl
# Hold slack by clock pair and by macro
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set block [read_layout]
lassign [read_timing $block] mode corner

set report_file     [require_env HOLD_REPORT]
set expected_macros [expr {[info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) ne "" ? $::env(CHECK_MACROS) : 25}]

# Enough for every endpoint of the design in one group.
set all_paths 1000000

proc path_summary {arguments} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
    if {![llength $ends]} {
        return {}
    }
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [lindex $worst 0]} {
            set worst [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
        }
    }
    set failing {}
    foreach end [find_timing_paths -path_delay min -group_path_count $::all_paths -endpoint_path_count 1 \
                     -slack_max 0 {*}$arguments] {
        if {[get_property $end slack] < 0} {
            dict set failing [get_full_name [get_property $end endpoint]] 1
        }
    }
    list {*}$worst [dict size $failing]
}

set report [open $report_file w]
puts $report "Hold slack, mode $mode, corner $corner"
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

puts $report [format "%-10s %-10s %12s %10s  %s" launch capture worst_ps violations worst_endpoint]
foreach launch [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach capture [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set summary [path_summary [list -from [get_clocks $launch] -to [get_clocks $capture]]]
        if {![llength $summary]} {
            puts $report [format "%-10s %-10s %12s %10s" $launch $capture "no path" -]
            continue
        }
        lassign $summary worst endpoint count
        record $worst $count
        puts $report [format "%-10s %-10s %12.1f %10d  %s" $launch $capture $worst $count $endpoint]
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

puts $report [format "%-44s %-20s %6s %12s %10s  %s" macro master pins worst_ps violations worst_pin]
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
        puts $report [format "%-44s %-20s %6d %12s %10s" $name $master [llength $data_inputs] "no path" -]
        continue
    }
    lassign $summary worst endpoint count
    record $worst $count
    puts $report [format "%-44s %-20s %6d %12.1f %10d  %s" $name $master [llength $data_inputs] $worst $count \
        [lindex [split $endpoint /] end]]
}
close $report
note "report $report_file, [llength $macros] macros with $macro_pins data input pins"

if {$worst_slack eq ""} {
    abort "no hold path found in mode $mode at $corner"
}
judge [expr {!$violations}] hold_${mode}_${corner} [format "%.1fps" $worst_slack] \
    [format "hold in %s at %s: %d violations by clock pair and macro, worst slack %.1f ps" $mode $corner $violations $worst_slack]

finish hold_report
