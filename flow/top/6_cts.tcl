# ------------------------------------------------------------------------------
# 6_cts.tcl
# Engine top clock spine, local trees and repair
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build   build/wgrad_top
set results $build

# Settings of a bad case
if {[info exists env(CLOCK_SETTINGS)] && $env(CLOCK_SETTINGS) ne ""} {
    source $env(CLOCK_SETTINGS)
}

# Corners
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat $env(KIT_LIBS_[string toupper $corner]) $env(KIT_MACRO_LIBS_[string toupper $corner])] {
        read_liberty -corner $corner $lib
    }
}

read_db $build/5_place.odb
read_sdc constraints/wgrad_top_func.sdc
set_kit_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# SRAM clock pins come off the net here and hang on the register tree later,
# because the tree builder would give them a macro tree of their own, clocked
# well before the registers.
set srams {}
set sram_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $buffer_master $block_master]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend pins $iterm [$iterm getNet]
        $iterm disconnect
        incr sram_pins
    }
    lappend srams [list $inst $pins]
}
puts "SRAM clock pins taken off the tree: $sram_pins of [llength $srams] SRAMs"

# ------------------------------------------------------------------------------
# Spine along the north strip
# ------------------------------------------------------------------------------

# Balanced binary spine over the tile pins
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {name master input output x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set db         [ord::get_db]
set core       [$block getCoreArea]
set clock_net  [[$block findBTerm clk] getNet]
set tile_insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $tile_master ? $inst : [continue]}}]

set tile_x0  [tcl::mathfunc::min {*}[lmap inst $tile_insts {[$inst getBBox] xMin}]]
set tile_x1  [tcl::mathfunc::max {*}[lmap inst $tile_insts {[$inst getBBox] xMax}]]
set tile_top [tcl::mathfunc::max {*}[lmap inst $tile_insts {[$inst getBBox] yMax}]]
set spine_y  [expr {$tile_top + $spine_height * $dbu}]

set spine_nodes {}
proc build_spine {input pins level index} {
    global spine_nodes spine_buffer spine_y
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
    if {[llength $pins] == 1} {
        lassign [lindex $pins 0] x iterm
        set net [clock_net "tile_clock_tap_$index"]
        clock_buffer "tile_clock_tap_buffer_$index" $spine_buffer $input $net $x $spine_y
        $iterm disconnect
        $iterm connect $net
        return
    }
    set net [clock_net "clock_spine_${level}_$index"]
    clock_buffer "clock_spine_buffer_${level}_$index" $spine_buffer $input $net $x $spine_y
    lappend spine_nodes [list $x $net]
    set half [expr {[llength $pins] / 2}]
    build_spine $net [lrange $pins 0 [expr {$half - 1}]] [expr {$level + 1}] [expr {2 * $index}]
    build_spine $net [lrange $pins $half end] [expr {$level + 1}] [expr {2 * $index + 1}]
}

set tile_pins {}
foreach inst $tile_insts {
    set iterm [$inst findITerm clk]
    set box   [$iterm getBBox]
    lappend tile_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
}
set tile_pins [lsort -integer -index 0 $tile_pins]

set port_box   [[$block findBTerm clk] getBBox]
set root_net   [clock_net clock_spine_root]
set clock_root [clock_buffer clock_spine_root_buffer $spine_buffer $clock_net $root_net \
    [$port_box xMin] [expr {[$core yMax] - 2 * $dbu}]]
build_spine $root_net $tile_pins 0 0
puts "Spine: [llength $spine_nodes] node(s), [llength $tile_pins] tile taps at [format %.3f [expr {$spine_y / double($dbu)}]] um"

# ------------------------------------------------------------------------------
# Local taps
# ------------------------------------------------------------------------------

# Local taps by side of the tile row
set groups {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $clock_root} continue
    lassign [centre $inst] x y
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend groups gate $iterm
    } elseif {$x < $tile_x0} {
        dict lappend groups west $iterm
    } elseif {$x > $tile_x1} {
        dict lappend groups east $iterm
    } else {
        dict lappend groups north $iterm
    }
}

set tap_nets   {}
set tap_inputs {}
dict for {side iterms} $groups {
    set xs [lmap iterm $iterms {lindex [centre [$iterm getInst]] 0}]
    set x  [expr {max($tile_x0, min($tile_x1, [tcl::mathop::+ {*}$xs] / [llength $xs]))}]
    set nearest [lindex [lsort -real -index 0 [lmap node $spine_nodes {list [expr {abs([lindex $node 0] - $x)}] [lindex $node 1]}]] 0 1]
    set net [clock_net clock_tap_$side]
    set tap [clock_buffer clock_tap_buffer_$side $spine_buffer $nearest $net $x $spine_y]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    dict set tap_inputs $side [$tap getName]/A
    puts [format "Local tap %s: %d sinks, on %s" $side [llength $iterms] [$nearest getName]]
}

# Tree behind the clock gate
if {[dict exists $groups gate]} {
    set tap_nets [lsearch -all -inline -not -exact $tap_nets clock_tap_gate]
    foreach iterm [dict get $groups gate] {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tap_nets [[$output getNet] getName]
            }
        }
    }
}
detailed_placement

# ------------------------------------------------------------------------------
# Local trees
# ------------------------------------------------------------------------------

# The divider's clock gate keeps its cell, because the constraints find it by
# that cell and the tree builder would otherwise size it up.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" u_clock_reset.*]
set tree_options {}
if {[info exists env(CLOCK_TREE_OPTIONS)] && $env(CLOCK_TREE_OPTIONS) ne ""} {
    source $env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis \
    -clk_nets  $tap_nets \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -apply_ndr none \
    {*}$tree_options

# ------------------------------------------------------------------------------
# Taps up the spine
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/top/clock_report.tcl

proc sta_pin {iterm} {
    set inst [$iterm getInst]
    return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# Registers behind each tap, cfg_clk's for the gate
set group_pins {}
dict for {side iterms} $groups {
    if {$side eq "gate"} {
        dict set group_pins $side [list cfg_clk [register_clock_pins cfg_clk]]
    } else {
        dict set group_pins $side [list clk [lmap iterm $iterms {sta_pin $iterm}]]
    }
}

proc measured_mean {side corner} {
    lassign [dict get $::group_pins $side] clock pins
    return [lindex [spread [lmap pin $pins {rise_arrival $pin $corner $clock}]] 2]
}

# Tap lags and directly measured sinks
set lags        {}
set group_sinks {}

# Mean arrival behind a tap or tile pin, ps
proc group_mean {pin corner} {
    if {[dict exists $::group_sinks [get_full_name $pin]]} {
        return [lindex [spread [lmap sink [dict get $::group_sinks [get_full_name $pin]] {rise_arrival $sink $corner clk}]] 2]
    }
    set arrival [rise_arrival $pin $corner clk]
    if {[dict exists $::lags [get_full_name $pin]]} {
        return [expr {$arrival + [dict get $::lags [get_full_name $pin] $corner]}]
    }
    lassign [tile_latency $corner [rise_slew $pin]] inner_min inner_max
    return [expr {$arrival + ($inner_min + $inner_max) / 2}]
}

proc tiles_mean {corner} {
    return [lindex [spread [lmap entry $::tile_pins {group_mean [sta_pin [lindex $entry 1]] $corner}]] 2]
}

set target(ss) [tiles_mean ss]
dict for {side input} $tap_inputs {
    set tap [$block findInst [file dirname $input]]
    set net [[$tap findITerm A] getNet]
    while {[set mean [measured_mean $side ss]] - $target(ss) > $clock_delay_least && $net ne $root_net} {
        set net  [[[driver_of $net] findITerm A] getNet]
        set node [driver_of $net]
        lassign [$node getLocation] x y
        $tap setLocation [expr {$x + [[$node getMaster] getWidth]}] $y
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        estimate_parasitics -placement
    }
    puts [format "local tap %s on %s, registers' mean %.1f ps (SS) against the tiles' %.1f" $side [$net getName] $mean $target(ss)]
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Register leaves of clk
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$sink getMaster] isSequential] && ![is_gate $sink]} {
            incr registers
        }
    }
    if {!$registers} continue

    # Leaves behind the divider's clock gate belong to cfg_clk
    set gated    0
    set upstream $inst
    while {[set driver [driver_of [[$upstream findITerm A] getNet]]] ne ""} {
        if {[is_gate $driver]} {
            set gated 1
            break
        }
        set upstream $driver
    }
    if {!$gated} {
        lappend leaves $inst
    }
}
puts "Register leaf buffers of clk: [llength $leaves]"

# SRAM buffers sram_clock_lead levels above the nearest leaf
set sram_index   0
set sram_buffers {}
foreach entry $srams {
    lassign $entry inst pins
    set pin [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set distance 0
    foreach leaf $leaves {
        lassign [centre $leaf] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $gap < $distance} {
            set nearest  $leaf
            set distance $gap
        }
    }
    set branch $nearest
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set driver [driver_of [[$branch findITerm A] getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set branch $driver
    }
    set parent [[$branch findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$sram_index"]
    set net    [odb::dbNet_create $block "sram_clock_$sram_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach {iterm old_net} $pins {
        $iterm connect $net
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    if {$pin_x < [lindex [centre $inst] 0]} {
        $buffer setLocation [expr {$pin_x - 3 * $dbu}] $pin_y
    } else {
        $buffer setLocation [expr {$pin_x + $dbu}] $pin_y
    }
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer [lmap {iterm old_net} $pins {set iterm}]]
    puts [format "SRAM %s on the branch of %s, %d level(s) above %s, %.1f um away" [$inst getName] \
        [$branch getName] $sram_clock_lead [$nearest getName] [expr {$distance / double($dbu)}]]
    incr sram_index
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Taps delayed to the register mean
# ------------------------------------------------------------------------------

# Larger miss of the two corners, ps
proc target_miss {pin} {
    set miss 0.0
    foreach corner {ss ff} {
        set miss [expr {max($miss, abs([group_mean $pin $corner] - $::target($corner)))}]
    }
    return $miss
}

proc group_means {pin} {
    return [format "%.1f (SS), %.1f (FF)" [group_mean $pin ss] [group_mean $pin ff]]
}

# Delay buffers, each sized nearest the target
proc delay_to_target {iterm name label} {
    global block clock_delay_buffers clock_delay_least clock_delay_most
    set pin    [sta_pin $iterm]
    set box    [$iterm getBBox]
    set before [group_means $pin]
    set added  {}
    while {[llength $added] < $clock_delay_most && $::target(ss) - [group_mean $pin ss] > $clock_delay_least} {
        set miss [target_miss $pin]
        set input_net [$iterm getNet]
        insert_buffer -buffer_cell [lindex $clock_delay_buffers 0] -load_pins $pin \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name ${name}_delay -net_name ${name}_delay
        set delay_net [$iterm getNet]
        $delay_net setSigType CLOCK
        set buffer [driver_of $delay_net]
        set cell   [get_cells [$buffer getName]]
        set best ""
        foreach master $clock_delay_buffers {
            replace_cell $cell $master
            estimate_parasitics -placement
            set trial [target_miss $pin]
            if {$best eq "" || $trial < $best_miss} {
                set best      $master
                set best_miss $trial
            }
        }
        if {$best_miss >= $miss} {
            $iterm disconnect
            $iterm connect $input_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delay_net
            estimate_parasitics -placement
            break
        }
        replace_cell $cell $best
        estimate_parasitics -placement
        lappend added $best
    }
    puts [format "%s: mean arrival %s, %s behind %s" $label $before [group_means $pin] \
        [expr {[llength $added] ? [join $added ", "] : "no delay"}]]
}

# Local taps to the latest group or the tiles' mean
dict for {side input} $tap_inputs {
    set pin [get_pins $input]
    foreach corner {ss ff} {
        dict set lags [get_full_name $pin] $corner [expr {[measured_mean $side $corner] - [rise_arrival $pin $corner clk]}]
    }
}
foreach corner {ss ff} {
    set target($corner) [tiles_mean $corner]
    dict for {side input} $tap_inputs {
        set target($corner) [expr {max($target($corner), [group_mean [get_pins $input] $corner])}]
    }
}
puts [format "local taps' target: %.1f ps (SS), %.1f ps (FF), tiles' register mean %.1f ps (SS)" \
    $target(ss) $target(ff) [tiles_mean ss]]
dict for {side input} $tap_inputs {
    delay_to_target [[$block findInst [file dirname $input]] findITerm A] clock_tap_$side "local tap $side"
}

# Tile pins to the top's register mean
set config   [register_clock_pins cfg_clk]
set top_pins [lmap pin [register_clock_pins clk] {expr {$pin in $config ? [continue] : $pin}}]
foreach corner {ss ff} {
    set target($corner) [lindex [spread [lmap pin $top_pins {rise_arrival $pin $corner clk}]] 2]
}
puts [format "top's register mean: %.1f ps (SS), %.1f ps (FF)" $target(ss) $target(ff)]
set index 0
foreach entry $tile_pins {
    set iterm [lindex $entry 1]
    delay_to_target $iterm tile_clock_$index "tile [[$iterm getInst] getName]"
    incr index
}

# ------------------------------------------------------------------------------
# SRAM clock pins delayed to their lead
# ------------------------------------------------------------------------------

# The SRAM pins are measured rather than taken at a fixed lag behind their
# buffer, because a delay buffer sharpens the slew at the SRAM buffer and
# shortens its delay.
foreach corner {ss ff} {
    set register_mean($corner) [lindex [spread [lmap pin $top_pins {rise_arrival $pin $corner clk}]] 2]
}
foreach corner {ss ff} {
    set target($corner) [expr {$register_mean($corner) * (1.0 - $sram_clock_lead_most / $register_mean(ss))}]
}
puts [format "SRAM clock target: %.1f ps (SS), %.1f ps (FF)" $target(ss) $target(ff)]
set index 0
foreach entry $sram_buffers {
    lassign $entry buffer iterms
    set input [$buffer findITerm A]
    dict set group_sinks [get_full_name [sta_pin $input]] [lmap iterm $iterms {sta_pin $iterm}]
    delay_to_target $input sram_clock_$index "SRAM [[[lindex $iterms 0] getInst] getName]"
    incr index
}

detailed_placement
estimate_parasitics -placement
puts "Clock budgets before repair:"
check_clock_budgets [report_clock_budgets]

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port delays count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

# scan_en's case is lifted before the wires are estimated, because the
# estimator skips nets held by case analysis.
lift_scan_enable
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin -skip_pin_swap
hold_scan_enable
detailed_placement
check_placement
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Budgets after repair, before any write
estimate_parasitics -placement
check_clock_budgets [report_clock_budgets]

write_db  $results/6_cts.odb
write_def $results/6_cts.def

set report $results/6_cts_timing.rpt
set channel [open $report w]
report_clock_budgets $channel
close $channel
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
set channel [open $report a]
report_slack $channel
close $channel
report_slack
report_design_area
puts "setup violators [sta::endpoint_violation_count max]"
puts "hold violators [sta::endpoint_violation_count min]"
