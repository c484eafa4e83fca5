# ------------------------------------------------------------------------------
# 2_taps.tcl
# Engine top row cuts around macros and well taps
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/wgrad_top

read_db $build/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Row cuts and taps
# ------------------------------------------------------------------------------

# Taps clear of the macro halos
tapcell -distance 25 -tapcell_master $env(KIT_TAP_CELL) -endcap_master $env(KIT_TAP_CELL) \
    -halo_width_x $halo_pin_edge -halo_width_y $halo_edge

# ------------------------------------------------------------------------------
# Row pieces without a tap in reach
# ------------------------------------------------------------------------------

set tap_master [$db findMaster $env(KIT_TAP_CELL)]
set tap_width  [$tap_master getWidth]
set rule       [expr {int($tap_rule * $dbu)}]
set step       [expr {int($tap_step * $dbu)}]

set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}

set added 0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set y    [$box yMin]
    set taps {}
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend taps $x
            }
        }
    }
    set taps [lsort -integer $taps]

    # Farthest point from a tap
    set reach 0
    if {[llength $taps]} {
        set reach [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end] - $tap_width)}]
        foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
            set reach [expr {max($reach, ($right - $left - $tap_width) / 2)}]
        }
    }
    if {[llength $taps] && $reach <= $rule} continue

    set site_width [[$row getSite] getWidth]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
        if {[lsearch -exact $taps $x] >= 0} continue
        set tap [odb::dbInst_create $block $tap_master "TAP_ROW_PIECE_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "Taps added in row pieces out of reach: $added"

# ------------------------------------------------------------------------------
# Keep-out bands
# ------------------------------------------------------------------------------

# No taps under hard blockages
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set band [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tap_master} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$band xMin] && [$box xMin] < [$band xMax] && [$box yMax] > [$band yMin] && [$box yMin] < [$band yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "Taps and end caps taken out of keep-out bands: $removed"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/2_taps.odb
write_def $build/2_taps.def
