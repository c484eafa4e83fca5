# ------------------------------------------------------------------------------
# 4_repair.tcl
# Repair of what the ECO nets break, on extracted wires
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl
source flow/eco/room.tcl

set build build/eco

define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat $env(KIT_LIBS_[string toupper $corner]) $env(KIT_MACRO_LIBS_[string toupper $corner])] {
        read_liberty -corner $corner $lib
    }
}

read_db $build/3_route.odb
set_kit_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/top/clock_report.tcl

read_corner_spef $build/3_route.spef
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc
read_corner_spef $build/3_route.spef
lift_scan_enable

proc electrical {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

set report [open $build/4_repair.rpt w]

proc misses {report label} {
    set count 0
    foreach corner {ss ff} {
        set setup [worst_slack max $corner]
        set hold  [worst_slack min $corner]
        puts $report [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
        if {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin} {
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

# Every release cell is held (dont_touch) and locked, so that repair can only
# size the new cells and buffer nets. Fill comes off for the repair and goes
# back after routing, and the repair's buffers take the free sites nearest
# to where it put them, where need be in place of decaps.
set start_cells {}
set new_cells {}
set channel [open $build/2_place_cells.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set new_cells $name 1
}
close $channel
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The nets that the ECO made or joined are the only ones open to repair,
# since design repair would else buffer the released long wires, which no
# limit asks for.
set open_nets {}
dict for {name flag} $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set open_nets [$net getName] 1
        }
    }
}
puts $report "nets open to repair [dict size $open_nets]"

if {[misses $report before]} {
    remove_fill_cells
    set locked_start {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked_start $inst
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells [$inst getName]]} {
            $inst setDoNotTouch true
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
            $net setDoNotTouch true
            lappend held_nets $net
        }
    }
    global_route -start_incremental
    if {[tcl::mathop::+ {*}[electrical]]} {
        repair_design
    }
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_pin_swap
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells [$inst getName]]} {
            $inst setDoNotTouch false
        }
    }
    foreach net $held_nets {
        $net setDoNotTouch false
    }

    # Cells that repair added or resized take their room again.
    set added {}
    set placed {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        if {![dict exists $start_cells $name]} {
            lappend added $inst
        }
        lappend placed $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }

    set removed_cells {}
    if {[llength $placed]} {
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set targets {}
        foreach inst $placed {
            dict set targets $inst [cell_centre $inst]
            $inst setPlacementStatus NONE
        }
        set ys [lmap {inst point} $targets {lindex $point 1}]
        room_rows [expr {[tcl::mathfunc::min {*}$ys] - 12 * $row_height}] [expr {[tcl::mathfunc::max {*}$ys] + 12 * $row_height}]
        dict for {inst point} $targets {
            lassign [take_room $inst {*}$point] distance taken_out
            lappend removed_cells {*}$taken_out
        }
    }
    if {[catch {detailed_placement} message]} {
        foreach inst $placed {
            puts $report "placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
        }
        close $report
        error $message
    }
    foreach inst $locked_start {
        $inst setPlacementStatus PLACED
    }
    check_placement

    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report "cells added [llength $added], resized [expr {[llength $placed] - [llength $added]}]"
    foreach inst $added {
        puts $report "added [$inst getName] [[$inst getMaster] getName]"
    }
    puts $report "decap cells taken out [llength $removed_cells]"
    foreach entry $removed_cells {
        lassign $entry name master x y
        puts $report [format "taken out %s %s at (%.3f, %.3f)" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts $report "nets routed again [dict size $touched]"

    global_route -end_incremental -verbose
    route_in_detail $build/4_repair_drc.rpt $signal_layers $route_extra_calls
    puts $report "router violations [router_violations $build/4_repair_drc.rpt]"
    filler_placement $fill_cells
    global_connect
    check_placement
} else {
    puts $report "no end misses and no broken limit at either corner, the database stands"
}
close $report

write_db  $build/4_repair.odb
write_def $build/4_repair.def
