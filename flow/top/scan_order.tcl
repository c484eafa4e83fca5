# ------------------------------------------------------------------------------
# scan_order.tcl
# Engine top scan chains by region and curve
# ------------------------------------------------------------------------------

# Sourced by 5_place.tcl after global placement, with east_chains from the
# settings. The tiles' chains pass straight through the top and stay as the
# RTL connects them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Free chains and open flops
# ------------------------------------------------------------------------------

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {[llength $chains] <= $east_chains} {
    error "scan order: [llength $chains] free scan inputs for $east_chains east chains"
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ------------------------------------------------------------------------------
# Chains by region
# ------------------------------------------------------------------------------

# The east chains take every flop east of the tile row's west edge: the north
# strip and the east region. The west chains split the west region into bands
# of equal count from west to east, in the order of their ports.
set tile_x0 [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $tile_master ? [[$inst getBBox] xMin] : [continue]}}]]

set west {}
set east {}
foreach flop $flops {
    if {[lindex $flop 0] >= $tile_x0} {
        lappend east $flop
    } else {
        lappend west $flop
    }
}

set west_chains [lrange $chains 0 end-$east_chains]
set east_list   [lrange $chains end-[expr {$east_chains - 1}] end]

proc bands {flops count} {
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set result {}
    for {set band 0} {$band < $count} {incr band} {
        lappend result [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    }
    return $result
}

set members {}
foreach index $west_chains band [bands $west [llength $west_chains]] {
    dict set members $index $band
}
foreach index $east_list band [bands $east [llength $east_list]] {
    dict set members $index $band
}

# ------------------------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------------------------

# Flops follow a Hilbert curve over the chain's bounding box, turned so that
# it starts at the north-west corner and ends at the north-east one. Each hop
# is short, and both ends lie near the chain's ports on the north edge.
proc hilbert_index {order x y} {
    set index 0
    for {set step [expr {1 << ($order - 1)}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set right [expr {($x & $step) > 0}]
        set upper [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
        if {!$upper} {
            if {$right} {
                set last [expr {(1 << $order) - 1}]
                set x [expr {$last - $x}]
                set y [expr {$last - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc curve_order {flops} {
    set order 10
    set last  [expr {(1 << $order) - 1}]
    set x0 [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
    set y1 [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
    set width  [expr {max($x1 - $x0, 1)}]
    set height [expr {max($y1 - $y0, 1)}]
    set keyed {}
    foreach flop $flops {
        set x [expr {int(round(([lindex $flop 0] - $x0) * double($last) / $width))}]
        set y [expr {int(round(($y1 - [lindex $flop 1]) * double($last) / $height))}]
        lappend keyed [list [hilbert_index $order $x $y] [lindex $flop 2]]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# A synchronizer's first stage takes its D from a port, through buffers at
# most. No chain may end on one.
proc from_port {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Scan ports get a buffer each beside the pin, like the other ports.
proc port_buffer {name input bterm} {
    set master [[ord::get_db] findMaster $::env(KIT_PORT_BUFFER)]
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$::core xMin]), [$::core xMax] - 1000)}]
    set y [expr {min(max([$pin yMin], [$::core yMin]), [$::core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# A net that nothing reads goes, with the cells that drive it and, in turn,
# their own input nets once those are left without loads.
proc remove_dead_cone {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_cone $input
    }
}

# Each flop's QN feeds the next SI, so the chain inverts at every flop.
foreach index $chains {
    set order [curve_order [dict get $members $index]]
    if {[llength $order] > 1 && [from_port [lindex $order end]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        error "scan order: scan_in\[$index\] has no scan_out\[$index\]"
    }

    set previous [port_buffer "scan_in_buffer_$index" [port_net $scan_in] $scan_in]
    set length   0
    set longest  0
    set last_box [$scan_in getBBox]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net [$flop findITerm QN]]
        set box [$flop getBBox]
        set hop [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
        incr length $hop
        set longest [expr {max($longest, $hop)}]
        set last_box $box
    }
    set out_hop [expr {abs([[$scan_out getBBox] xMin] - [$last_box xMin]) + abs([[$scan_out getBBox] yMin] - [$last_box yMin])}]

    # The RTL ties the scan output low, through the port buffer. The port
    # leaves that net, and its driver cone, now without loads, goes too, so
    # that no net of the port's name stays behind with a driver of its own.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_dead_cone $tied
    }
    $scan_out connect [port_buffer "scan_out_buffer_$index" $previous $scan_out]

    puts [format "Scan chain %d: %d flops, %.0f um of hops, longest %.0f um, %.0f um from the last flop to scan_out" \
        $index [llength $order] [expr {$length / double($dbu)}] [expr {$longest / double($dbu)}] \
        [expr {$out_hop / double($dbu)}]]
}
