# ------------------------------------------------------------------------------
# utilization.tcl
# Utilization of the core, store band and south region
# ------------------------------------------------------------------------------

source scripts/check_session.tcl
source flow/settings.tcl

set block [read_layout]
set dbu   [$block getDbUnitsPerMicron]

# A region over this after repair does not route.
set region_limit 80.0

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set band_bottom [$core yMax]
set store_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $store_pattern [$inst getName]]} {
        set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] - round($macro_halo_y * $dbu))}]
        incr store_count
    }
}
if {!$store_count} {
    abort "no store macro matches $store_pattern"
}

set channels {}
foreach region [$block getRegions] {
    if {[regexp {^store_slice_\d+$} [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $channels]} {
    abort "the layout has no store slice region"
}

proc box_area {x0 y0 x1 y1} {
    global dbu
    expr {double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}
}

proc in_channel {x y} {
    global channels
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set core_area    [box_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set band_area    [box_area [$core xMin] $band_bottom [$core xMax] [$core yMax]]
set south_area   [box_area [$core xMin] [$core yMin] [$core xMax] $band_bottom]
set channel_area 0.0
foreach box $channels {
    set channel_area [expr {$channel_area + [box_area {*}$box]}]
}

# ------------------------------------------------------------------------------
# Census
# ------------------------------------------------------------------------------

# Cells, taps and macros count; fill and decap do not. Each instance goes to
# the region that holds its centre.
foreach part {core band channels south} {
    set used($part) 0.0
}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP|FILLCELL)} [$master getName]]} {
        incr fill
        continue
    }
    set box  [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set used(core) [expr {$used(core) + $area}]
    if {$y >= $band_bottom} {
        set used(band) [expr {$used(band) + $area}]
        if {![$master isBlock] && [in_channel $x $y]} {
            set used(channels) [expr {$used(channels) + $area}]
        }
    } else {
        set used(south) [expr {$used(south) + $area}]
    }
}
note "fill and decap cells left out: $fill"

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

foreach {part area text} [list core $core_area "core" band $band_area "store band (macros and channels)" \
                               channels $channel_area "store channels (cells only)" \
                               south $south_area "south region (logic and south macros)"] {
    set percent [expr {100 * $used($part) / $area}]
    judge [expr {$percent <= $region_limit}] utilization_$part [format "%.1f%%" $percent] \
        [format "utilization of the %s %.1f%%, %.0f of %.0f um2 (at most %.0f%%)" \
            $text $percent $used($part) $area $region_limit]
}

finish utilization
