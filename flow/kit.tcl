# ------------------------------------------------------------------------------
# kit.tcl
# Kit views, cell choice and wire values for layout
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# LEF is read only where a session starts from a netlist; a database holds
# it. Macro views come from KIT_MACRO_LEFS and KIT_MACRO_LIBS_<CORNER>, which
# the Makefile sets for the level.
proc read_kit_lefs {} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef $::env(KIT_CELL_LEFS) {
        read_lef $lef
    }
    if {[info exists ::env(KIT_MACRO_LEFS)]} {
        foreach lef $::env(KIT_MACRO_LEFS) {
            read_lef $lef
        }
    }
}

proc read_kit_libraries {corner} {
    set corner [string toupper $corner]
    foreach lib $::env(KIT_LIBS_$corner) {
        read_liberty $lib
    }
    if {[info exists ::env(KIT_MACRO_LIBS_$corner)]} {
        foreach lib $::env(KIT_MACRO_LIBS_$corner) {
            read_liberty $lib
        }
    }
}

# ------------------------------------------------------------------------------
# Wires and cell choice
# ------------------------------------------------------------------------------

# Wire values need the technology, so this comes after read_db or read_lef.
proc set_kit_wires {} {
    source $::env(KIT_WIRE_RC)
    set_kit_cut_resistances
    set_dont_use $::env(KIT_DONT_USE)
}

# The kit's wire file gives each cut layer's resistance (in kOhm) to the
# estimates only. Extraction takes a cut's resistance from the technology,
# where the kit leaves it at zero, so the same values are set there, in Ohm,
# as the sign-off extraction has them. A wire file without them stops the run.
proc set_kit_cut_resistances {} {
    set source [open $::env(KIT_WIRE_RC)]
    set text [read $source]
    close $source
    set tech [ord::get_db_tech]
    set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
    if {![llength $cuts]} {
        error "no cut resistance in $::env(KIT_WIRE_RC)"
    }
    foreach {line name kohm} $cuts {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            error "$::env(KIT_WIRE_RC) names $name, which is no cut layer of the technology"
        }
        $layer setResistance [expr {$kohm * 1000.0}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# A core of whole rows and sites, with the margin all round it to the die
proc initialize_core {rows sites site_width row_height margin} {
    set x1 [format %.3f [expr {$margin + $sites * $site_width}]]
    set y1 [format %.3f [expr {$margin + $rows * $row_height}]]
    initialize_floorplan -site $::env(KIT_SITE) \
        -die_area  [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
        -core_area [list $margin $margin $x1 $y1]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One extraction serves both corners: the kit has one set of rules. Each
# corner reads it, since a single read left hold at FF 6 ps off sign-off's.
proc read_corner_spef {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# ------------------------------------------------------------------------------
# Scan enable in repair
# ------------------------------------------------------------------------------

# Function mode holds scan_en low, so repair would leave its net and its
# paths alone, although its slew is held to the limits in both modes and
# shift times its hold and the scan paths'. Repair therefore runs with the
# case lifted and the setup of scan_en's paths set false, since shift times
# their setup at its own 10 ns period, not at the function clock.
proc lift_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc hold_scan_enable {} {
    unset_path_exceptions -setup -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# Cells that stand unchanged since a repair began (names in the dict) are
# locked while the repair's cells are legalized, and placed again after.
proc lock_standing_cells {block standing} {
    set ::locked_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend ::locked_cells $inst
        }
    }
}

proc release_standing_cells {} {
    foreach inst $::locked_cells {
        $inst setPlacementStatus PLACED
    }
    set ::locked_cells {}
}

# ------------------------------------------------------------------------------
# Decoupling
# ------------------------------------------------------------------------------

set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                 DECAPx1_ASAP7_75t_L}

# Decaps fill the free sites of each box (database units), the widest cell
# first. Macros keep their halo (halo_x, halo_y) and placement blockages
# count as taken. The decaps are FIRM, so that later legalization and the
# routed repair work around them. Returns the count placed and their area.
proc place_decaps {boxes {halo_x 0} {halo_y 0}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set rows  [$block getRows]
    set first [lindex $rows 0]
    set site  [[$first getSite] getWidth]
    set pitch [[$first getSite] getHeight]
    set base  [lindex [$first getOrigin] 1]

    # Taken spans of each row, by row index
    set taken [dict create]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend spans [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        } else {
            lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach span $spans {
        lassign $span x0 y0 x1 y1
        set low  [expr {int(floor(($y0 - $base) / double($pitch)))}]
        set high [expr {int(ceil(($y1 - $base) / double($pitch))) - 1}]
        for {set index $low} {$index <= $high} {incr index} {
            dict lappend taken $index [list $x0 $x1]
        }
    }

    set masters [lmap name $::decap_cells {$db findMaster $name}]
    set count 0
    set area  0.0
    foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set index [expr {($row_y - $base) / $pitch}]
        set row_end [expr {$row_x + [$row getSiteCount] * $site}]
        set spans_here [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]

        # Overlapping boxes are merged along the row, so that no site is
        # filled twice.
        set reaches {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$row_y >= $by0 && $row_y + $pitch <= $by1} {
                lappend reaches [list $bx0 $bx1]
            }
        }
        set merged {}
        foreach reach [lsort -integer -index 0 $reaches] {
            lassign $reach bx0 bx1
            if {[llength $merged] && $bx0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $bx1)}]
            } else {
                lappend merged $reach
            }
        }
        foreach reach $merged {
            lassign $reach bx0 bx1
            set x [expr {max($row_x, $row_x + int(ceil(($bx0 - $row_x) / double($site))) * $site)}]
            set limit [expr {min($row_end, $bx1)}]
            foreach span [concat $spans_here [list [list $limit $limit]]] {
                lassign $span span_x0 span_x1
                set gap_end [expr {min($span_x0, $limit)}]
                foreach master $masters {
                    while {$x + [$master getWidth] <= $gap_end} {
                        set inst [odb::dbInst_create $block $master "decap_[incr ::decap_serial]"]
                        $inst setOrient [$row getOrient]
                        $inst setLocation $x $row_y
                        $inst setPlacementStatus FIRM
                        set x [expr {$x + [$master getWidth]}]
                        incr count
                        set area [expr {$area + [$master getWidth] * $pitch}]
                    }
                }
                if {$span_x1 > $x} {
                    set x [expr {$row_x + int(ceil(($span_x1 - $row_x) / double($site))) * $site}]
                }
                if {$x >= $limit} break
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [list $count [expr {$area / double($dbu * $dbu)}]]
}

# The fill cells alone, leaving the decaps in place
proc remove_fill_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Endcaps and taps are the kit's tap cell. At 25 um the taps in alternate rows
# leave every cell within the 30 um of the tap rule along both of its wells.
proc place_kit_taps {} {
    tapcell -distance 25 -tapcell_master $::env(KIT_TAP_CELL) -endcap_master $::env(KIT_TAP_CELL)
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

proc router_violations {report} {
    set channel [open $report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# The router gives up on a call once a few rounds gain nothing. A further
# call goes on from its wires, and may close what is left.
proc route_in_detail {report layers extra_calls} {
    lassign [split $layers -] bottom top
    for {set call 0} {$call <= $extra_calls} {incr call} {
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1
        set violations [router_violations $report]
        puts "Router violations after call [expr {$call + 1}]: $violations"
        if {$violations == 0} break
    }
}
