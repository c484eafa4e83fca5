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

# M6 is the tile's top layer, and its supply straps are the pins that the top
# joins from M7.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -verbose -congestion_report_file $build/6_route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

# The port budgets' reference register is chosen when the constraints are
# read, so they are read once the wires are annotated, and the parasitics are
# then annotated again for the ports' loads.
set ::clock_tree_built 1
read_sdc constraints/wgrad_tile_func.sdc
estimate_parasitics -global_routing

# scan_en's case analysis is lifted for the repairs, as after the clock tree.
global_route -start_incremental
lift_scan_enable
estimate_parasitics -global_routing
repair_design
# The stage limit of 750 ps holds setup 83 ps above the period. Port buffers
# stay, as after the tree.
repair_timing -setup -hold -setup_margin 88 -hold_margin 18 -skip_pin_swap -skip_buffer_removal
hold_scan_enable
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/6_route_congestion_repair.rpt

check_placement

# ------------------------------------------------------------------------------
# Decoupling
# ------------------------------------------------------------------------------

# Decaps take every free site within 4 um of a bank's clock gate, before
# detailed routing, so that the router sees their M1 shapes. Elsewhere the
# free sites stay for the routed repair's buffers.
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

# ASAP7 has no antenna rules. The check still runs, so that a rule of another
# kit would show here.
check_antennas -report_file $build/6_route_antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers take the other free sites, because decap cells placed after
# routing can break spacing to the wires. The taps stay where they are.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/6_route.odb
write_def $build/6_route.def
