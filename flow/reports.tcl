# ------------------------------------------------------------------------------
# reports.tcl
# Slack and cell figures of a flow stage
# ------------------------------------------------------------------------------

# Worst setup and hold path end of each scene, with total negative slack.
proc report_stage_slacks {file} {
    set report [open $file w]
    puts $report [format "%-11s %10s %12s %10s" scene setup_wns setup_tns hold_wns]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set setup 1e6
        set total 0.0
        set hold  1e6
        foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
            set setup [expr {min($setup, [get_property $path_end slack])}]
        }
        foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -slack_max 0] {
            set total [expr {$total + [get_property $path_end slack]}]
        }
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
            set hold [expr {min($hold, [get_property $path_end slack])}]
        }
        puts $report [format "%-11s %10.1f %12.1f %10.1f" $scene $setup $total $hold]
    }
    close $report
}

# Standard cells, their area, and the share of hold buffers, delay cells and
# SLVT cells. Hold buffers are those that hold repair named; taps and fillers
# are left out.
proc report_stage_cells {file} {
    set cells     0
    set area      0.0
    set hold      0
    set hold_area 0.0
    set slvt      0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[regexp {^hold} [$inst getName]] || [regexp {^HB} [$master getName]]} {
            incr hold
            set hold_area [expr {$hold_area + $cell_area}]
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set report [open $file w]
    puts $report [format "cells %d  area %.1f um2  hold cells %d  hold area %.1f um2 (%.2f%%)  slvt %d (%.1f%%)" \
        $cells $area $hold $hold_area [expr {100 * $hold_area / $area}] $slvt [expr {100.0 * $slvt / $cells}]]
    close $report
}
