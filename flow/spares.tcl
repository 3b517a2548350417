# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only fixes
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

read_db $flow_dir/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Kind, master and count of every group. The spares are RVT, the flavour of
# four in five placed cells, so that a fix gets the delays that its
# neighbours were timed with and the SLVT share does not grow. XOR2x2 is
# narrower than XOR2x1.
set group_cells {
    inv    INVx1_ASAP7_75t_R    2
    buf    BUFx2_ASAP7_75t_R    2
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    xor2   XOR2x2_ASAP7_75t_R   1
    aoi22  AOI22x1_ASAP7_75t_R  1
    oai22  OAI22x1_ASAP7_75t_R  1
    tiehi  TIEHIx1_ASAP7_75t_R  1
    tielo  TIELOx1_ASAP7_75t_R  1
}
set rising_flop  DFFHQNx1_ASAP7_75t_R
set falling_flop DFFLQNx1_ASAP7_75t_R

# Each input is tied to the value that lets a fix use the gate with only some
# of its inputs: high on the NAND, low on every other gate and on the flops.
set tied_high {nand2}

set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
foreach master [concat [lmap {kind master count} $group_cells { set master }] $rising_flop $falling_flop] {
    if {[$db findMaster $master] eq "NULL"} {
        error "spares: no master $master"
    }
    foreach pattern $flow_dont_use {
        if {[string match $pattern $master]} {
            error "spares: $master is barred from the flow by $pattern"
        }
    }
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Before the tree each domain's registers hang on the output of its clock
# mux. A spare flop takes that net, so the tree builder balances it with the
# other sinks. Registers behind a clock gate are left out of the count.
set domain_region {rx receive tx transmit cfg config}
set register_domains {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^u_clock_reset\.u_clock_mux_(rx|tx|cfg)\.} [[$driver getInst] getName] -> domain]} continue
    dict incr domain_nets($domain) [[$clock_pin getNet] getName]
    lappend register_domains [list $inst $domain]
}
foreach domain [dict keys $domain_region] {
    if {![info exists domain_nets($domain)]} {
        error "spares: no register on the clock mux of $domain"
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_nets($domain)] 0]
    set clock_net($domain) [$block findNet $name]
    puts "spares: $domain registers on $name, [dict get $domain_nets($domain) $name] registers"
}

# Registers in buckets of 8 um, for the domain of a place.
set bucket [dbu 8.0]
foreach entry $register_domains {
    lassign $entry inst domain
    lassign [$inst getLocation] x y
    lappend registers_near([expr {$x / $bucket}],[expr {$y / $bucket}]) $domain
}

proc domain_at {x y} {
    global bucket registers_near
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    for {set reach 1} {$reach < 16} {incr reach} {
        set votes {}
        for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
            for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
                if {[info exists registers_near($i,$j)]} {
                    foreach domain $registers_near($i,$j) {
                        dict incr votes $domain
                    }
                }
            }
        }
        if {[dict size $votes]} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    error "spares: no register near ([um $x], [um $y])"
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set band_bottom [$core yMax]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[regexp $store_pattern [$inst getName]]} {
        set band_bottom [expr {min($band_bottom, [$box yMin] - [dbu $macro_halo_y])}]
    }
    lappend keepouts [list [expr {[$box xMin] - [dbu $macro_halo_x]}] [expr {[$box yMin] - [dbu $macro_halo_y]}] \
                           [expr {[$box xMax] + [dbu $macro_halo_x]}] [expr {[$box yMax] + [dbu $macro_halo_y]}]]
}

# A group point this close to a macro's keep-out would leave its cells no room.
set keepout_margin [dbu 2.0]

proc in_keepout {x y} {
    global keepouts keepout_margin
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $keepout_margin && $x < $x1 + $keepout_margin
            && $y > $y0 - $keepout_margin && $y < $y1 + $keepout_margin} {
            return 1
        }
    }
    return 0
}

# Channels by column: the boxes of every slice region, west edge as the key.
foreach region [$block getRegions] {
    if {![regexp {^store_slice_(\d+)$} [$region getName] -> slice]} continue
    foreach box [$region getBoundaries] {
        lappend column_boxes([$box xMin]) [list $slice [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set column_edges [lsort -integer [array names column_boxes]]
if {[llength $column_edges] != $store_columns} {
    error "spares: [llength $column_edges] channel columns found, $store_columns expected"
}

# Placement density in bins of 2 um, which the group points avoid.
set density_bin [dbu 2.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $density_bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $density_bin}]
    if {![info exists bin_area($key)]} {
        set bin_area($key) 0
    }
    set bin_area($key) [expr {$bin_area($key) + double([$box getDX]) * [$box getDY]}]
}

# The emptiest spot within a bin of a point, away from the macros.
proc open_spot {x y} {
    global density_bin bin_area
    set best {}
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set bx [expr {$x + $i * $density_bin}]
            set by [expr {$y + $j * $density_bin}]
            if {[in_keepout $bx $by]} continue
            set key [expr {$bx / $density_bin}],[expr {$by / $density_bin}]
            set used [expr {[info exists bin_area($key)] ? $bin_area($key) : 0}]
            set cost [expr {$used + 1e-3 * (abs($i) + abs($j))}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $bx $by]
            }
        }
    }
    if {$best eq ""} {
        return [list $x $y]
    }
    lrange $best 1 2
}

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------

# Each entry: region, group, x, y, slice (-1 outside the channels) and the
# domain of its rising-edge flop.
set groups {}

# South region grid of about 16 um; points on a macro are dropped.
set grid_pitch    16.0
set south_width   [um [$core dx]]
set south_height  [um [expr {$band_bottom - [$core yMin]}]]
set grid_columns  [expr {max(1, round($south_width / $grid_pitch))}]
set grid_rows     [expr {max(1, round($south_height / $grid_pitch))}]
set pitch_x       [expr {$south_width / $grid_columns}]
set pitch_y       [expr {$south_height / $grid_rows}]
set south_count   0

proc add_south_group {x y} {
    global groups south_count domain_region
    lassign [open_spot $x $y] x y
    set domain [domain_at $x $y]
    lappend groups [list [dict get $domain_region $domain] [format g%03d $south_count] $x $y -1 $domain]
    incr south_count
}

set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {[$core xMin] + [dbu [expr {($column + 0.5) * $pitch_x}]]}]
        set y [expr {[$core yMin] + [dbu [expr {($row + 0.5) * $pitch_y}]]}]
        if {[in_keepout $x $y]} {
            incr dropped
            continue
        }
        add_south_group $x $y
    }
}
puts [format "spares: south grid %d x %d at %.2f x %.2f um, %d points on macros dropped" \
    $grid_columns $grid_rows $pitch_x $pitch_y $dropped]

# Read pointer logic, where release 1.1's functional patch did not route,
# gets a group in the middle of every grid square that it fills to a fifth.
set read_pointer_pattern {^u_transmit_side\.read_pointer\.}
set read_pointer_share   0.2

# Grid square between four points that holds a cell's centre, as column,row.
proc square_of {inst} {
    global core pitch_x pitch_y
    set box [$inst getBBox]
    set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / double([dbu $pitch_x]) - 0.5)}]
    set row    [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / double([dbu $pitch_y]) - 0.5)}]
    return $column,$row
}

proc cell_area {inst} {
    set box [$inst getBBox]
    expr {[um [$box getDX]] * [um [$box getDY]]}
}

foreach inst [$block getInsts] {
    if {![regexp $read_pointer_pattern [$inst getName]]} continue
    set key [square_of $inst]
    if {![info exists read_pointer_area($key)]} {
        set read_pointer_area($key) 0.0
    }
    set read_pointer_area($key) [expr {$read_pointer_area($key) + [cell_area $inst]}]
}
set dense 0
set read_pointer_squares {}
foreach key [lsort [array names read_pointer_area]] {
    lassign [split $key ,] column row
    if {$column < 0 || $row < 0 || $column >= $grid_columns - 1 || $row >= $grid_rows - 1} continue
    if {$read_pointer_area($key) < $read_pointer_share * $pitch_x * $pitch_y} continue
    lappend read_pointer_squares $key
    set x [expr {[$core xMin] + [dbu [expr {($column + 1) * $pitch_x}]]}]
    set y [expr {[$core yMin] + [dbu [expr {($row + 1) * $pitch_y}]]}]
    if {[in_keepout $x $y]} continue
    add_south_group $x $y
    incr dense
}
puts "spares: $dense groups added in the read pointer logic"

# Utilization and extent of those squares, before and after the spares.
proc read_pointer_use {{with_spares 1}} {
    global block pitch_x pitch_y read_pointer_squares
    set used 0.0
    foreach inst [$block getInsts] {
        if {!$with_spares && [string match spare_* [$inst getName]]} continue
        if {[square_of $inst] in $read_pointer_squares} {
            set used [expr {$used + [cell_area $inst]}]
        }
    }
    expr {100 * $used / ([llength $read_pointer_squares] * $pitch_x * $pitch_y)}
}
set read_pointer_before [read_pointer_use]
set columns [lmap key $read_pointer_squares { lindex [split $key ,] 0 }]
set rows    [lmap key $read_pointer_squares { lindex [split $key ,] 1 }]
set read_pointer_extent [format "x %.1f to %.1f um, y %.1f to %.1f um" \
    [expr {[um [$core xMin]] + ([tcl::mathfunc::min {*}$columns] + 0.5) * $pitch_x}] \
    [expr {[um [$core xMin]] + ([tcl::mathfunc::max {*}$columns] + 1.5) * $pitch_x}] \
    [expr {[um [$core yMin]] + ([tcl::mathfunc::min {*}$rows] + 0.5) * $pitch_y}] \
    [expr {[um [$core yMin]] + ([tcl::mathfunc::max {*}$rows] + 1.5) * $pitch_y}]]

# Three groups a channel column, at the middle of its store logic across and
# at a sixth, a half and five sixths of its height, so that each serves a
# third. A group joins the fence of the slice whose channel holds it.
set thirds {lower middle upper}
foreach edge $column_edges {
    set column [lsearch $column_edges $edge]
    set boxes  $column_boxes($edge)
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box slice x0 y0 x1 y1
        foreach inst [[$block findGroup store_logic_$slice] getInsts] {
            set cell [$inst getBBox]
            set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                lappend xs $cx
                lappend ys $cy
            }
        }
    }
    if {![llength $xs]} {
        error "spares: no store logic in channel column $column"
    }

    # The clock tree hangs each macro clock pin on a buffer in the channel,
    # west of the pin, so the pins count as store logic here.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $store_pattern [$inst getName]]} continue
        if {[[$inst getBBox] xMin] < $x1 || [[$inst getBBox] xMin] > $x1 + [dbu [expr {2 * $macro_halo_x}]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            lassign [$iterm getAvgXY] found px py
            if {$found} {
                lappend ys $py
            }
        }
    }
    set x      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom}]
    foreach third $thirds {
        set y [expr {round($bottom + (2 * [lsearch $thirds $third] + 1) * $height / 6.0)}]
        set slice -1
        foreach box $boxes {
            lassign $box owner bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                set slice $owner
            }
        }
        if {$slice < 0} {
            error "spares: group $third of channel column $column outside its channels"
        }
        lappend groups [list channel$column $third $x $y $slice tx]
    }
}

# Places of the south region left farther than this from every group point
# get a group of their own, the farthest first. They are taken on a lattice
# of 2 um outside the macros, so that cells that repair adds later are
# covered too. The margin to the 15 um rule leaves room for the length of a
# group.
set fill_reach   12.0
set fill_step    [dbu 2.0]
set fill_bucket  [dbu 16.0]

proc fill_key {x y} {
    global fill_bucket
    return [expr {$x / $fill_bucket}],[expr {$y / $fill_bucket}]
}

proc point_distance {x y} {
    global fill_points
    lassign [split [fill_key $x $y] ,] bx by
    set nearest 1e12
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
        for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
            if {![info exists fill_points($i,$j)]} continue
            foreach point $fill_points($i,$j) {
                lassign $point px py
                set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
            }
        }
    }
    return $nearest
}

proc in_macro {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

foreach entry $groups {
    lassign $entry region group x y
    lappend fill_points([fill_key $x $y]) [list $x $y]
}
set uncovered {}
for {set y [$core yMin]} {$y < $band_bottom} {incr y $fill_step} {
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $fill_step} {
        if {[in_macro $x $y]} continue
        set distance [point_distance $x $y]
        if {$distance > [dbu $fill_reach]} {
            lappend uncovered [list $distance $x $y]
        }
    }
}
set filled 0
foreach entry [lsort -real -decreasing -index 0 $uncovered] {
    lassign $entry distance x y
    if {[point_distance $x $y] <= [dbu $fill_reach]} continue
    add_south_group $x $y
    lassign [lindex $groups end] region group gx gy
    lappend fill_points([fill_key $gx $gy]) [list $gx $gy]
    incr filled
}
puts "spares: [llength $uncovered] south places beyond $fill_reach um of the grid, $filled groups added for them"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Cells of a group start in three rows centred on its point; legalization
# moves them and their neighbours to the nearest free sites.
set group_rows 3
set row_height_dbu [dbu $row_height]
set spares {}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spares: [$inst getName] has no output"
}

foreach entry $groups {
    lassign $entry region group x y slice domain
    set prefix spare_${region}_${group}
    set cells {}
    foreach {kind master count} $group_cells {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list $kind $master $n]
        }
    }
    if {$slice >= 0} {
        lappend cells [list dffl $falling_flop 0] [list dffh $rising_flop 0]
    } else {
        lappend cells [list dffh $rising_flop 0]
    }

    set width 0
    foreach cell $cells {
        set width [expr {$width + [[$db findMaster [lindex $cell 1]] getWidth]}]
    }
    for {set lane 0} {$lane < $group_rows} {incr lane} {
        set offset($lane) [expr {-$width / (2 * $group_rows)}]
    }
    set made {}
    foreach cell $cells {
        lassign $cell kind master n
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$n]
        set lane [expr {[llength $made] % $group_rows}]
        $inst setLocation [expr {$x + $offset($lane)}] [expr {$y + ($lane - 1) * $row_height_dbu}]
        $inst setPlacementStatus PLACED
        set offset($lane) [expr {$offset($lane) + [[$inst getMaster] getWidth]}]
        dict set made $kind,$n $inst
        if {$slice >= 0} {
            [$block findGroup store_logic_$slice] addInst $inst
        }
        lappend spares $inst
    }

    # Tie nets of the group
    set high [odb::dbNet_create $block ${prefix}_high]
    set low  [odb::dbNet_create $block ${prefix}_low]
    [output_pin [dict get $made tiehi,0]] connect $high
    [output_pin [dict get $made tielo,0]] connect $low
    dict for {key inst} $made {
        set kind [lindex [split $key ,] 0]
        if {$kind in {tiehi tielo}} {
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [input_pins $inst] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net([expr {$kind eq "dffl" ? "rx" : $domain}])
            } else {
                $iterm connect [expr {$kind in $tied_high ? $high : $low}]
            }
        }

        # A dont_touch flop stops the tree builder, so flops stay free.
        if {$kind ni {dffh dffl}} {
            $inst setDoNotTouch 1
        }
    }
    $high setDoNotTouch 1
    $low  setDoNotTouch 1
}
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Legal cells of the design stay unless a spare needs their sites. With the
# design locked the flops of crowded groups went up to 7 um from their
# group, too far for the 15 um reach.
set spare_start {}
foreach inst $spares {
    dict set spare_start [$inst getName] [$inst getLocation]
}
set design {}
set design_start {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        lappend design $inst
        dict set design_start [$inst getName] [$inst getLocation]
    }
}
detailed_placement
check_placement

# Later stages legalize again around their new buffers, which moved a quarter
# of the spares by up to 3 um and took some cells beyond the reach. Spares are
# locked from here on, also for a metal-only change.
foreach inst $spares {
    $inst setPlacementStatus LOCKED
}

proc displacement {inst start} {
    lassign [$inst getLocation] x y
    lassign $start x0 y0
    expr {[um [expr {abs($x - $x0) + abs($y - $y0)}]]}
}
set spare_moves  [lmap inst $spares { displacement $inst [dict get $spare_start [$inst getName]] }]
set design_moves [lmap inst $design { displacement $inst [dict get $design_start [$inst getName]] }]
set design_moved [llength [lsearch -all -exact -not $design_moves 0.0]]
set spare_max    [tcl::mathfunc::max {*}$spare_moves]
set spare_mean   [expr {[::tcl::mathop::+ {*}$spare_moves] / [llength $spare_moves]}]
set design_max   [tcl::mathfunc::max 0 {*}$design_moves]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set standard_area 0.0
set spare_area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]]} continue
    set standard_area [expr {$standard_area + [cell_area $inst]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [cell_area $inst]}]
        regexp {^spare_([a-z0-9]+)_[a-z0-9]+_([a-z0-9]+)_\d+$} [$inst getName] -> region kind
        dict incr kind_count $kind
        dict incr region_count($region) $kind
    }
}

set lines {}
lappend lines [format "Spare groups    %d (south %d, channels %d)" [llength $groups] $south_count [expr {[llength $groups] - $south_count}]]
lappend lines [format "Spare cells     %d, %.1f um2, %.2f%% of %.0f um2 of standard cells (taps left out)" \
    [llength $spares] $spare_area [expr {100 * $spare_area / ($standard_area - $spare_area)}] [expr {$standard_area - $spare_area}]]
lappend lines [format "South grid      %d x %d, pitch %.2f x %.2f um, %d points dropped, %d read pointer groups, %d filled" \
    $grid_columns $grid_rows $pitch_x $pitch_y $dropped $dense $filled]
lappend lines [format "Read pointers   %d squares within %s, utilization %.1f%% before, %.1f%% after, %.1f%% of it logic" \
    [llength $read_pointer_squares] $read_pointer_extent $read_pointer_before [read_pointer_use] [read_pointer_use 0]]
lappend lines [format "Legalization    spares moved up to %.2f um (mean %.2f), %d design cells up to %.2f um" \
    $spare_max $spare_mean $design_moved $design_max]
lappend lines ""
set kinds [dict keys $kind_count]
lappend lines [format "%-10s %s %6s" region [join [lmap kind $kinds { format %6s $kind }] ""] total]
foreach region [lsort [array names region_count]] {
    set counts [lmap kind $kinds { expr {[dict exists $region_count($region) $kind] ? [dict get $region_count($region) $kind] : 0} }]
    lappend lines [format "%-10s %s %6d" $region [join [lmap count $counts { format %6d $count }] ""] [::tcl::mathop::+ {*}$counts]]
}
lappend lines [format "%-10s %s %6d" total [join [lmap kind $kinds { format %6d [dict get $kind_count $kind] }] ""] [llength $spares]]

set report [open $flow_dir/spares.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db  $flow_dir/4_spares.odb
write_def $flow_dir/spares.def
