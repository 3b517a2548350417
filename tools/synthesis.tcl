# ------------------------------------------------------------------------------
# synthesis.tcl
# Gate-level synthesis of the GMP port
# ------------------------------------------------------------------------------

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set sdc_file   $::env(SYNTH_SDC)
set rtl_files  $::env(SYNTH_RTL)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner in three threshold flavours. The standard cells come first, since
# the first library sets the time unit; the macros' views follow.
foreach vt {L R SL} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Smallest drives are left out for routability. Flops with a Q pin have no scan
# twin, and scan cells and clock gates are placed by the flow and the text only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and polarity for the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells carry their unit's name for the count by unit. The clock mux keeps its
# ports, so that the constraints find the mux of the divided clock.
set_keep_hierarchy -all -across
set_keep_hierarchy -ports clock_mux

read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

write_hints $out_dir/hints

write_netlist -flat -paths $out_dir/synth.v
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt

# ------------------------------------------------------------------------------
# Count by unit
# ------------------------------------------------------------------------------

# Cells go by the top-level instance that their name begins with; the store
# wrappers count together, and cells of the top itself as glue.
set counts {}
set areas  {}
foreach cell [get_cells *] {
    set unit glue
    regexp {^\\?([A-Za-z_0-9]+)[\\\[./]} [get_full_name $cell] -> unit
    set area [get_property [get_property $cell liberty_cell] area]
    if {![dict exists $counts $unit]} {
        dict set counts $unit 0
        dict set areas  $unit 0.0
    }
    dict incr counts $unit
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}
set report [open $out_dir/synth_units.rpt w]
puts $report [format "%-20s %10s %12s" unit cells area_um2]
set total_cells 0
set total_area  0.0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-20s %10d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total_cells [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-20s %10d %12.1f" total $total_cells $total_area]
close $report
