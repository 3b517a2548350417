# ------------------------------------------------------------------------------
# scan_shift.tcl
# Netlist and shift bench for every scan chain
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set block    [read_layout]
set work_dir [require_env SCAN_DIR]
set chains   [expr {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" ? $::env(SCAN_CHAINS) : 16}]
file mkdir $work_dir

# Bits shifted through every chain after it is full.
set pattern_bits 256

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

proc is_scan_flop {master} {
    regexp {^SDF[HL]x} [$master getName]
}

proc is_repeater {master} {
    regexp {^(BUF|INV|CKINV|CKBUF|HB)} [$master getName]
}

proc inverts {master} {
    regexp {^(INV|CKINV)} [$master getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Shift loads of a net through repeaters: scan inputs, lockup latches and
# scan output ports, each with the inversion on the way.
proc shift_loads {net inverted} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^D[HL]Lx} [$master getName]] && $pin eq "D"} {
            lappend found [list latch $inst $inverted]
        } elseif {[is_repeater $master]} {
            lappend found {*}[shift_loads [output_of $inst] [expr {$inverted ^ [inverts $master]}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[?(\d+)\]?$} [string map {\\ {}} [$bterm getName]] -> index]} {
            lappend found [list port $index $inverted]
        }
    }
    return $found
}

# Time in half periods of clk_scan, counted from the rising edge after which
# a bit is applied: a rising flop takes it at the next even count, a falling
# one at the next odd count, and a latch passes it on while open.
proc next_capture {time edge} {
    set next [expr {$time + 1}]
    if {($edge eq "rise") != ($next % 2 == 0)} {
        incr next
    }
    return $next
}

proc latch_output {time open_low} {
    set open [expr {$open_low ? $time % 2 == 1 : $time % 2 == 0}]
    expr {$open ? $time : $time + 1}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
        incr scan_flops
    }
}

set chain_rows {}
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm "scan_in\\\[$chain\\\]"]
    }
    if {$bterm eq "NULL"} {
        abort "no port scan_in\[$chain\]"
    }
    set net      [$bterm getNet]
    set length   0
    set latches  0
    set inverted 0
    set time     0
    set end      {}
    while {$end eq ""} {
        set loads [shift_loads $net $inverted]
        if {[llength $loads] != 1} {
            abort "chain $chain: [llength $loads] shift loads after $length flops"
        }
        lassign [lindex $loads 0] kind object inverted
        switch -- $kind {
            port {
                set end $object
            }
            latch {
                set time [latch_output $time [regexp {^DLL} [[$object getMaster] getName]]]
                incr latches
                set net [output_of $object]
            }
            flop {
                set edge [expr {[regexp {^SDFL} [[$object getMaster] getName]] ? "fall" : "rise"}]
                set time [next_capture $time $edge]
                set inverted [expr {$inverted ^ 1}]
                incr length
                set net [output_of $object]
                if {$length > $scan_flops} {
                    abort "chain $chain loops"
                }
            }
        }
    }

    # The bench samples scan_out just before each rising edge.
    set delay [expr {($time + 1) / 2}]
    incr on_chains $length
    lappend chain_rows [list $chain $end $length $latches $delay $inverted]
    note "chain $chain: scan_in\[$chain\] to scan_out\[$end\], $length flops, $latches lockup latches,\
        bit out $delay cycles later, [expr {$inverted ? "inverted" : "true"}]"
}
if {$on_chains != $scan_flops} {
    abort "chains hold $on_chains of $scan_flops scan flops"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fill and decap have no function.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $work_dir/netlist.v

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

set widths {}
set directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$bterm getName]]
    set index 0
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    set known [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set widths $name [expr {max($known, $index + 1)}]
    dict set directions $name [$bterm getIoType]
}

set max_delay [tcl::mathfunc::max {*}[lmap row $chain_rows { lindex $row 4 }]]
set cycles    [expr {$max_delay + $pattern_bits + 2}]

set bench [open $work_dir/scan_shift_bench.sv w]
puts $bench "// Written by scan_shift.tcl from [file tail $::env(CHECK_LAYOUT)]"
puts $bench "module scan_shift_bench;"
puts $bench "  timeunit 1ns;"
puts $bench "  timeprecision 1ps;"
puts $bench ""
dict for {name width} $widths {
    puts $bench [format "  logic \[%d:0\] %s;" [expr {$width - 1}] $name]
}
puts $bench ""
puts $bench "  localparam int CHAINS = $chains;"
puts $bench "  localparam int CYCLES = $cycles;"
puts $bench "  localparam int BITS   = $pattern_bits;"
puts $bench "  int port_of    \[CHAINS\] = '{[join [lmap row $chain_rows { lindex $row 1 }] {, }]};"
puts $bench "  int length_of  \[CHAINS\] = '{[join [lmap row $chain_rows { lindex $row 2 }] {, }]};"
puts $bench "  int delay_of   \[CHAINS\] = '{[join [lmap row $chain_rows { lindex $row 4 }] {, }]};"
puts $bench "  bit inverts    \[CHAINS\] = '{[join [lmap row $chain_rows { lindex $row 5 }] {, }]};"
puts $bench ""
puts $bench "  [$block getName] dut (.*);"
puts $bench ""
puts $bench "  initial begin"
dict for {name width} $widths {
    if {[dict get $directions $name] ne "INPUT"} continue
    puts $bench "    $name = [expr {[dict exists {test_mode 1 scan_en 1} $name] ? "'1" : "'0"}];"
}
puts $bench "  end"
puts $bench ""
puts $bench "  `include \"scan_shift_run.svh\""
puts $bench "endmodule"
close $bench

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models one flavour. The others are copies under their own names;
# their primitives are guarded, so that each is defined once. The kit's short
# flop models stand beside the full ones and are left out.
file mkdir $work_dir/cells
set model_files {}
foreach source [lsort [glob $platform_dir/verilog/stdcell/*.v]] {
    if {[file tail $source] eq "dff.v"} continue
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach flavour {L R SL} {
        set copy $work_dir/cells/[file rootname [file tail $source]]_$flavour.v
        set channel [open $copy w]
        puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
        close $channel
        lappend model_files $copy
    }
}

set list [open $work_dir/files.f w]
puts $list [file normalize $work_dir/netlist.v]
foreach file $model_files {
    puts $list [file normalize $file]
}
foreach macro $macro_masters {
    puts $list [file normalize [require_file models/$macro.sv]]
}
puts $list [file normalize $work_dir/scan_shift_bench.sv]
close $list

note "bench $work_dir/scan_shift_bench.sv: $chains chains, $scan_flops scan flops, $cycles cycles"
puts "scan_shift netlist: PASS"
exit 0
