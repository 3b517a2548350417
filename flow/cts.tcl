# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees, divider balance and repair after them
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl
source flow/channels.tcl
source flow/clock_tree.tcl
source flow/reports.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_dir/4_spares.odb
read_sdc -mode func constraints/gmp_port_func.sdc
source $platform_dir/setRC.tcl

# The platform's clock wire value is a thin lower layer. Trunks run on M5 and
# up, so the tree is planned with M5's resistance.
set_wire_rc -clock -layer M5

# Hold is repaired to 15 ps, which covers what extraction takes from the
# estimates at the fast corner and what flat timing at the top takes more.
set setup_margin 0.0
set hold_margin  15.0

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sinks kept off the tree
# ------------------------------------------------------------------------------

# Macro clock pins load a leaf like fifty flops and would join a macro branch
# of their own. They are taken off here and hung on their wrapper's leaf
# after the tree, each behind a buffer of its own.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend macro_clock_pins [list $iterm [$net getFirstOutput]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins held off the tree"

# The divider clocks clk_cfg, so its own clock pin must see the tx root
# before any tree delay. It goes back on the root net after the tree.
set divider       [$block findInst {u_clock_reset.divider$_DFF_P_}]
set divider_clock [$divider findITerm CLK]
set tx_root_pin   [[$divider_clock getNet] getFirstOutput]
$divider_clock disconnect

# Divider path
# The flop, its inverter and the clk_cfg mux come before the whole clk_cfg
# tree, so they take the fastest cells of their kind.
set cfg_mux [clock_mux cfg]
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    if {[regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
        set divider_inverter [$iterm getInst]
    }
}
foreach {inst master} [list $divider DFFHQNx3_ASAP7_75t_SL $divider_inverter INVx3_ASAP7_75t_SL \
                            $cfg_mux OA222x2_ASAP7_75t_SL] {
    $inst swapMaster [[ord::get_db] findMaster $master]
}
set cfg_root_pin [$cfg_mux findITerm Y]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# Skew and slew limits leave room for routing within the 60 ps skew target
# and the 60 ps clock slew limit at the typical corner.
set clock_max_skew 40.0
set clock_max_slew 50.0

# Leaf clusters are bounded in sinks and span. Left open, the tree builder
# chose between leaves of about 32 and of up to 64 sinks on small netlist
# changes, and with the larger ones clk_rx lost a level and its far branches
# came 20 ps late. The span keeps a lone sink, such as a lockup latch below a
# channel or a spare flop, off a distant leaf.
set clock_cluster_size     32
set clock_cluster_diameter 45.0

set fences [lift_channel_fences]
clock_tree_synthesis -root_buf                     $clock_root_buffer \
                     -buf_list                     $clock_buffers \
                     -no_inverters \
                     -apply_ndr                    none \
                     -max_skew                     $clock_max_skew \
                     -max_slew                     $clock_max_slew \
                     -sink_clustering_size         $clock_cluster_size \
                     -sink_clustering_max_diameter $clock_cluster_diameter

$divider_clock connect [$tx_root_pin getNet]

foreach entry $macro_clock_pins {
    lassign $entry iterm root_pin
    hang_on_leaf $iterm [$root_pin getNet]
}
restore_channel_fences $fences
claim_channel_repeaters

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Root balance
# ------------------------------------------------------------------------------

# clk_cfg is timed against clk_tx both ways, so the mean latencies of their
# registers are brought within one buffer of each other. The later side waits
# by buffers at the head of the other's tree, behind the divider's tap. clk_rx
# is asynchronous, but in shift mode its registers share clk_scan with the
# others, so its tree is brought to clk_tx's latency too.
set balance_buffer BUFx4f_ASAP7_75t_SL
set delay_buffer   BUFx2_ASAP7_75t_R
set rx_root_pin    [[clock_mux rx] findITerm Y]
set balance_step 0
while {$balance_step < 16} {
    set tx_latency [mean_late_latency clk_tx]
    set cfg_gap    [expr {[mean_late_latency clk_cfg] - $tx_latency}]
    set rx_gap     [expr {[mean_late_latency clk_rx] - $tx_latency}]
    puts [format "clock balance: clk_cfg - clk_tx = %.1f ps, clk_rx - clk_tx = %.1f ps" $cfg_gap $rx_gap]
    if {abs($cfg_gap) < 10.0 && $rx_gap > -10.0} break
    if {$cfg_gap > 10.0} {
        set loads {}
        foreach iterm [[$tx_root_pin getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $divider} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        insert_buffer -buffer_cell $balance_buffer -load_pins $loads \
            -buffer_name clock_balance_tx -net_name clock_balance_tx
    } elseif {$cfg_gap < -10.0} {
        insert_buffer -buffer_cell $balance_buffer -net [[$cfg_root_pin getNet] getName] \
            -buffer_name clock_balance_cfg -net_name clock_balance_cfg
    } else {
        insert_buffer -buffer_cell $balance_buffer -net [[$rx_root_pin getNet] getName] \
            -buffer_name clock_balance_rx -net_name clock_balance_rx
    }
    estimate_parasitics -placement
    incr balance_step
}

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------

read_shift_mode
set_mode shift
estimate_parasitics -placement

# In shift mode clk_scan reaches the clk_cfg tree without the divider. A
# chain of buffers on the mux's scan input stands in for it, sized until the
# clk_cfg registers see clk_scan with the latency of the clk_tx registers.
set scan_pins {}
foreach iterm [$cfg_mux getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk_scan"} {
        lappend scan_pins [$cfg_mux getName]/[[$iterm getMTerm] getName]
    }
}
set delay_step 0
while {$delay_step < 24} {
    set cfg_latency [mean_scene_latency clk_scan shift_slow u_config_regs.]
    set tx_latency  [mean_scene_latency clk_scan shift_slow u_transmit_side.]
    set gap [expr {$cfg_latency - $tx_latency}]
    puts [format "scan delay: clk_cfg registers %.1f ps, clk_tx registers %.1f ps" $cfg_latency $tx_latency]
    if {$gap > -12.0} break
    insert_buffer -buffer_cell $delay_buffer -load_pins $scan_pins \
        -buffer_name clock_scan_delay -net_name clock_scan_delay
    estimate_parasitics -placement
    incr delay_step
}
set_mode func

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Nets of the tree that reach no register or macro keep twice the spacing,
# against crosstalk on the long runs. Their width stays the least, since the
# kit's width tables allow no width between the least and five times it.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf_|clock_)} [[$driver getInst] getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock tree: $trunks trunk nets on the trunk rule"

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival at each clock's registers.
set ::clock_tree_built 1
read_sdc -mode func constraints/gmp_port_func.sdc
set_propagated_clock [all_clocks]
set_mode shift
read_sdc -mode shift constraints/gmp_port_shift.sdc
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

report_stage_slacks $flow_dir/cts_slack_before.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Both modes hold scan_en by case analysis, which hides the slew of its tree
# from repair, while sign-off holds every pin to Liberty's slew limit. Its
# tree is repaired with the input free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
claim_channel_repeaters
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_stage_cells $flow_dir/cts_cells.rpt
report_stage_slacks $flow_dir/cts_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -scenes slow > $flow_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes fast >> $flow_dir/cts_paths.rpt

write_db $flow_dir/5_cts.odb
