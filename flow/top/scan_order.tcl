# ------------------------------------------------------------------------------
# scan_order.tcl
# Engine top scan chains by region and curve
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chains [free_scan_chains $block]
if {[llength $chains] <= $east_chains} {
    error "scan order: [llength $chains] free scan inputs for $east_chains east chains"
}
set flops [open_scan_flops $block]

# ------------------------------------------------------------------------------
# Chains by region
# ------------------------------------------------------------------------------

# East chains east of the tile row, west chains in bands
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

# Hilbert order from the north-west to the north-east corner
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

# Synchronizer first stages, which no chain may end on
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

foreach index $chains {
    set order [curve_order [dict get $members $index]]
    if {[llength $order] > 1 && [from_port [lindex $order end]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    stitch_scan_chain $block $index $order
}
