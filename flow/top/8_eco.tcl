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
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc
set_kit_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners take the same
# parasitics, as at sign-off.
proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
}

source flow/top/clock_report.tcl

# Limits count with the case analysis on scan_en lifted, since its net is
# held to them in both modes.
proc electrical {} {
    unset_case_analysis [get_ports scan_en]
    set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
    return $counts
}

extract
set report [open $build/8_eco.rpt w]
foreach corner {ss ff} {
    set setup_before($corner) [worst_slack max $corner]
    set hold_before($corner)  [worst_slack min $corner]
    puts $report [format "before %s: setup %.1f ps, hold %.1f ps" $corner $setup_before($corner) $hold_before($corner)]
}
set electrical_before [electrical]
puts $report "before: slew, capacitance and fanout violations $electrical_before"

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# A round runs only where an end misses at a corner or a net breaks a slew,
# load or fanout limit. Cells that the repair
# adds, sizes or moves have the wires of their nets taken off, and the router
# rebuilds those from incremental global routes. Fill goes first and comes
# back at the end.
set misses [tcl::mathop::+ {*}$electrical_before]
foreach corner {ss ff} {
    if {$setup_before($corner) < 0 || $hold_before($corner) < 0} {
        incr misses
    }
}

if {$misses} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_pin_swap
    detailed_placement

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
    puts $report "repair round: wires of [dict size $touched] nets taken off and routed again"

    global_route -end_incremental -verbose
    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    $signal_top_layer \
        -output_drc           $build/8_eco_drc.rpt \
        -verbose              1
    filler_placement $fill_cells
    global_connect
    check_placement

    extract
    foreach corner {ss ff} {
        puts $report [format "after %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack max $corner] [worst_slack min $corner]]
    }
    puts $report "after: slew, capacitance and fanout violations [electrical]"
    puts $report "router violations: [regexp -all {violation type:} [read [set channel [open $build/8_eco_drc.rpt]]]]"
    close $channel
} else {
    puts $report "no end misses and no broken limit at either corner: the routed database stands"
}
close $report

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/8_eco.odb
write_def $build/8_eco.def
