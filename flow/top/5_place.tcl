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

# Port buffers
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

# West channel, between columns 0 and 1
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

# Seeded scatter over each unit's region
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
# Anchored registers
# ------------------------------------------------------------------------------

proc region_centre {name} {
    lassign [dict get $::regions $name] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_y0   [expr {$tile_top + $halo_y}]
set strip_y1   [$core yMax]
set strip_row  [expr {[$core yMin] + (($strip_y0 + $strip_y1) / 2 - [$core yMin]) / $row_height * $row_height}]

# Pipe stages as blocks of rows
set per_row 16
set taken {}
proc overlaps {box} {
    foreach other $::taken {
        lassign $other x0 y0 x1 y1
        if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
            return 1
        }
    }
    return 0
}

set anchored {}
foreach {pattern from to} $anchors {
    set stages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} continue
        set stage 0
        regexp {\.stage\\?\[(\d+)} [$inst getName] -> stage
        dict lappend stages $stage $inst
    }
    if {![dict size $stages]} {
        error "anchor $pattern matches no register"
    }
    lassign [region_centre $from] from_x from_y
    lassign [region_centre $to] to_x to_y
    set count [dict size $stages]
    foreach stage [lsort -integer [dict keys $stages]] {
        set named    [lsort -dictionary -index 0 [lmap inst [dict get $stages $stage] {list [$inst getName] $inst}]]
        set insts    [lmap entry $named {lindex $entry 1}]
        set fraction [expr {($stage + 1.0) / ($count + 1)}]
        set width    [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
        set width    [expr {(($width + $site_width - 1) / $site_width) * $site_width}]
        set columns  [expr {min([llength $insts], $per_row)}]
        set rows     [expr {([llength $insts] + $per_row - 1) / $per_row}]
        set x0 [expr {int($from_x + $fraction * ($to_x - $from_x)) - $columns * $width / 2}]
        set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
        set y0 $strip_row
        while {[overlaps [list $x0 $y0 [expr {$x0 + $columns * $width}] [expr {$y0 + $rows * $row_height}]]]} {
            set y0 [expr {$y0 + $row_height}]
        }
        if {$y0 + $rows * $row_height > $strip_y1} {
            error "no room in the north strip for $pattern stage $stage"
        }
        lappend taken [list $x0 $y0 [expr {$x0 + $columns * $width}] [expr {$y0 + $rows * $row_height}]]
        set index 0
        foreach inst $insts {
            $inst setLocation [expr {$x0 + ($index % $per_row) * $width}] [expr {$y0 + ($index / $per_row) * $row_height}]
            $inst setPlacementStatus FIRM
            lappend anchored $inst
            incr index
        }
        puts [format "Anchored %3d registers of %s stage %d at (%.1f, %.1f)" [llength $insts] $pattern $stage \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
}

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

# Global placement, ideal clocks
global_placement -timing_driven -routability_driven -incremental -density $place_density

foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

source flow/clone_registers.tcl
source flow/top/scan_order.tcl

# Port buffers are kept from here on, because timing repair would otherwise
# remove some of them.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[regexp {^BUF} [[$cell getMaster] getName]]} {
            set_dont_touch [get_cells [$cell getName]]
        }
    }
}

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

# scan_en's case is lifted before the wires are estimated, because the
# estimator skips nets held by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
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
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
puts "setup violators [sta::endpoint_violation_count max]"
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
