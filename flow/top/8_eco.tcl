# ------------------------------------------------------------------------------
# 8_eco.tcl
# Engine top timing ECO on the routed database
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

read_db $build/7_route.odb
set_kit_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

source flow/top/clock_report.tcl

# The constraints are read after the wires, because the port budgets'
# reference register is chosen then. The wires are then read again for the
# ports' loads.
read_corner_spef $build/7_route.spef
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc
read_corner_spef $build/7_route.spef

# scan_en lifted for the whole stage
lift_scan_enable

proc electrical {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

set report [open $build/8_eco.rpt w]

proc misses {report label} {
    set count 0
    foreach corner {ss ff} {
        set setup [worst_slack max $corner]
        set hold  [worst_slack min $corner]
        puts $report [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
        if {$setup < 0 || $hold < 0} {
            incr count
        }
    }
    set electrical [electrical]
    puts $report "$label: slew, capacitance and fanout violations $electrical"
    return [expr {$count + [tcl::mathop::+ {*}$electrical]}]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Repair only where an end misses or a limit breaks. Design repair runs only
# when the extracted wires break a limit, because it works on estimated wires.
if {[misses $report before]} {
    remove_fill_cells
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    if {[tcl::mathop::+ {*}[electrical]]} {
        repair_design
    }
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_pin_swap
    lock_standing_cells $block $before
    detailed_placement
    release_standing_cells

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report "wires of [dict size $touched] nets taken off and routed again"

    global_route -end_incremental -verbose
    route_in_detail $build/8_eco_drc.rpt $signal_layers $route_extra_calls
    puts $report "router violations [router_violations $build/8_eco_drc.rpt]"
    filler_placement $fill_cells
    global_connect
    check_placement
} else {
    puts $report "no end misses and no broken limit at either corner, the database stands"
}
close $report

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/8_eco.odb
write_def $build/8_eco.def
