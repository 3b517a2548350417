# ------------------------------------------------------------------------------
# channels.tcl
# New repeaters in the store channels join their group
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
