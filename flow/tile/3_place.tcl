# ------------------------------------------------------------------------------
# 3_place.tcl
# MAC tile placement, scan chains and design repair
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

read_kit_libraries ss
read_db $build/2_2_scan.odb
read_sdc constraints/wgrad_tile_func.sdc
set_kit_wires
set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

# Port buffers, scan_en's with its case lifted
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# PE columns start in their lane bands. Names keep the netlist's escapes, as
# in column\[3\].pe.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set band  [expr {[$core dy] / 8.0}]
expr {srand(1)}
foreach inst [$block getInsts] {
    if {[regexp {^column\\\[(\d+)\\\]\.} [$inst getName] -> column]} {
        set x [expr {[$core xMin] + int(rand() * ([$core dx] - 2000))}]
        set y [expr {[$core yMin] + int(($column + 0.2 + 0.6 * rand()) * $band)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Global placement, ideal clocks
global_placement -timing_driven -incremental -density 0.76

source flow/clone_registers.tcl
source flow/tile/scan_order.tcl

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

write_db  $build/3_place.odb
write_def $build/3_place.def

estimate_parasitics -placement

set report $build/3_place_timing.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report

set summary [open $report a]
set heights {}
foreach inst [$block getInsts] {
    if {[regexp {^column\\\[(\d+)\\\]\.} [$inst getName] -> column]} {
        dict lappend heights $column [expr {[lindex [$inst getLocation] 1] / 1000.0}]
    }
}
foreach column [lsort -integer [dict keys $heights]] {
    set values [dict get $heights $column]
    puts $summary [format "PE column %d registers: mean y %.1f um, from %.1f to %.1f um" $column \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $summary "setup violators [sta::endpoint_violation_count max]"
puts $summary "hold violators [sta::endpoint_violation_count min]"
close $summary
