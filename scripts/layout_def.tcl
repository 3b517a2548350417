# ------------------------------------------------------------------------------
# layout_def.tcl
# DEF of a layout database for the checks
# ------------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
