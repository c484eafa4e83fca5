# ------------------------------------------------------------------------------
# room.tcl
# Free sites for ECO cells among fill and decaps
# ------------------------------------------------------------------------------

# The released top has fill or decaps on every free site. A new cell takes
# the cheapest window of sites near its target that holds only those, and
# they are taken out and listed. Costs are distances in x and y, plus four
# times the width of decaps taken out, since decaps serve the supply and fill
# does not.

proc is_removable {master} {
    return [regexp {^(FILLER|DECAP)} $master]
}

# Rows by their y, and the placed cells of the rows between y_low and y_high
# as spans sorted by their start
proc room_rows {y_low y_high} {
    global room_rows room_spans site_width row_height row_base
    set block [ord::get_db_block]
    set room_rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict lappend room_rows $y [list $x [expr {$x + [$row getSiteCount] * [[$row getSite] getWidth]}] [$row getOrient]]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_base   [tcl::mathfunc::min {*}[dict keys $room_rows]]

    set room_spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
        set removable [is_removable [[$inst getMaster] getName]]
        set first [expr {$row_base + int(floor(([$box yMin] - $row_base) / double($row_height))) * $row_height}]
        for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend room_spans $y [list [$box xMin] [$box xMax] $removable $inst]
        }
    }
    foreach y [dict keys $room_spans] {
        dict set room_spans $y [lsort -integer -index 0 [dict get $room_spans $y]]
    }
}

set room_offsets {0}
foreach step {1 2 3 4 6 8 12 16 24 32 48 64 96 128 192 256 384 512} {
    lappend room_offsets $step -$step
}

proc find_window {width tx ty} {
    global room_rows room_spans site_width row_height row_base room_offsets
    set best ""
    set middle [expr {($ty - $row_base) / $row_height}]
    for {set step -10} {$step <= 10} {incr step} {
        set y [expr {$row_base + ($middle + $step) * $row_height}]
        if {![dict exists $room_rows $y]} continue
        set taken [expr {[dict exists $room_spans $y] ? [dict get $room_spans $y] : {}}]
        foreach row [dict get $room_rows $y] {
            lassign $row row_x0 row_x1 orient
            set start [expr {$row_x0 + max(0, ($tx - $width / 2 - $row_x0) / $site_width) * $site_width}]
            foreach offset $room_offsets {
                set x [expr {$start + $offset * $site_width}]
                if {$x < $row_x0 || $x + $width > $row_x1} continue
                set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]
                if {$best ne "" && $cost >= [lindex $best 0]} continue
                set blocked 0
                set decap 0
                set removed {}
                set index [expr {max(0, [lsearch -bisect -integer -index 0 $taken $x])}]
                for {} {$index < [llength $taken]} {incr index} {
                    lassign [lindex $taken $index] x0 x1 removable inst
                    if {$x1 <= $x} continue
                    if {$x0 >= $x + $width} break
                    if {!$removable} {
                        set blocked 1
                        break
                    }
                    if {[string match DECAP* [[$inst getMaster] getName]]} {
                        incr decap [expr {$x1 - $x0}]
                    }
                    lappend removed $inst
                }
                if {$blocked} continue
                set cost [expr {$cost + 4 * $decap}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $orient $removed]
                }
            }
        }
    }
    return $best
}

# Places the cell in its window. Returns the distance from its target and
# the fill and decaps taken out, each as {name master x y}.
proc take_room {inst tx ty} {
    global room_spans site_width row_height
    set width  [[$inst getMaster] getWidth]
    set window [find_window $width $tx $ty]
    if {$window eq ""} {
        error "no room for [$inst getName] near ($tx, $ty)"
    }
    lassign $window cost x y orient removed
    set taken_out {}
    foreach cell $removed {
        lappend taken_out [list [$cell getName] [[$cell getMaster] getName] {*}[$cell getLocation]]
        dict set room_spans $y [lmap span [dict get $room_spans $y] {expr {[lindex $span 3] eq $cell ? [continue] : $span}}]
        odb::dbInst_destroy $cell
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend room_spans $y [list $x [expr {$x + $width}] 0 $inst]
    dict set room_spans $y [lsort -integer -index 0 [dict get $room_spans $y]]
    return [list [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}] $taken_out]
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
