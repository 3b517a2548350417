# ------------------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and repair
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl
source flow/channels.tcl

foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_db $flow_dir/3_scan.odb
read_sdc constraints/gmp_port_func.sdc
source $platform_dir/setRC.tcl

# Scan flops, lockup latches and clock gates may be resized here, since the
# netlist already holds them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

set placement_density 0.72

global_placement -skip_io -density $placement_density
source flow/scan_chains.tcl

# Every switching port meets a buffer of its own. Ports held by case analysis
# and the clocks are left to the clock tree.
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

global_placement -skip_io -incremental -timing_driven -density $placement_density

estimate_parasitics -placement
repair_design

# Both modes hold scan_en by case analysis, which hides the slew of its tree
# from repair, while sign-off holds every pin to Liberty's slew limit. Its
# tree is repaired with the input free, and no net of the design may then
# drive more than 48 pins, which Liberty does not limit.
unset_case_analysis [get_ports scan_en]
set_max_fanout 48 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
claim_channel_repeaters
detailed_placement

repair_timing -setup
claim_channel_repeaters
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_tns

# Worst paths of each clock and of the bounded crossings: slack, ends and
# the cells passed (buffers included).
set report [open $flow_dir/place_worst.rpt w]
foreach group {clk_tx clk_rx clk_cfg {path delay} asynchronous} {
    foreach path_end [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 5] {
        set levels -1
        foreach point [get_property $path_end points] {
            if {[get_property [get_property $point pin] direction] eq "output"} {
                incr levels
            }
        }
        puts $report [format "%-12s %9.1f %3d  %s -> %s" $group [get_property $path_end slack] $levels \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $flow_dir/place_paths.rpt

write_db  $flow_dir/4_place.odb
write_def $flow_dir/placed.def
