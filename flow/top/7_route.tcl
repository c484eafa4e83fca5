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

# Layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route -verbose -congestion_report_file $build/7_route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Timing alone is repaired, because design repair on global routes buffers
# long wires that break no limit and crowds the SRAM channels.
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

# Decaps east of the tile row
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

# ASAP7 has no antenna rules. The check runs so that another kit's rules
# would show.
check_antennas -report_file $build/7_route_antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, because decaps placed after routing can break spacing
# to the wires.
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/7_route.odb
write_def $build/7_route.def
