# ------------------------------------------------------------------------------
# 7_route.tcl
# Engine top global and detailed routing, fill
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/wgrad_top

define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat $env(KIT_LIBS_[string toupper $corner]) $env(KIT_MACRO_LIBS_[string toupper $corner])] {
        read_liberty -corner $corner $lib
    }
}

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc
set_kit_wires
set_wire_rc -clock -layer $clock_estimate_layer

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals on M2 to M7, M8 and M9 for the supplies alone. The router stops on
# any overflow.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route -verbose -congestion_report_file $build/7_route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Slew, load and fanout were repaired after placement and the tree. Another
# round of design repair here only buffers long wires and wires over the
# SRAMs, which no limit asks for, and those buffers crowd the SRAM channels
# until they overflow. Timing alone is repaired, with scan_en's case lifted
# as after the tree.
lift_scan_enable
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin -skip_pin_swap
hold_scan_enable
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/7_route_congestion_repair.rpt

check_placement

# ------------------------------------------------------------------------------
# Decoupling
# ------------------------------------------------------------------------------

# Decaps take every free site east of the tile row, around the block SRAM
# column, before detailed routing, so that the router sees their M1 shapes.
# Elsewhere the free sites stay for the routed repair's buffers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set east_x0 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        set east_x0 [expr {max($east_x0, [[$inst getBBox] xMax])}]
    }
}
lassign [place_decaps [list [list $east_x0 [$core yMin] [$core xMax] [$core yMax]]] \
    [expr {int($halo_pin_edge * $dbu)}] [expr {int($halo_edge * $dbu)}]] decaps decap_area
puts [format "Decaps east of the tiles: %d cells, %.1f um2" $decaps $decap_area]
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

route_in_detail $build/7_route_drc.rpt $signal_layers $route_extra_calls

# ASAP7 has no antenna rules; the check runs so that a rule of another kit
# would show here.
check_antennas -report_file $build/7_route_antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers take the other free sites, because decap cells placed after
# routing can break spacing to the wires. The taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/7_route.odb
write_def $build/7_route.def
