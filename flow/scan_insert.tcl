# ------------------------------------------------------------------------------
# scan_insert.tcl
# Scan flops in place of plain flops
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

read_db $flow_dir/2_power_grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

proc drives_clock {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
            return 1
        }
    }
    return 0
}

# A flop whose output becomes a clock within a few gates (the divider) stays
# as it is: shifting data through it would put data on a clock.
proc makes_clock {net depth} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[drives_clock $net]} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [makes_clock [$output getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# DFFHQN and DFFLQN have SDFH and SDFL of the same size and threshold as scan
# twins. The asynchronously reset flops of the reset synchronizers have none.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped  0
set kept     {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} continue
    set output [$inst findITerm QN]
    if {[makes_clock [$output getNet] 3]} {
        lappend kept [$inst getName]
        continue
    }
    # The twin has more pins, which odb's own swap refuses: the flop is made
    # anew under its name, on the nets of the old one.
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}

global_connect

puts "scan flops: $swapped swapped, [llength $kept] kept as they are: [join $kept {, }]"

# Area of the netlist with scan
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^TAPCELL} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts [format "netlist with scan: %d cells, %.0f um2 of standard cells, %.0f um2 of macros" $cells $cell_area $macro_area]

write_db $flow_dir/3_scan.odb
