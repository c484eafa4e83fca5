# ------------------------------------------------------------------------------
# 7_eco.tcl
# MAC tile timing ECO on the routed database
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

define_corners ss ff
foreach corner {ss ff} {
    foreach lib $env(KIT_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

read_db $build/6_route.odb
set_kit_wires
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Misses on extracted wires
# ------------------------------------------------------------------------------

proc count_misses {} {
    return [dict create \
        setup       [sta::endpoint_violation_count max] \
        hold        [sta::endpoint_violation_count min] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
}

# The constraints are read after the wires, because the port budgets'
# reference register is chosen then. The wires are then read again for the
# ports' loads.
read_corner_spef $build/6_route.spef
set ::clock_tree_built 1
read_sdc constraints/wgrad_tile_func.sdc
read_corner_spef $build/6_route.spef

# scan_en lifted for the whole stage
lift_scan_enable

set before [count_misses]
set report $build/7_eco.rpt
set summary [open $report w]
puts $summary "before: $before"
puts $summary [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# One repair round on the failing ends
set misses [tcl::mathop::+ {*}[dict values $before]]
if {$misses > 0} {
    remove_fill_cells
    set block [ord::get_db_block]
    set standing {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]} {
        repair_design
    }
    repair_timing -setup -hold -setup_margin 5 -hold_margin 18 -skip_pin_swap -skip_buffer_removal
    lock_standing_cells $block $standing
    detailed_placement
    release_standing_cells
    global_route -end_incremental -verbose

    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M6 \
        -output_drc           $build/7_eco_drc.rpt \
        -verbose              1
    check_antennas -report_file $build/7_eco_antenna.rpt

    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement
    puts $summary "repaired, routed again and filled"
} else {
    puts $summary "no end misses and no broken limit, the database stands"
}
close $summary

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/7_eco.odb
write_def $build/7_eco.def
