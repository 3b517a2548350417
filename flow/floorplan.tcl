# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, store channels, taps and pins
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_verilog $flow_dir/synth.v
link_design gmp_port

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

proc is_store_logic {name} {
    global store_logic_patterns
    foreach pattern $store_logic_patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Slice of a store logic cell: a wrapper by its store index, the others by
# their lane.
proc store_slice {name} {
    global store_logic_patterns store_macros_per_slice
    lassign $store_logic_patterns wrapper_pattern
    if {[regexp $wrapper_pattern $name -> index]} {
        return [expr {$index / $store_macros_per_slice}]
    }
    foreach pattern [lrange $store_logic_patterns 1 end] {
        if {[regexp $pattern $name -> slice]} {
            return $slice
        }
    }
    return -1
}

set cell_area        0.0
set store_logic_area 0.0
set macro_area       0.0
set band_macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[regexp $store_pattern [$inst getName]]} {
            set band_macro_area [expr {$band_macro_area + $area}]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[is_store_logic [$inst getName]]} {
            set store_logic_area [expr {$store_logic_area + $area}]
        }
    }
}

# Fixed outline on whole sites and rows
set core_rows  [expr {round($core_height / $row_height)}]
set core_sites [expr {round($core_width / $site_width)}]
if {abs($core_rows * $row_height - $core_height) > 1e-6 || abs($core_sites * $site_width - $core_width) > 1e-6} {
    error "outline: core $core_width x $core_height um is not on whole sites and rows"
}

# Store columns need their channel wide enough to keep taps in its rows.
set store_master [[ord::get_db] findMaster fakeregfile_128x64]
set store_width  [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set column_pitch [expr {$core_width / $store_columns}]
if {$column_pitch - $store_width - $macro_halo_x < $channel_min_width} {
    error [format "outline: store channels %.2f um wide, at least %.1f needed" \
        [expr {$column_pitch - $store_width - $macro_halo_x}] $channel_min_width]
}

# Starting utilization south of the store band
set band_height  [expr {$store_rows * $store_height + $macro_halo_y + $row_height}]
set south_use    [expr {($cell_area - $store_logic_area + $macro_area - $band_macro_area) / ($core_width * ($core_height - $band_height))}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
                     -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
                     -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: core %.3f x %.3f um, cells %.0f um2 (store logic %.0f um2), macros %.0f um2, utilization %.1f%%, south %.1f%%" \
    $core_width $core_height $cell_area $store_logic_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $south_use}]]

# ------------------------------------------------------------------------------
# Store band
# ------------------------------------------------------------------------------

# Macros by master and name: store index from the generate loop, state macros by
# the side that owns them.
set store_macros    {}
set context_macros  {}
set receive_macros  {}
set transmit_macros {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64" && [regexp $store_pattern $name -> index]} {
        lappend store_macros [list $index $name]
    } elseif {$master eq "fakeregfile_128x64" && [regexp $context_pattern $name]} {
        lappend context_macros $name
    } elseif {$master eq "fakeram7_128x64" && [regexp $receive_state_pattern $name]} {
        lappend receive_macros $name
    } elseif {$master eq "fakeram7_128x64" && [regexp $transmit_state_pattern $name]} {
        lappend transmit_macros $name
    }
}
set store_macros [lsort -integer -index 0 $store_macros]
if {[llength $store_macros] != $store_columns * $store_rows || [llength $context_macros] != 1
    || [llength $receive_macros] != 2 || [llength $transmit_macros] != 2} {
    error "macros found: store [llength $store_macros], context [llength $context_macros],\
        receive state [llength $receive_macros], transmit state [llength $transmit_macros]"
}

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# The store pins are M4 stubs 24 nm long at the macro's west edge. Where an M5
# track ran 6 nm inside that edge the router could not reach them, and every
# such macro kept about 330 violations (layout run 9). Each macro's x is
# therefore moved west by whole sites until the M5 track grid lies at the
# offset that routed clean in runs 5 and 8.
set m5_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridPatternX 0] 0]
set m5_step   [lindex [$m5_grid getGridPatternX 0] 2]

proc align_to_m5 {x} {
    global dbu site_width m5_origin m5_step store_pin_track_offset
    set target [expr {round($store_pin_track_offset * $dbu)}]
    for {set sites 0} {$sites < $m5_step} {incr sites} {
        set candidate [expr {round($x * $dbu) - $sites * round($site_width * $dbu)}]
        if {($candidate - $m5_origin) % $m5_step == $target} {
            return [expr {$candidate / double($dbu)}]
        }
    }
    error "no site position puts the M5 tracks at $store_pin_track_offset um from a store pin edge"
}

# North row flush with the core's top edge, south row right below it. Each
# macro stands at the east end of its column, its channel west of it.
set north_y [expr {$core_y0 + [snap [expr {$core_height - $store_height}] $row_height]}]
set south_y [expr {$core_y0 + [snap [expr {$north_y - $store_height - $core_y0}] $row_height]}]
set channels {}
foreach entry $store_macros {
    lassign $entry index name
    set column [expr {$index / $store_rows}]
    set row    [expr {$index % $store_rows}]
    set x [align_to_m5 [expr {$core_x0 + [snap [expr {($column + 1) * $column_pitch - $store_width}] $site_width]}]]
    set y [expr {$row == 0 ? $south_y : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $store_orientation

    # Channel beside the macro, owned by the macro's slice.
    set left   [expr {$column == 0 ? $core_x0 : $core_x0 + $column * $column_pitch}]
    set bottom [expr {$row == 0 ? $south_y : $north_y}]
    set top    [expr {$row == 0 ? $north_y : $core_y1}]
    lappend channels [list [expr {$index / $store_macros_per_slice}] $left $bottom [expr {$x - $macro_halo_x}] $top]
}
set band_bottom [expr {$south_y - $macro_halo_y}]

# ------------------------------------------------------------------------------
# State and context macros
# ------------------------------------------------------------------------------

set state_width  [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set inset        [snap [expr {$state_inset * $core_width}] $site_width]

# Receive pair near the west edge, transmit pair near the east edge, each as
# one macro facing west and one facing east.
set receive_macros  [lsort $receive_macros]
set transmit_macros [lsort $transmit_macros]
set x [expr {$core_x0 + $inset}]
place_macro -macro_name [lindex $receive_macros 0] -location [list $x $core_y0] -orientation R0
place_macro -macro_name [lindex $receive_macros 1] -location [list [expr {$x + $state_width}] $core_y0] -orientation MY
set x [expr {$core_x1 - $inset - 2 * $state_width}]
place_macro -macro_name [lindex $transmit_macros 0] -location [list $x $core_y0] -orientation R0
place_macro -macro_name [lindex $transmit_macros 1] -location [list [expr {$x + $state_width}] $core_y0] -orientation MY

# Context macro in the middle of the south edge.
set x [snap [expr {($core_x0 + $core_x1 - $store_width) / 2}] $site_width]
place_macro -macro_name [lindex $context_macros 0] -location [list $x $core_y0] -orientation $context_orientation

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Store channels
# ------------------------------------------------------------------------------

# Each slice's channels take its store routing logic alone, so that other
# logic leaves room for the escape routes of the macro pins, and no slice's
# wires cross the macros of another. One region for all slices let the
# placer spread a slice over the whole band, and its east-west wires took
# most of M6 across the south row of macros.
set slices [expr {[llength $store_macros] / $store_macros_per_slice}]
for {set slice 0} {$slice < $slices} {incr slice} {
    set region [odb::dbRegion_create $block store_slice_$slice]
    $region setRegionType EXCLUSIVE
    foreach box $channels {
        lassign $box owner x0 y0 x1 y1
        if {$owner == $slice} {
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        }
    }
    odb::dbGroup_create $region store_logic_$slice
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [is_store_logic [$inst getName]]} {
        [$block findGroup store_logic_[store_slice [$inst getName]]] addInst $inst
    }
}

set channel_area 0.0
foreach box $channels {
    lassign $box owner x0 y0 x1 y1
    set channel_area [expr {$channel_area + ($x1 - $x0) * ($y1 - $y0)}]
}
puts [format "store channels: %.0f um2 in %d slices, store logic %.0f um2 (%.0f%%)" \
    $channel_area $slices $store_logic_area [expr {100 * $store_logic_area / $channel_area}]]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
        -tapcell_master TAPCELL_ASAP7_75t_R \
        -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $macro_halo_x \
        -halo_width_y $macro_halo_y

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Receive and transmit pins stay on the south part of their edges, next to
# their logic. The band's edges belong to the macros and channels.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set corner_names [port_names $corner_pins]
set side_low     [expr {$core_y0 + $corner_length}]
set side_high    $band_bottom
foreach {edge patterns} $pin_edges {
    set names {}
    foreach name [port_names $patterns] {
        if {$name ni $corner_names} {
            lappend names $name
        }
    }
    if {$edge eq "bottom"} {
        set_io_pin_constraint -pin_names $names -region bottom:[expr {$core_x0 + $corner_length}]-[expr {$core_x1 - $corner_length}]
    } else {
        set_io_pin_constraint -pin_names $names -region $edge:$side_low-$side_high
    }
}
set_io_pin_constraint -pin_names $corner_names -region bottom:0-$corner_length

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

# A later release keeps the released pins.
if {[info exists ::env(FLOW_PIN_DEF)] && $::env(FLOW_PIN_DEF) ne ""} {
    source flow/pin_copy.tcl
}

write_db $flow_dir/1_floorplan.odb
