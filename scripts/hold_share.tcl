# ------------------------------------------------------------------------------
# hold_share.tcl
# Hold buffers and delay cells over standard-cell area
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set block [read_layout]

# Delay cells count wherever they stand, since synthesis and setup repair never
# choose them. Buffers count when hold repair named them. Macros, taps, fill
# and decap are in neither part of the share.
set delay_masters {^HB[0-9]+x}
set hold_names    [expr {[info exists ::env(HOLD_CELL_NAMES)] ? $::env(HOLD_CELL_NAMES) : {^hold[0-9_]}}]
set share_limit   7.0

set cell_area  0.0
set delay_area 0.0
set hold_area  0.0
set delay_count 0
set hold_count  0
foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    set area [um2 $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $delay_masters [[$inst getMaster] getName]]} {
        set delay_area [expr {$delay_area + $area}]
        incr delay_count
    } elseif {[regexp $hold_names [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0} {
    abort "no standard cells in the layout"
}

set share [expr {100 * ($delay_area + $hold_area) / $cell_area}]
note [format "standard cells %.1f um2, delay cells %d (%.1f um2), hold repair buffers %d named %s (%.1f um2)" \
    $cell_area $delay_count $delay_area $hold_count $hold_names $hold_area]
judge [expr {$share <= $share_limit}] hold_buffer_share [format "%.2f%%" $share] \
    [format "hold buffers and delay cells %.2f%% of standard-cell area (at most %.0f%%)" $share $share_limit]

finish hold_share
