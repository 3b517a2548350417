# ------------------------------------------------------------------------------
# power_grid.tcl
# Supply rails, straps and top mesh
# ------------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

read_db $flow_dir/1_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Mesh positions
# ------------------------------------------------------------------------------

# The M8 and M9 mesh repeats at a whole fraction of the store column pitch, no
# wider than 10.8 um, so that an M9 strap pair lies over the middle of every
# store column. Pairs along the four core edges feed the rows at the ends.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set column_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || ![regexp $store_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_margin}]
}
set column_centres [lsort -real -unique $column_centres]
if {[llength $column_centres] != $store_columns} {
    error "power grid: [llength $column_centres] store columns found, $store_columns expected"
}
set column_pitch [expr {([lindex $column_centres end] - [lindex $column_centres 0]) / ($store_columns - 1)}]

proc on_grid {value} {
    expr {floor($value * 250 + 1e-6) / 250.0}
}

set mesh_width   1.6
set mesh_spacing 1.0
set pair_width   [expr {2 * $mesh_width + $mesh_spacing}]
set mesh_pitch   [on_grid [expr {$column_pitch / ceil($column_pitch / 10.8)}]]

# An offset places the centre of a pair's first strap, but pdngen takes no
# offset beyond the core width less a pair, so the east pair stands half a
# strap inside the core edge. The M9 pairs between the edge pairs are centred
# on the first column. Those that would crowd an edge pair are left out.
set edge_offset [expr {$mesh_width / 2}]
set east_offset [on_grid [expr {$core_width - $pair_width}]]
set first       [expr {[lindex $column_centres 0] - $pair_width / 2 + $mesh_width / 2}]
while {$first - $mesh_pitch >= $edge_offset + $pair_width + $mesh_spacing} {
    set first [expr {$first - $mesh_pitch}]
}
set first    [on_grid $first]
set m9_pairs [expr {int(floor(($east_offset - $mesh_spacing - $pair_width - $first) / $mesh_pitch)) + 1}]

# M8 pairs run from the south edge to the north edge, at the pitch nearest
# the mesh pitch that fits a whole number of them.
set m8_pitch [on_grid [expr {($core_height - $pair_width) / round(($core_height - $pair_width) / $mesh_pitch)}]]

puts [format "power grid: column pitch %.3f um, mesh pitch %.3f um with %d M9 pairs between the edge pairs, M8 pitch %.3f um" \
    $column_pitch $mesh_pitch $m9_pairs $m8_pitch]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 under every row, straps on M5 to M7, and a mesh on M8 and
# M9 that carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# The single-cut M2 to M5 via stacks on the 18 nm rails are the largest
# resistance between a cell and M9, so the M5 straps stand 2.7 um apart. At
# 4.05 um a clock buffer at the end of a channel row, beside a store macro's
# keep-out, dropped 2.14%. The M6 offset puts a strap pair just south of the
# band.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 8.1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4

add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset $edge_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $first -number_of_straps $m9_pairs
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $core_width \
    -offset $edge_offset -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $core_width \
    -offset $east_offset -number_of_straps 1

# Vias from M6 up are spaced wider than pdngen's own arrays, which break the
# cut spacing rules of V6 and the GDS check of V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width. M5 straps over each
# macro pick them up, M6 and M7 straps of its own carry them up, and the core
# grid's M8 crosses every macro. A store macro draws about 15 mA at the slow
# corner, and its M5 straps between M6 straps 10.8 um apart dropped 20 mV, so
# its M6 straps stand at half the core pitch. M6 is the only layer that crosses
# the band east-west, which leaves it 88% of its tracks over the macros.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo {0.0 0.0 0.0 0.0} -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/2_power_grid.odb
