# ------------------------------------------------------------------------------
# metal_paths.tcl
# Setup and hold of the changed paths of a metal-only fix at one corner
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/clock_tree.tcl
source flow/typical_corner.tcl

set corner $::env(REPORT_CORNER)

foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $flow_dir/final.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
set_mode func
define_scene $corner -mode func -liberty $corner_libs($corner)
read_sdc -mode func constraints/gmp_port_func.sdc
set_propagated_clock [all_clocks]
read_shift_mode [list shift_$corner $corner]
read_spef $flow_dir/final.spef

# Every path through a new net of the change: each new gate's output and each
# new flop's output. Paths that end at a new flop pass through its D net.
set nets [get_nets metal_*]
if {[llength $nets] == 0} {
    error "metal paths: no net metal_* in the design"
}
set report [open $flow_dir/metal_paths_$corner.rpt w]
set summary {}
foreach {mode scene} [list func $corner shift shift_$corner] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $nets -path_delay $delay -scenes $scene \
                       -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $paths] == 0} {
            error "metal paths: no $check path through the changed nets in $mode at $corner"
        }
        set worst 1e9
        foreach path $paths {
            set worst [expr {min($worst, 1e12 * [$path slack])}]
        }
        lappend summary [format "%-6s %-8s %-6s %5d endpoints  worst slack %8.1f ps" \
            $mode $corner $check [llength $paths] $worst]
    }
    puts $report "==== $mode, $corner ===="
    close $report
    report_checks -through $nets -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded >> $flow_dir/metal_paths_$corner.rpt
    report_checks -through $nets -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded >> $flow_dir/metal_paths_$corner.rpt
    set report [open $flow_dir/metal_paths_$corner.rpt a]
}
puts $report "==== summary ===="
puts $report [join $summary \n]
close $report
puts [join $summary \n]
