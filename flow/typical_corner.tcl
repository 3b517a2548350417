# ------------------------------------------------------------------------------
# typical_corner.tcl
# Typical corner views for reports and hand-off
# ------------------------------------------------------------------------------

# The layout stages time slow and fast alone. Hold is also judged at the
# typical corner, and the hand-off has a timing view there.
set corner_libs(typical) {}
foreach vt $threshold_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend corner_libs(typical) $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${date}.lib.gz
    }
    lappend corner_libs(typical) $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macro_masters {
    lappend corner_libs(typical) $lib_dir/$macro.lib
}
