# ------------------------------------------------------------------------------
# 6_route.tcl
# MAC tile global and detailed routing, fill
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

define_corners ss ff
foreach corner {ss ff} {
    foreach lib $env(KIT_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

read_db $build/5_cts.odb
set_kit_wires
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Layers, M6 on top
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -verbose -congestion_report_file $build/6_route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

# The constraints are read after the wires, because the port budgets'
# reference register is chosen then. The wires are then read again for the
# ports' loads.
set ::clock_tree_built 1
read_sdc constraints/wgrad_tile_func.sdc
estimate_parasitics -global_routing

# scan_en lifted for the repairs
global_route -start_incremental
lift_scan_enable
estimate_parasitics -global_routing
repair_design
# Setup margin for the 750 ps stage limit
repair_timing -setup -hold -setup_margin 88 -hold_margin 18 -skip_pin_swap -skip_buffer_removal
hold_scan_enable
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/6_route_congestion_repair.rpt

check_placement

# ------------------------------------------------------------------------------
# Decoupling
# ------------------------------------------------------------------------------

# Decaps beside the bank clock gates
set block [ord::get_db_block]
set reach [expr {4 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
}
lassign [place_decaps $boxes] decaps decap_area
puts [format "Decaps at %d clock gates: %d cells, %.1f um2" [llength $boxes] $decaps $decap_area]
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M6 \
    -output_drc           $build/6_route_drc.rpt \
    -verbose              1

# ASAP7 has no antenna rules. The check runs so that another kit's rules
# would show.
check_antennas -report_file $build/6_route_antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, because decaps placed after routing can break spacing
# to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/6_route.odb
write_def $build/6_route.def
