# ------------------------------------------------------------------------------
# vt_share.tcl
# SLVT cells as a share of all cells
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set block [read_layout]

# Flavour by the kit's name suffix. Macros, taps, fill and decap are left out.
set share_limit 35.0

set counts [dict create L 0 R 0 SL 0]
set areas  [dict create L 0.0 R 0.0 SL 0.0]
set strangers {}
foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        lappend strangers $master
        continue
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + [um2 $inst]}]
}
if {[llength $strangers]} {
    abort "cells of no known threshold flavour: [llength $strangers], such as [lsort -unique [lrange $strangers 0 20]]"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
    abort "no standard cells in the layout"
}
set area [tcl::mathop::+ {*}[dict values $areas]]

foreach flavour {L R SL} {
    note [format "%-2s %7d cells %6.2f%%  %9.1f um2 %6.2f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
        [expr {100 * [dict get $areas $flavour] / $area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
judge [expr {$share <= $share_limit}] slvt_share [format "%.2f%%" $share] \
    [format "SLVT cells %.2f%% of %d cells (at most %.0f%%)" $share $cells $share_limit]

finish vt_share
