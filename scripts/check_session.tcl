# ------------------------------------------------------------------------------
# check_session.tcl
# Layout, corner and mode of one check session
# ------------------------------------------------------------------------------

set check_failures 0
set check_pending  {}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

# A failed target is also printed as a line for the pending list, under a key
# without a colon.
proc judge {ok key figure text} {
    global check_failures check_pending
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr check_failures
        lappend check_pending "gmp_port_own:$key $figure $text"
    }
}

proc note {text} {
    puts "info  $text"
}

# Missing inputs and unreadable data end the session at once.
proc abort {text} {
    puts "FAIL  $text"
    exit 2
}

proc finish {name} {
    global check_failures check_pending
    foreach line $check_pending {
        puts $line
    }
    if {$check_failures} {
        puts "$name: FAIL ($check_failures failed)"
        exit 1
    }
    puts "$name: PASS"
    exit 0
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        abort "variable $name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        abort "missing input $path"
    }
    return $path
}

require_env PLATFORM_DIR
require_env FLOW_DIR
source flow/libraries.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

proc read_layout {} {
    global lef_files
    set layout [require_file [require_env CHECK_LAYOUT]]
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        foreach lef $lef_files {
            read_lef [require_file $lef]
        }
        read_def $layout
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || ![llength [$block getInsts]]} {
        abort "no instances in $layout"
    }
    note "layout $layout, [llength [$block getInsts]] instances"
    return $block
}

proc um2 {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Cells that carry logic: no macro, tap, fill or decap.
proc is_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return 0
    }
    expr {![regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} [$master getName]]}
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Clock-pin names of the registers, latches and macros of the kit.
set clock_pin_names {CLK clk rclk wclk}

# A net that clocks more than this many sinks has no tree below it.
set untreed_fanout 200

proc largest_clock_fanout {} {
    global clock_pin_names
    set largest 0
    foreach net [[ord::get_db_block] getNets] {
        set sinks 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $clock_pin_names
                && ([$master isSequential] || [$master isBlock])} {
                incr sinks
            }
        }
        set largest [expr {max($largest, $sinks)}]
    }
    return $largest
}

# The kit's technology LEF has no wire resistance: the layer values are set
# before extraction, or every wire reads as ideal.
proc extract_layout {} {
    global platform_dir
    source [require_file $platform_dir/setRC.tcl]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require_file $platform_dir/rcx_patterns.rules]
}

proc corner_liberty {corner} {
    global corner_libs
    switch -- $corner {
        ss { set files $corner_libs(slow) }
        ff { set files $corner_libs(fast) }
        tt {
            set files {}
            foreach file $corner_libs(slow) {
                lappend files [string map {_SS_ _TT_} $file]
            }
        }
        default { abort "unknown corner $corner (ss, tt or ff)" }
    }
    foreach file $files {
        require_file $file
    }
    return $files
}

# One corner a session: with several loaded, a divided clock's latency mixes
# them.
proc read_timing {block} {
    global platform_dir untreed_fanout
    set mode   [require_env CHECK_MODE]
    set corner [require_env CHECK_CORNER]
    set sdc    [require_file [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""
                                     ? $::env(CHECK_SDC) : "constraints/gmp_port_$mode.sdc"}]]
    foreach file [corner_liberty $corner] {
        read_liberty $file
    }

    set fanout [largest_clock_fanout]
    set ::clock_tree_built [expr {$fanout <= $untreed_fanout}]
    read_sdc $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {![llength [all_clocks]]} {
        abort "no clock defined by $sdc"
    }

    # Parasitics: a SPEF of the layout, or the placement estimate before
    # routing. Extraction runs in a session of its own, since parasitics
    # extracted after the constraints reached no timing here.
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef [require_file $::env(CHECK_SPEF)]
        set parasitics "SPEF $::env(CHECK_SPEF)"
    } elseif {$routed} {
        abort "a routed layout needs CHECK_SPEF, written by scripts/extract.tcl"
    } else {
        source [require_file $platform_dir/setRC.tcl]
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    note "mode $mode, corner $corner, $sdc, parasitics $parasitics, clock tree\
        [expr {$::clock_tree_built ? "built" : "not built"}] (largest clock net $fanout sinks)"
    return [list $mode $corner]
}
