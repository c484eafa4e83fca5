# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chain stitching shared by both levels
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Free chains and open flops
# ------------------------------------------------------------------------------

# Free chains, scan_in bits that nothing reads
proc free_scan_chains {block} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend chains $index
        }
    }
    return [lsort -integer $chains]
}

# Open scan flops as {x y inst}
proc open_scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} continue
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    return $flops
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

# Scan port buffers
proc port_buffer {block name input bterm} {
    set master [[ord::get_db] findMaster $::env(KIT_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set core [$block getCoreArea]
    set pin  [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Dead cone removal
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

# ------------------------------------------------------------------------------
# One chain
# ------------------------------------------------------------------------------

# Chain, each QN to the next SI
proc stitch_scan_chain {block index order} {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        error "scan stitch: scan_in\[$index\] has no scan_out\[$index\]"
    }

    set previous [port_buffer $block "scan_in_buffer_$index" [port_net $block $scan_in] $scan_in]
    set length   0
    set longest  0
    set last_box [$scan_in getBBox]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block [$flop findITerm QN]]
        set box [$flop getBBox]
        set hop [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
        incr length $hop
        set longest [expr {max($longest, $hop)}]
        set last_box $box
    }
    set out_box [$scan_out getBBox]
    set out_hop [expr {abs([$out_box xMin] - [$last_box xMin]) + abs([$out_box yMin] - [$last_box yMin])}]

    # The RTL ties the scan output low through the port buffer. That cone goes
    # with the old net, so that no net of the port's name keeps a driver.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_dead_cone $tied
    }
    $scan_out connect [port_buffer $block "scan_out_buffer_$index" $previous $scan_out]

    set dbu [$block getDbUnitsPerMicron]
    puts [format "Scan chain %d: %d flops, %.0f um of hops, longest %.0f um, %.0f um from the last flop to scan_out" \
        $index [llength $order] [expr {$length / double($dbu)}] [expr {$longest / double($dbu)}] \
        [expr {$out_hop / double($dbu)}]]
}
