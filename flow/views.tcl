# ------------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of the routed block
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/typical_corner.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $flow_dir/views

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold at the top.
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

# The SDC's driving cells would be counted into every arc of the model, the
# clock port's too, so the view is timed from a copy of the constraints
# without them. The top adds its own drivers.
file mkdir $view_dir
set source [open constraints/gmp_port_func.sdc]
set lines  [split [read $source] \n]
close $source
set view_sdc [open $view_dir/view_$corner.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        puts $view_sdc $line
    }
}
close $view_sdc

set ::clock_tree_built 1
read_sdc $view_dir/view_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name gmp_port_$corner $view_dir/gmp_port_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $view_dir/gmp_port.lef
}
