# ------------------------------------------------------------------------------
# libraries.tcl
# Cell and macro views of every flow stage
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set flow_dir     $::env(FLOW_DIR)
set threshold_flavours {L R SL}
set macro_masters      {fakeregfile_128x64 fakeram7_128x64}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $threshold_flavours {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lef_files $lef_dir/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Slow and fast corners. The macros have one typical view, which serves both.
set corner_libs(slow) {}
set corner_libs(fast) {}
foreach {corner tag} {slow SS fast FF} {
    foreach vt $threshold_flavours {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend corner_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
        }
        lappend corner_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        lappend corner_libs($corner) $lib_dir/$macro.lib
    }
}
