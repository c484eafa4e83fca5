# ------------------------------------------------------------------------------
# 5_place.tcl
# Engine top placement, scan chains and design repair
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/wgrad_top

read_kit_libraries ss
read_db $build/4_scan.odb
read_sdc constraints/wgrad_top_func.sdc
set_kit_wires
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Every port that switches gets a buffer of its own, as in the tile.
buffer_ports

# ------------------------------------------------------------------------------
# Regions of the plan
# ------------------------------------------------------------------------------

proc boxes_of {master_name} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend boxes [$inst getBBox]
        }
    }
    return $boxes
}

proc edge_of {boxes side} {
    set values [lmap box $boxes {$box $side}]
    if {$side in {xMin yMin}} {
        return [tcl::mathfunc::min {*}$values]
    }
    return [tcl::mathfunc::max {*}$values]
}

set buffer_boxes [boxes_of $buffer_master]
set tile_boxes   [boxes_of $tile_master]
set block_boxes  [boxes_of $block_master]
set halo_x [expr {int($halo_pin_edge * $dbu)}]
set halo_y [expr {int($halo_edge * $dbu)}]

# The west channel is the first gap east of the west edge, between SRAM
# columns 0 and 1.
set column_edges [lsort -integer -unique [lmap box $buffer_boxes {$box xMax}]]
set column_starts [lsort -integer -unique [lmap box $buffer_boxes {$box xMin}]]
set west_x0 [expr {[lindex $column_edges 0] + $halo_x}]
foreach start $column_starts {
    if {$start > $west_x0} {
        set west_x1 [expr {$start - $halo_x}]
        break
    }
}
set stack_top [edge_of $buffer_boxes yMax]
set tile_top  [edge_of $tile_boxes yMax]
set clock_x   [[[$block findBTerm clk] getBBox] xMin]

set regions [dict create \
    west_channel [list $west_x0 [$core yMin] $west_x1 $stack_top] \
    feed_channel [list [expr {[edge_of $buffer_boxes xMax] + $halo_x}] [$core yMin] \
                       [expr {[edge_of $tile_boxes xMin] - $halo_x}] [$core yMax]] \
    east_channel [list [expr {[edge_of $tile_boxes xMax] + $halo_x}] [$core yMin] \
                       [expr {[edge_of $block_boxes xMin] - $halo_x}] [$core yMax]] \
    northwest    [list [$core xMin] [expr {$stack_top + $halo_y}] \
                       [edge_of $buffer_boxes xMax] [$core yMax]] \
    clock        [list [expr {$clock_x - 10 * $dbu}] [expr {$tile_top + $halo_y}] \
                       [expr {$clock_x + 10 * $dbu}] [$core yMax]]]

# ------------------------------------------------------------------------------
# Starting places
# ------------------------------------------------------------------------------

# Registers are scattered over their unit's region by a seeded draw, so that
# runs repeat.
expr {srand(1)}
set seeded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    foreach {pattern region} $unit_regions {
        if {![string match $pattern [$inst getName]]} continue
        lassign [dict get $regions $region] x0 y0 x1 y1
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {$x0 + int(rand() * ($x1 - $x0 - $width))}] \
                          [expr {$y0 + int(rand() * ($y1 - $y0 - $height))}]
        $inst setPlacementStatus PLACED
        incr seeded
        break
    }
}
puts "Registers started in their regions: $seeded"

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

# Clocks stay ideal until the tree is built.
global_placement -timing_driven -incremental -density $place_density

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/5_place.odb
write_def $build/5_place.def

estimate_parasitics -placement

set report $build/5_place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -format end -group_path_count 20 >> $report
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
puts "setup violators [sta::endpoint_violation_count max]"
report_wns -digits 1
report_tns -digits 1
report_design_area
