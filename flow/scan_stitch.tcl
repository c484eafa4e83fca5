# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by flop location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Free chains and open flops
# ------------------------------------------------------------------------------

# A free chain is a scan_in bit that nothing reads yet, and it ends at the
# scan_out bit of the same index. Chains that the RTL already connects, as
# those of the tiles in the top, are left alone.
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    error "scan stitch: no free scan_in port"
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
if {[$core dy] >= [$core dx]} {
    set along 1
    set across 0
    set across_low [$core xMin]
} else {
    set along 0
    set across 1
    set across_low [$core yMin]
}

# The flops are split into one band of equal count per chain along the long
# side of the core, chain 0 at the low end. Within a band they run in strips
# 2 um wide across it, serpentine along it, so that each hop is short.
set strip [expr {2 * $dbu}]

set flops [lsort -integer -index $along $flops]
set count [llength $flops]
set orders {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set first [expr {$chain * $count / [llength $chains]}]
    set last  [expr {($chain + 1) * $count / [llength $chains] - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
        set position [lindex $flop $along]
        set number   [expr {([lindex $flop $across] - $across_low) / $strip}]
        if {$number % 2} {
            set position [expr {-$position}]
        }
        lappend keyed [list $number $position [lindex $flop 2]]
    }
    lappend orders [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc port_net {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Scan ports get a buffer each beside the pin, like the other ports. The
# legalizer and repair that follow the stitch take these cells too.
proc port_buffer {block name input location} {
    set master [[ord::get_db] findMaster $::env(KIT_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $output
}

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

proc inside_core {block bterm} {
    set core [$block getCoreArea]
    set pin  [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
    return [list $x $y]
}

# Each flop's QN feeds the next SI. SDFH has no Q, so the chain inverts at
# every flop.
foreach index $chains order $orders {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        error "scan stitch: scan_in\[$index\] has no scan_out\[$index\]"
    }

    set previous [port_buffer $block "scan_in_buffer_$index" [port_net $block $scan_in] [inside_core $block $scan_in]]
    set length   0
    set last_box [$scan_in getBBox]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block [$flop findITerm QN]]
        set box [$flop getBBox]
        incr length [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
        set last_box $box
    }

    # The RTL ties the scan output low, through the port buffer. The port
    # leaves that net, and its driver cone, now without loads, goes too.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_dead_cone $tied
    }
    set buffered [port_buffer $block "scan_out_buffer_$index" $previous [inside_core $block $scan_out]]
    $scan_out connect $buffered

    puts [format "Scan chain %d: %d flops, %.0f um from scan_in to the last flop" \
        $index [llength $order] [expr {$length / double($dbu)}]]
}
