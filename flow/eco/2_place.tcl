# ------------------------------------------------------------------------------
# 2_place.tcl
# ECO cells placed, clocked and scanned on the released top
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl
source flow/scan_stitch.tcl
source flow/eco/room.tcl
source flow/eco/netlist_edit.tcl

set build build/eco

read_kit_libraries ss
read_db $build/1_netlist.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The new registers become scan flops first, since SDFH is wider than the
# DFFHQN that synthesis gave them.
source flow/scan_swap.tcl

# Fill comes off whole and goes back after routing. Decaps give way only
# where a new cell needs their sites, and are listed.
remove_fill_cells

set new_cells {}
set start_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend new_cells $inst
    } else {
        dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Each new cell aims at the mean of its nets, and each net counts at the
# centre of its other pins. A start cell's pin stands where it is, a new
# cell's where it aims. Nets of more than 12 pins (clock, scan enable, reset
# copies, the read address) are left out, as their far ends would pull every
# cell to the middle of the die, unless a cell has no other net.
set target {}
foreach inst $new_cells {
    dict set target $inst {}
}

proc net_points {net inst wide} {
    set points {}
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] > 12} {
        if {!$wide} {
            return {}
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
                set pins [list $iterm]
                break
            }
        }
        if {[llength $pins] > 12} {
            return {}
        }
    }
    foreach pin $pins {
        if {[string match *dbBTerm* $pin]} {
            set box [$pin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            continue
        }
        set other [$pin getInst]
        if {$other eq $inst} continue
        if {[dict exists $::target $other]} {
            if {[dict get $::target $other] ne ""} {
                lappend points [dict get $::target $other]
            }
        } else {
            lappend points [cell_centre $other]
        }
    }
    return $points
}

proc aim {inst wide} {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {SE SI CLK}} continue
        set points [net_points $net $inst $wide]
        if {![llength $points]} continue
        set sum_x [expr {$sum_x + [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set sum_y [expr {$sum_y + [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        incr weight
    }
    return [expr {$weight ? [list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]] : {}}]
}

# A new register stands beside the release register that does the same for
# NaN, which holds it to the block buffer's NaN check, the event pipe and
# the configuration counters. Names are compared without escapes and cell
# suffixes.
set siblings {
    {u_infinity_pipe\.stage\[(\d+)\]} {u_event_pipe.stage[\1][0]}
    {column_infinity}                {column_nan}
    {infinity_}                      {nan_}
}

proc plain_register {name} {
    regsub {\$.*$} [string map {\\ {}} $name] {} name
    return $name
}

set release_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst isPlaced]} {
        dict set release_registers [plain_register [$inst getName]] $inst
    }
}
set anchored {}
foreach inst $new_cells {
    if {![[$inst getMaster] isSequential]} continue
    set name [plain_register [$inst getName]]
    foreach {pattern replacement} $siblings {
        regsub -all $pattern $name $replacement name
    }
    if {![dict exists $release_registers $name]} {
        error "ECO placement: [$inst getName] has no sibling $name"
    }
    dict set anchored $inst [cell_centre [dict get $release_registers $name]]
}

for {set round 0} {$round < 40} {incr round} {
    set next $anchored
    foreach inst $new_cells {
        if {[dict exists $anchored $inst]} continue
        set point [aim $inst 0]
        if {$point eq ""} {
            set point [aim $inst 1]
        }
        dict set next $inst $point
    }
    set target $next
}
foreach inst $new_cells {
    if {[dict get $target $inst] eq ""} {
        error "ECO placement: [$inst getName] has no placed neighbour"
    }
}

# ------------------------------------------------------------------------------
# Drivers by place
# ------------------------------------------------------------------------------

# The edit took any copy of a register, and a release gate wherever it
# stands. Every copy of a register or of its inverters (NAME_cloneN, of
# flow/clone_registers.tcl), and every buffer that layout put behind a start
# cell's output, carries the same value. Now that the new cells have
# their targets, each new load takes the nearest of those nets that stays
# within the sink limit of flow/clone_registers.tcl (30 and the scan input),
# and the targets are found again.
set copies {}
foreach inst [$block getInsts] {
    set key [eco_register_name [$inst getName]]
    if {$key ne [$inst getName]} {
        dict set copies $key {}
    }
}
foreach inst [$block getInsts] {
    set key [eco_register_name [$inst getName]]
    if {[dict exists $copies $key] && [$inst isPlaced]} {
        dict lappend copies $key $inst
    }
}
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc is_start_buffer {inst} {
    return [expr {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $::new_names [$inst getName]]}]
}

# The nets of the same value as the given one, each with its driver
proc same_value_nets {net} {
    set driver [net_driver $net]
    while {$driver ne "" && [is_start_buffer [$driver getInst]]} {
        set net    [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }
    set roots [list $net]
    if {$driver ne ""} {
        set key [eco_register_name [[$driver getInst] getName]]
        if {[dict exists $::copies $key]} {
            set roots {}
            foreach copy [dict get $::copies $key] {
                set output [[$copy findITerm [[$driver getMTerm] getName]] getNet]
                if {$output ne "NULL"} {
                    lappend roots $output
                }
            }
        }
    }
    set nets {}
    while {[llength $roots]} {
        set net   [lindex $roots 0]
        set roots [lrange $roots 1 end]
        set driver [net_driver $net]
        if {$driver ne ""} {
            lappend nets [list $net [$driver getInst]]
        }
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [is_start_buffer [$pin getInst]]} {
                lappend roots [[[$pin getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

set moved_loads 0
foreach inst $new_cells {
    lassign [dict get $target $inst] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || [dict exists $new_names [[$driver getInst] getName]]} continue
        set best ""
        foreach entry [same_value_nets [$iterm getNet]] {
            lassign $entry net source
            if {$net ne [$iterm getNet] && [llength [$net getITerms]] > 31} continue
            lassign [cell_centre $source] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best    $net
                set nearest $distance
            }
        }
        if {$best ne "" && $best ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $best
            incr moved_loads
        }
    }
}
puts "ECO placement: $moved_loads new loads moved to a nearer net of the same value"

for {set round 0} {$round < 40} {incr round} {
    set next $anchored
    foreach inst $new_cells {
        if {[dict exists $anchored $inst]} continue
        set point [aim $inst 0]
        if {$point eq ""} {
            set point [aim $inst 1]
        }
        dict set next $inst $point
    }
    set target $next
}

# ------------------------------------------------------------------------------
# Room in the rows
# ------------------------------------------------------------------------------

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ys [lmap inst $new_cells {lindex [dict get $target $inst] 1}]
room_rows [expr {[tcl::mathfunc::min {*}$ys] - 12 * $row_height}] [expr {[tcl::mathfunc::max {*}$ys] + 12 * $row_height}]

# Registers first, then the widest cells, each into its cheapest window.
set order [lsort -command {apply {{a b} {
    set first  [[$a getMaster] isSequential]
    set second [[$b getMaster] isSequential]
    if {$first != $second} {
        return [expr {$second - $first}]
    }
    return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}}} $new_cells]

set removed_cells {}
set moved_away 0.0
set far_cells {}
foreach inst $order {
    lassign [take_room $inst {*}[dict get $target $inst]] distance taken_out
    lappend removed_cells {*}$taken_out
    set moved_away [expr {max($moved_away, $distance)}]
    if {$distance > 5 * $dbu} {
        lappend far_cells [list [$inst getName] {*}[dict get $target $inst] $distance]
    }
}
puts [format "ECO placement: %d cells placed, farthest %.1f um from its target, %d decap cells taken out" \
    [llength $new_cells] [expr {$moved_away / $dbu}] [llength $removed_cells]]

# Every start cell is locked while the legalizer checks the new ones.
lock_standing_cells $block $start_cells
detailed_placement
release_standing_cells
check_placement

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Each new register waits on its clock's root net. It joins the leaf net of
# the nearest register of the same root, so that it lands at that register's
# arrival.
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

set new_flops [lmap inst $new_cells {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
set new_flop_names [lmap inst $new_flops {$inst getName}]
set leaves_by_root {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new_flop_names} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves_by_root [[clock_root $net] getName] [list {*}[cell_centre $inst] $net $inst]
}

set clock_report [open $build/2_clock.rpt w]
foreach flop $new_flops {
    set iterm [$flop findITerm CLK]
    set root  [[$iterm getNet] getName]
    lassign [cell_centre $flop] x y
    set nearest ""
    foreach entry [dict get $leaves_by_root $root] {
        lassign $entry fx fy net other
        set gap [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $gap < $distance} {
            set nearest  $entry
            set distance $gap
        }
    }
    lassign $nearest fx fy net other
    $iterm disconnect
    $iterm connect $net
    puts $clock_report [format "%s on %s (root %s), beside %s, %.1f um" [$flop getName] [$net getName] $root \
        [$other getName] [expr {$distance / double($dbu)}]]
}
close $clock_report

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# SE moves from the port to the scan enable net of the nearest scan flop.
set scan_port_net [[$block findBTerm scan_en] getNet]
set enables {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new_flop_names} continue
    lappend enables [list {*}[cell_centre $inst] [[$inst findITerm SE] getNet]]
}
foreach flop $new_flops {
    lassign [cell_centre $flop] x y
    set nearest ""
    foreach entry $enables {
        lassign $entry fx fy net
        set gap [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $gap < $distance} {
            set nearest  $net
            set distance $gap
        }
    }
    set iterm [$flop findITerm SE]
    $iterm disconnect
    $iterm connect $nearest
}

# The top's chains are traced from their scan inputs through the scan path's
# buffers. Each link is the net that feeds a flop's SI, and the last feeds
# the scan_out buffer.
proc scan_successor {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst $iterm]
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        foreach bterm [[$output getNet] getBTerms] {
                            if {[string match scan_out* [$bterm getName]]} {
                                return [list "" $iterm]
                            }
                        }
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_successor $net]
        if {$next eq ""} {
            error "scan splice: chain $index breaks after [llength $flops] flops"
        }
        lassign $next inst iterm
        if {$inst eq ""} break
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

set tile_x0 [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $tile_master ? [[$inst getBBox] xMin] : [continue]}}]]
set top_chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set first [scan_successor $net]
        if {$first ne "" && [lindex $first 0] ne "" && ![[[lindex $first 0] getMaster] isBlock]} {
            lappend top_chains $index
        }
    }
}
set top_chains [lsort -integer $top_chains]
set east_list  [lrange $top_chains end-[expr {$east_chains - 1}] end]
set west_list  [lrange $top_chains 0 end-$east_chains]
set chains {}
foreach index $top_chains {
    dict set chains $index [trace_chain $index]
}
set lengths_before [lmap index $top_chains {llength [dict get $chains $index]}]

# Each new flop goes where it adds the least hop length, on a chain of its
# side of the tile row (as the stitch divides them) that is among the
# shortest of that side, so that the side's chains stay balanced.
proc hop {a b} {
    lassign [cell_centre $a] ax ay
    lassign [cell_centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A link between flops of two clocks is a hold path across their skew, so
# a link within the new flop's own clock is taken wherever one exists.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $::clock_sources [$net getName]]} {
        return [dict get $::clock_sources [$net getName]]
    }
    set leaf [expr {$net eq "NULL" ? "" : [$net getName]}]
    set source [clock_source_of $net]
    dict set ::clock_sources $leaf $source
    return $source
}

proc clock_source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc best_link {flop flops} {
    set best ""
    set own [clock_source $flop]
    for {set position 1} {$position < [llength $flops]} {incr position} {
        set before [lindex $flops [expr {$position - 1}]]
        set after  [lindex $flops $position]
        set cost [expr {[hop $before $flop] + [hop $flop $after] - [hop $before $after]}]
        foreach neighbour [list $before $after] {
            if {[$neighbour findITerm CLK] ne "NULL" && [clock_source $neighbour] ne $own} {
                set cost [expr {$cost + $::clock_change_cost}]
            }
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $position]
        }
    }
    return $best
}

set clock_change_cost [expr {10000 * $dbu}]
set clock_sources {}
set scan_report [open $build/2_scan.rpt w]
foreach flop $new_flops {
    set side [expr {[lindex [cell_centre $flop] 0] >= $tile_x0 ? $east_list : $west_list}]
    set shortest [tcl::mathfunc::min {*}[lmap index $side {llength [dict get $chains $index]}]]
    set best ""
    foreach index $side {
        set flops [dict get $chains $index]
        if {[llength $flops] > $shortest} continue
        lassign [best_link $flop $flops] cost position
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $position]
        }
    }
    lassign $best cost index position
    set flops [dict get $chains $index]
    set after [lindex $flops $position]
    set si    [$after findITerm SI]
    set link  [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $link
    $si connect [output_net $block [$flop findITerm QN]]
    dict set chains $index [linsert $flops $position $flop]
    puts $scan_report [format "%s into chain %d before %s, %.1f um more hop" [$flop getName] $index \
        [$after getName] [expr {$cost / double($dbu)}]]
}
foreach index $top_chains {
    set traced [llength [trace_chain $index]]
    if {$traced != [llength [dict get $chains $index]]} {
        error "scan splice: chain $index traces $traced flops, [llength [dict get $chains $index]] expected"
    }
}
set lengths_after [lmap index $top_chains {llength [trace_chain $index]}]
puts $scan_report "chains $top_chains: $lengths_before flops before, $lengths_after after"
close $scan_report
global_connect

# ------------------------------------------------------------------------------
# Sizing of the new logic
# ------------------------------------------------------------------------------

set placed_as {}
foreach inst $new_cells {
    dict set placed_as [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Synthesis leaves the buffering of its wide nets to layout, so the copied
# cones are sized and buffered here, on placement estimates at SS, before
# routing. Every start cell and net is held (dont_touch), so that only the
# new cells and nets change. Hold waits for the extracted wires of the
# repair stage.
set_kit_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

set open_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set open_nets [$net getName] 1
        }
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch true
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch true
        lappend held_nets $net
    }
}

# Start cells are locked through the repair too, which else shifts some of
# them by a site to make room.
set locked_start {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_start $inst
    }
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc
lift_scan_enable
estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_last_gasp
set setup_after [sta::worst_slack -max]
hold_scan_enable

foreach inst $held_cells {
    $inst setDoNotTouch false
}
foreach net $held_nets {
    $net setDoNotTouch false
}

# The cells that sizing added or changed take their room again.
set sized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} continue
    if {[dict exists $new_names $name] && [dict get $placed_as $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend sized $inst
}
set sizing_added [llength [lmap inst $sized {expr {[dict exists $new_names [$inst getName]] ? [continue] : $inst}}]]
if {[llength $sized]} {
    set targets {}
    foreach inst $sized {
        dict set targets $inst [cell_centre $inst]
        $inst setPlacementStatus NONE
    }
    set ys [lmap {inst point} $targets {lindex $point 1}]
    room_rows [expr {[tcl::mathfunc::min {*}$ys] - 12 * $row_height}] [expr {[tcl::mathfunc::max {*}$ys] + 12 * $row_height}]
    dict for {inst point} $targets {
        lassign [take_room $inst {*}$point] distance taken_out
        lappend removed_cells {*}$taken_out
        if {![dict exists $new_names [$inst getName]]} {
            lappend new_cells $inst
        }
    }
    detailed_placement
    check_placement
}
foreach inst $locked_start {
    $inst setPlacementStatus PLACED
}
puts [format "ECO sizing: worst setup on estimates %.1f ps before, %.1f ps after, %d cells changed, %d added" \
    $setup_before $setup_after [llength $sized] $sizing_added]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set moved_start 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved_start
    }
}

set report [open $build/2_place.rpt w]
puts $report "cells placed [llength $new_cells], of which sizing added $sizing_added"
puts $report [format "worst setup on estimates at SS: %.1f ps before sizing, %.1f ps after" \
    $setup_before $setup_after]
puts $report "start cells moved $moved_start"
foreach entry $far_cells {
    lassign $entry name x y distance
    puts $report [format "placed %s %.1f um from its target (%.1f, %.1f)" $name [expr {$distance / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "decap cells taken out [llength $removed_cells]"
foreach entry $removed_cells {
    lassign $entry name master x y
    puts $report [format "taken out %s %s at (%.3f, %.3f)" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "scan chains $top_chains: $lengths_before flops before, $lengths_after after"
close $report

# The later stages find the new cells by this list.
set channel [open $build/2_place_cells.txt w]
foreach inst $new_cells {
    puts $channel [$inst getName]
}
close $channel
puts "ECO placement: $moved_start start cells moved, chains $lengths_before before, $lengths_after after"

write_db $build/2_place.odb
