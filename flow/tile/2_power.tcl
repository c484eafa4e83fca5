# ------------------------------------------------------------------------------
# 2_power.tcl
# MAC tile taps and power grid
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

read_db $build/1_floorplan.odb

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

place_kit_taps

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Rails, M5 straps and M6 pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
# M5 straps centred across the core
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set pair_width [expr {2 * 0.12 + 0.072}]
set strap_gaps [expr {int(($core_width - $pair_width) / 5.4)}]
set m5_offset  [expr {($core_width - $pair_width - $strap_gaps * 5.4) / 2.0}]
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/2_1_power.odb
write_def $build/2_1_power.def
