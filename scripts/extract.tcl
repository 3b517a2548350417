# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed layout for every check session
# ------------------------------------------------------------------------------

source scripts/check_session.tcl

set block [read_layout]
set spef  [require_env CHECK_SPEF]

# The layer values of the extraction come in the libraries' units.
foreach file [corner_liberty ss] {
    read_liberty $file
}

extract_layout
write_spef $spef
if {![file size $spef]} {
    abort "empty parasitics in $spef"
}

note "parasitics of [llength [$block getNets]] nets in $spef"
puts "extract: PASS"
