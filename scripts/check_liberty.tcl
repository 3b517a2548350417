# ------------------------------------------------------------------------------
# check_liberty.tcl
# Timing view read back under its library name
# ------------------------------------------------------------------------------

set path     $::env(CHECK_LIBERTY)
set expected $::env(CHECK_LIBRARY)

if {![file readable $path]} {
    puts "FAIL  missing input $path"
    exit 1
}
if {[catch {read_liberty $path} message]} {
    puts "FAIL  $path does not read: $message"
    exit 1
}

set names [lmap library [get_libs *] { get_name $library }]
if {$names ne [list $expected]} {
    puts "FAIL  library [join $names {, }] in $path, $expected expected"
    exit 1
}

set cell [get_lib_cells -quiet $expected/gmp_port]
if {![llength $cell]} {
    puts "FAIL  no cell gmp_port in $path"
    exit 1
}

# A bus comes back as one pin and as one for each of its bits, so only bits
# and single pins count as ports.
set names [lmap pin [get_lib_pins -quiet $expected/gmp_port/*] { get_name $pin }]
set buses {}
foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        dict set buses $bus 1
    }
}
set ports [lmap name $names { if {[dict exists $buses $name]} continue; set name }]
if {![llength $ports]} {
    puts "FAIL  cell gmp_port of $path has no pins"
    exit 1
}

puts "PASS  $path reads as library $expected, cell gmp_port with [llength $ports] ports"
puts "liberty: PASS"
