# ------------------------------------------------------------------------------
# scan_order.tcl
# MAC tile scan chains by band and strip
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chains [free_scan_chains $block]
if {![llength $chains]} {
    error "scan stitch: no free scan_in port"
}
set flops [open_scan_flops $block]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

if {[$core dy] >= [$core dx]} {
    set along 1
    set across 0
    set across_low [$core xMin]
} else {
    set along 0
    set across 1
    set across_low [$core yMin]
}

# One band per chain, serpentine strips across it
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

foreach index $chains order $orders {
    stitch_scan_chain $block $index $order
}
