# ------------------------------------------------------------------------------
# views.tcl
# Abstract and timing views of the routed block
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/typical_corner.tcl

set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set work_dir $flow_dir/views
file mkdir $view_dir $work_dir

set corner_names {slow "SS, 0.63 V, 100 C" typical "TT, 0.70 V, 25 C" fast "FF, 0.77 V, 0 C"}
set mode_names   {func "functional mode" shift "scan shift mode"}
if {![dict exists $mode_names $mode]} {
    error "views: mode $mode is neither func nor shift"
}

# The functional views keep the names of release 1.1, so that the chip's
# library lists still find them.
if {$mode eq "func"} {
    set library gmp_port_$corner
} else {
    set library gmp_port_shift_$corner
}

# One corner and mode a session: with several corners loaded, the fast view
# would take the slow clock-to-output and hide hold at the top.
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model is timed from the hand-off constraints without their driving
# cells. A driving cell on the clock port is counted into every arc of the
# model and makes hold at the top look better than flat timing. The top adds
# its own drivers.
set source [open $::env(VIEW_SDC)]
set lines  [split [read $source] \n]
close $source
set view_sdc $work_dir/view_${mode}_$corner.sdc
set output [open $view_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $output
read_sdc $view_sdc

# ------------------------------------------------------------------------------
# Ports that meet a macro
# ------------------------------------------------------------------------------

proc is_macro_pin {pin} {
    get_property [$pin instance] is_macro
}

set macro_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS} || [llength [get_clocks -quiet $name]]} continue
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -trace_arcs enabled]
    } else {
        set reached [get_fanin -to $port -startpoints_only -trace_arcs enabled]
    }
    foreach pin $reached {
        if {[get_property $pin is_port]} continue
        if {[is_macro_pin $pin]} {
            lappend macro_ports $name
            break
        }
    }
}
puts "ports whose arcs start or end at a macro pin: [llength $macro_ports]"

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

set model $work_dir/model_${mode}_$corner.lib
write_timing_model -library_name $library $model

# Every figure of the model that rests on the macros' typical-only view is
# named in its header.
set estimates [list \
    "The store and state macros (fakeregfile_128x64, fakeram7_128x64) have a" \
    "typical timing view only. It serves at this corner in [dict get $mode_names $mode] with a" \
    "derate of 0.90 early and 1.10 late, so every figure below that rests on it" \
    "is an estimate:" \
    "" \
    "  - the clock-tree path figures (min_clock_tree_path, max_clock_tree_path)," \
    "    because the trees also drive the macros' clock pins, whose load is taken" \
    "    from the typical view," \
    "  - the cell area, which includes the 25 macros," \
    "  - the arcs of every port whose paths start or end at a macro pin:"]
if {[llength $macro_ports]} {
    foreach name [lsort -dictionary $macro_ports] {
        lappend estimates "      $name"
    }
} else {
    lappend estimates "      none, since every port path ends or starts at a register."
}
lappend estimates "" "Every other figure comes from the kit's $corner corner libraries."

set input [open $model]
set body  [read $input]
close $input
set output [open $view_dir/$library.lib w]
puts $output "/*"
puts $output " * gmp_port timing view, corner $corner ([dict get $corner_names $corner]), [dict get $mode_names $mode]."
puts $output " * Written by flow/views.tcl from the routed database, its extracted"
puts $output " * parasitics and [file tail $::env(VIEW_SDC)] without set_driving_cell."
puts $output " *"
if {$mode eq "shift"} {
    puts $output " * The constraints hold test_mode and scan_en at 1 and clk_tx and clk_rx at 0,"
    puts $output " * so clk_scan is the only clock, every arc is timed on it, and those four pins"
    puts $output " * carry no arc. The chip must hold them at these values while the chains shift."
    puts $output " *"
}
foreach line $estimates {
    puts $output [string trimright " * $line"]
}
puts $output " */"
puts -nonewline $output $body
close $output

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$corner ne "slow" || $mode ne "func"} {
    exit
}

# Every layer in use is blocked over the whole block, so chip signals are
# routed around it and reach only the pins. M9 is opened below.
set written $work_dir/abstract.lef
write_abstract_lef -bloat_occupied_layers $written

# ------------------------------------------------------------------------------
# Supply columns on M9
# ------------------------------------------------------------------------------

# The straps stop at the core edge, inside the die, so an opening over the
# pins alone would stop the chip's own M9 straps at the block's edge. M9 is
# opened in a column over each strap from the south edge to the north edge,
# the strap's width plus the kit's spacing for that width and length on each
# side.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set top_layer [[ord::get_db_tech] findLayer M9]

set columns  {}
set spacings {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            if {[$box getDX] >= [$box getDY]} {
                error "views: [$bterm getName] has an M9 shape that is not a north-south strap"
            }
            set spacing [$top_layer getSpacing [$box getDX] [$box getDY]]
            lappend columns [list [expr {max([$box xMin] - $spacing, [$die xMin])}] \
                                  [expr {min([$box xMax] + $spacing, [$die xMax])}]]
            dict incr spacings [format "%s %.3f um wide, spacing %.3f um" [$bterm getName] \
                [expr {[$box getDX] / double($dbu)}] [expr {$spacing / double($dbu)}]]
        }
    }
}
if {![llength $columns]} {
    error "views: no supply pin on M9"
}
dict for {straps count} $spacings {
    puts "supply straps: $count of $straps"
}

# A VDD and VSS strap one spacing apart share one opening.
set openings {}
foreach column [lsort -integer -index 0 $columns] {
    lassign $column west east
    if {[llength $openings] && $west <= [lindex $openings end 1]} {
        lset openings end 1 [expr {max($east, [lindex $openings end 1])}]
    } else {
        lappend openings $column
    }
}

proc microns {value} {
    string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
}

set rectangles {}
set west [$die xMin]
foreach opening $openings {
    lassign $opening opening_west opening_east
    if {$opening_west > $west} {
        lappend rectangles [format "     RECT  %s %s %s %s ;" [microns $west] [microns [$die yMin]] \
            [microns $opening_west] [microns [$die yMax]]]
    }
    puts [format "M9 opening x %.3f to %.3f, %.3f um wide" [microns $opening_west] [microns $opening_east] \
        [microns [expr {$opening_east - $opening_west}]]]
    set west $opening_east
}
if {$west < [$die xMax]} {
    lappend rectangles [format "     RECT  %s %s %s %s ;" [microns $west] [microns [$die yMin]] \
        [microns [$die xMax]] [microns [$die yMax]]]
}
puts "abstract: [llength $columns] supply straps, [llength $openings] M9 openings, [llength $rectangles] M9 obstructions"

# ------------------------------------------------------------------------------
# Abstract with the M9 openings
# ------------------------------------------------------------------------------

# The written M9 obstruction is replaced, and every other line is kept as the
# tool wrote it, pins included.
set input [open $written]
set lines [split [string trimright [read $input] \n] \n]
close $input

set result         {}
set in_obstruction 0
set layer          {}
set replaced       0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $keyword eq "END"} {
        set in_obstruction 0
        set layer {}
    } elseif {$in_obstruction && $keyword eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$in_obstruction && $layer eq "M9"} {
        if {![regexp {^RECT( [-0-9.]+){4} ;$} [join $words]]} {
            error "views: unexpected M9 obstruction line in $written: $line"
        }
        continue
    }
    lappend result $line
    if {$keyword eq "LAYER" && $layer eq "M9"} {
        lappend result {*}$rectangles
        incr replaced
    }
    if {$keyword eq "VERSION"} {
        set result [linsert $result end-1 "# M9 opened over the supply straps, die edge to die edge, by flow/views.tcl"]
    }
}
if {$replaced != 1} {
    error "views: $replaced M9 obstructions in $written, one expected"
}

set output [open $view_dir/gmp_port.lef w]
puts $output [join $result \n]
close $output

# ------------------------------------------------------------------------------
# Pin map
# ------------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
    set group [regsub {\[\d+\]$} [$bterm getName] {}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
                set position $y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set position $y
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
                set position $x
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set position $x
            } else {
                set edge over
                set position $x
            }
            dict lappend pins [list $group [string tolower [$bterm getIoType]] $edge] [list $layer $position [$bterm getName]]
        }
    }
}

set report [open $view_dir/gmp_port_pins.rpt w]
puts $report "Pins of gmp_port by group and edge, centres in um from the die's southwest corner"
puts $report ""
puts $report [format "%-24s %-7s %-6s %-8s %6s  %-20s %s" group dir edge layers shapes span pitch]
foreach key [lsort -index 0 [dict keys $pins]] {
    lassign $key group direction edge
    set shapes    [dict get $pins $key]
    set layers    [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set positions [lsort -real [lmap shape $shapes { lindex $shape 1 }]]
    set first     [lindex $positions 0]
    set last      [lindex $positions end]
    set pitch     [expr {[llength $positions] > 1 ? ($last - $first) / ([llength $positions] - 1) : 0.0}]
    puts $report [format "%-24s %-7s %-6s %-8s %6d  %8.2f to %8.2f  %.3f" $group $direction $edge [join $layers ,] \
        [llength $shapes] $first $last $pitch]
}
close $report
