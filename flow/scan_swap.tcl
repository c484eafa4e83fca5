# ------------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops to scan flops, with the scan enable
# ------------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name
# and on the same D, CLK and QN nets. SE goes to the scan_en port, SI stays
# open for the stitch after placement. SDFH has QN only, like DFFHQN, so the
# logic does not change and each chain inverts at every flop. Clock gates
# stay as they are.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d+_ASAP7_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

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

# Flops without a scan twin (an asynchronous set or reset) stay out of the
# chains and are counted here.
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr unscanned
    }
}
puts "Scan swap: [llength $flops] flops swapped, $unscanned sequential cells without scan"
