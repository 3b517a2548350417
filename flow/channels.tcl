# ------------------------------------------------------------------------------
# channels.tcl
# Store channel fences and the repeaters that join them
# ------------------------------------------------------------------------------

# Repair and the clock tree add buffers that belong to no group, and the
# legalizer would push them out of the channels, far from the store logic that
# they serve. Before each legalization those that stand in a slice's channel
# join that slice's group; buffers of the netlist keep their unit's name and
# stay out.
proc claim_channel_repeaters {} {
    set block   [ord::get_db_block]
    set claimed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        if {[regexp {^(u_|store)} [$inst getName]]} continue
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            if {![regexp {^store_slice_(\d+)$} [$region getName] -> slice]} continue
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [$block findGroup store_logic_$slice] addInst $inst
                    incr claimed
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    puts "store channels: $claimed repeaters joined"
}

# The tree builder keeps its buffers out of every fence, so the leaf buffers
# of the channel registers and the macro clock buffers stood in a strip along
# the band's south edge at four times the average power density, and moving
# them after the tree was built cost clk_rx 18 ps of skew. The fences are
# therefore lifted while the tree is built, so that its buffers are placed and
# balanced beside their sinks, and set again after it with the same members.
proc lift_channel_fences {} {
    set block  [ord::get_db_block]
    set fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || ![regexp {^store_slice_\d+$} [$region getName]]} continue
        set boxes   [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set members [$group getInsts]
        lappend fences [list [$region getName] [$group getName] $boxes $members]
        foreach inst $members {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    puts "store channels: [llength $fences] fences lifted"
    return $fences
}

proc restore_channel_fences {fences} {
    set block [ord::get_db_block]
    foreach fence $fences {
        lassign $fence region_name group_name boxes members
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType EXCLUSIVE
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $group_name]
        foreach inst $members {
            $group addInst $inst
        }
    }
    puts "store channels: [llength $fences] fences set again"
}
