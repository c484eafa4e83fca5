# ------------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops to scan flops, with the scan enable
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d+_ASAP7_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# DFFHQN to the SDFH of the same drive, name and nets
foreach flop $flops {
    regexp {^DFFHQNx(\d+)_(ASAP7_\w+)$} [[$flop getMaster] getName] -> drive suffix
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        error "no scan flop SDFHx${drive}_$suffix for [$flop getName]"
    }

    set name      [$flop getName]
    set placement [$flop getPlacementStatus]
    set location  [$flop getLocation]
    set orient    [$flop getOrient]
    set nets      {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }

    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$placement ne "NONE"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $placement
    }
}

# Flops without a scan twin
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr unscanned
    }
}
puts "Scan swap: [llength $flops] flops swapped, $unscanned sequential cells without scan"
