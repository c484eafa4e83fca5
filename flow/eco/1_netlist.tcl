# ------------------------------------------------------------------------------
# 1_netlist.tcl
# ECO netlist edit on the released top and dead-gate sweep
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/eco/netlist_edit.tcl

set start build/wgrad_top/final.odb
set build build/eco

read_kit_libraries ss
read_db $start

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

source $build/netlist_edit.tcl

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

# A net that the changed pins left, and that nothing else reads, goes with
# its driver, and so on back through the driver's inputs. Registers and
# macros stay, whatever they drive. Repair buffers that the route stage kept
# from later repair (dont_touch) go too once nothing reads them.
set swept {}
set bared {}
proc sweep {net} {
    if {[llength [$net getBTerms]]} {
        dict set ::bared [$net getName] 1
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            dict set ::bared [$net getName] 1
            return
        }
    }
    if {$driver ne "" && ([[$driver getMaster] isSequential] || [[$driver getMaster] isBlock])} {
        dict set ::bared [$net getName] 1
        return
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend ::swept [list [$driver getName] [[$driver getMaster] getName]]
        $driver setDoNotTouch false
        delete_instance [get_cells [$driver getName]]
    }
    if {[$net getName] ne ""} {
        odb::dbNet_destroy $net
    }
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}

foreach net [lsort -unique $eco_moved_nets] {
    sweep $net
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The route stage takes the wires off every net of a new cell and off the
# nets that lost a pin here, listed in 1_netlist_nets.txt.
set channel [open $build/1_netlist_nets.txt w]
foreach name [lsort [dict keys $bared]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel $name
    }
}
close $channel

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    }
}

set report [open $build/1_netlist.rpt w]
puts $report "cells added [tcl::mathop::+ 0 {*}[dict values $added]]"
foreach master [lsort [dict keys $added]] {
    set count [dict get $added $master]
    puts $report "added $master $count"
}
puts $report "cells swept [llength $swept]"
set expected [dict create]
foreach name $eco_dying_gates {
    dict set expected $name 1
}
set unforeseen 0
foreach entry $swept {
    lassign $entry name master
    if {[dict exists $expected $name]} {
        dict unset expected $name
        puts $report "swept $name $master"
    } else {
        puts $report "swept $name $master (not in the synthesis netlist's cones)"
        incr unforeseen
    }
}
dict for {name flag} $expected {
    puts $report "kept $name (foreseen to die)"
}
puts $report "swept cells outside the foreseen cones $unforeseen, foreseen cells kept [dict size $expected]"
close $report

write_db $build/1_netlist.odb
