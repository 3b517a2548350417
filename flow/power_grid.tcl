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
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 under every row, straps on M5 to M7, and a mesh on M8 and
# M9 that carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# The single-cut M2 to M5 via stacks on the 18 nm rails are the largest
# resistance between a cell and M9, so the M5 straps stand 2.7 um apart. At
# 10.8 um the clock buffers along the store band's south edge dropped 83 mV.
# The M6 offset puts a strap pair just south of the band, whose edge rows
# carry four times the average power density.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 8.1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 5.4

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
