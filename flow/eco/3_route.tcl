# ------------------------------------------------------------------------------
# 3_route.tcl
# ECO nets routed again, decaps, fill and supplies
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/eco

read_kit_libraries ss
read_db $build/2_place.odb
set_kit_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Every net on a pin of a new cell, and every net that the edit left with a
# pin fewer
set changed {}
foreach name [read_lines $build/2_place_cells.txt] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach name [read_lines $build/1_netlist_nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
    }
}

# ------------------------------------------------------------------------------
# Decaps
# ------------------------------------------------------------------------------

# The sites that the new cells left over east of the tile row take decaps
# again before detailed routing, as in the route stage of the release.
set east_x0 0
set serial  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        set east_x0 [expr {max($east_x0, [[$inst getBBox] xMax])}]
    }
    if {[regexp {^decap_(\d+)$} [$inst getName] -> number]} {
        set serial [expr {max($serial, $number)}]
    }
}
set ::decap_serial $serial
lassign [place_decaps [list [list $east_x0 [$core yMin] [$core xMax] [$core yMax]]] \
    [expr {int($halo_pin_edge * $dbu)}] [expr {int($halo_edge * $dbu)}]] decaps decap_area
puts [format "Decaps back east of the tiles: %d cells, %.1f um2" $decaps $decap_area]
global_connect
check_placement

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

global_route -start_incremental
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -verbose -congestion_report_file $build/3_route_congestion.rpt

route_in_detail $build/3_route_drc.rpt $signal_layers $route_extra_calls
check_antennas -report_file $build/3_route_antenna.rpt

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

set report [open $build/3_route.rpt w]
puts $report "nets routed again [dict size $changed]"
puts $report "decaps placed again $decaps"
puts $report "router violations [router_violations $build/3_route_drc.rpt]"
close $report

write_db  $build/3_route.odb
write_def $build/3_route.def
