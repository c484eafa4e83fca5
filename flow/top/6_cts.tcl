# ------------------------------------------------------------------------------
# 6_cts.tcl
# Engine top clock tree and repair at two corners
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/wgrad_top

# Setup is repaired at SS and hold at both corners in one session. The kit has
# one set of wire values, so both corners take the same estimates.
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

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that they exchange data with. Their clock pins
# are taken off the clock net here and hung on the register tree below.
# The token buffer SRAMs have one clock pin, the block buffer SRAMs a read
# and a write clock.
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
# Clock tree
# ------------------------------------------------------------------------------

# The tiles are sinks with the insertion delay of their Liberty views, so the
# tree reaches a tile's pin early by the tile's own latency. cfg_clk is built
# through the divider's clock gate, which keeps its cell: the constraints find
# it by that cell, and the tree builder would else size it up. Where the
# tools give the tree builder a skew and sink slew bound (CLOCK_TREE_OPTIONS),
# it takes them.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" u_clock_reset.*]
set tree_options {}
if {[info exists env(CLOCK_TREE_OPTIONS)] && $env(CLOCK_TREE_OPTIONS) ne ""} {
    source $env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -apply_ndr none \
    {*}$tree_options

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own on the branch of the register leaf
# buffer nearest to its clock pin, sram_clock_lead levels above that leaf.
# Its clock then arrives that many buffer delays before the leaf's
# registers, which eases the SRAMs' long hold times and the read paths, at
# the cost of setup on the short write paths.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A buffer behind the divider's clock gate belongs to cfg_clk.
proc behind_gate {inst} {
    while {1} {
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq ""} {
            return 0
        }
        if {[is_gate $driver]} {
            return 1
        }
        set inst $driver
    }
}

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
    if {$registers && ![behind_gate $inst]} {
        lappend leaves $inst
    }
}
puts "Register leaf buffers of clk: [llength $leaves]"

set sram_index 0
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
    puts [format "SRAM %s on the branch of %s, %d level(s) above %s, %.1f um away" [$inst getName] \
        [$branch getName] $sram_clock_lead [$nearest getName] [expr {$distance / double($dbu)}]]
    incr sram_index
}
detailed_placement

estimate_parasitics -placement
source flow/top/clock_report.tcl

# ------------------------------------------------------------------------------
# Tile taps delayed to the register mean
# ------------------------------------------------------------------------------

# The tree builder reaches each tile pin early by the view's latency, which
# left the tiles' registers about 20 ps (SS) ahead of the top's registers.
# The top's own timing counts port budgets from the mean over its own
# registers, flat timing from the mean over all registers, nine in ten of
# which sit in the tiles. Each tile pin is therefore delayed by one buffer,
# sized to bring its registers' mean nearest the top's mean at both corners.
set config_pins [register_clock_pins cfg_clk]
set top_pins    [lmap pin [register_clock_pins clk] {expr {$pin in $config_pins ? [continue] : $pin}}]
foreach corner {ss ff} {
    set top_mean($corner) [lindex [spread [lmap pin $top_pins {rise_arrival $pin $corner clk}]] 2]
}

proc tile_register_mean {pin corner} {
    lassign [tile_latency $corner [rise_slew $pin]] inner_min inner_max
    return [expr {[rise_arrival $pin $corner clk] + ($inner_min + $inner_max) / 2}]
}

# The larger gap of the two corners, in ps
proc tile_gap {pin} {
    set gap 0.0
    foreach corner {ss ff} {
        set gap [expr {max($gap, abs([tile_register_mean $pin $corner] - $::top_mean($corner)))}]
    }
    return $gap
}

proc tile_means {pin} {
    return [format "%.1f (SS), %.1f (FF)" [tile_register_mean $pin ss] [tile_register_mean $pin ff]]
}

puts [format "top's register mean: %.1f ps (SS), %.1f ps (FF)" $top_mean(ss) $top_mean(ff)]
foreach cell [get_cells -filter "ref_name == $tile_master"] {
    set name  [get_full_name $cell]
    set pin   [get_pins -of_objects $cell -filter "name == clk"]
    set index [regsub -all {[^0-9]} $name ""]
    set box   [[[$block findInst $name] findITerm clk] getBBox]
    set before [tile_means $pin]
    if {$top_mean(ss) - [tile_register_mean $pin ss] < $tile_delay_least} {
        puts "tile $name: registers' mean $before, no delay"
        continue
    }

    # One buffer at the pin, of the size that lands nearest the mean
    insert_buffer -buffer_cell [lindex $tile_delay_buffers 0] -load_pins $pin \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name tile_clock_buffer_$index -net_name tile_clock_delay_$index
    set delay_net [[[$block findInst $name] findITerm clk] getNet]
    $delay_net setSigType CLOCK
    set buffer [get_cells [[driver_of $delay_net] getName]]
    set best ""
    foreach master $tile_delay_buffers {
        replace_cell $buffer $master
        estimate_parasitics -placement
        set miss [tile_gap $pin]
        if {$best eq "" || $miss < $best_miss} {
            set best      $master
            set best_miss $miss
        }
    }
    replace_cell $buffer $best
    estimate_parasitics -placement
    puts "tile $name: registers' mean $before, [tile_means $pin] behind $best [get_full_name $buffer]"
}
detailed_placement
estimate_parasitics -placement
puts "Clock budgets before repair:"
report_clock_budgets

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers, which the
# constraints find once the clock is propagated.
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

# scan_en's tree is repaired with its case analysis lifted, as after
# placement, and estimated after the lift.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin -skip_pin_swap
detailed_placement
check_placement
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/6_cts.odb
write_def $build/6_cts.def

estimate_parasitics -placement

set report $build/6_cts_timing.rpt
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
report_clock_budgets
report_slack
report_design_area
puts "setup violators [sta::endpoint_violation_count max]"
puts "hold violators [sta::endpoint_violation_count min]"
