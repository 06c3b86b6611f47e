source [file join [file dirname [info script]] libraries.tcl]
read_db $results/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and macros alike, M7 straps only between the
# reserved M7 bands, and M8 and M9 straps to the block's supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 pair in each 19.2 um period sits in the free part of the period, between 12.8 and 25.6 um from the die edge.
# M8 carries two VDD/VSS pairs in each 12.8 um period of M9 (pitch 6.4 um, 1.6 um between straps): with one pair,
# the west strip and the top row, 25 to 50 um from the nearest VSS bump, drop more than 2% at SS.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 19.2 -offset [expr {17.6 - $core_x}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The fakeram supply pins are M4 bars across the macro, reached from the M5 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/2_pdn.odb
