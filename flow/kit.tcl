# ------------------------------------------------------------------------------
# kit.tcl
# Kit views, cell choice and wire values for layout
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Kit and macro views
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

# Wire values, after the technology is read
proc set_kit_wires {} {
    source $::env(KIT_WIRE_RC)
    set_kit_cut_resistances
    set_dont_use $::env(KIT_DONT_USE)
}

# The kit's wire file gives cut resistances to the estimates only, and the
# technology leaves them at zero. Extraction reads the technology, so the same
# values are set there, as sign-off has them.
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

# Core of whole rows and sites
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

# Extraction read at each corner
proc read_corner_spef {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# ------------------------------------------------------------------------------
# Scan enable in repair
# ------------------------------------------------------------------------------

# Repair runs with scan_en's case lifted, because its slew and its hold in
# shift are held to limits. Setup on its paths is false meanwhile, because
# shift times it at its own 10 ns period.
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

# Cells unchanged since a repair began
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

# Decaps in the free sites of boxes, widest first
proc place_decaps {boxes {halo_x 0} {halo_y 0}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set rows  [$block getRows]
    set first [lindex $rows 0]
    set site  [[$first getSite] getWidth]
    set pitch [[$first getSite] getHeight]
    set base  [lindex [$first getOrigin] 1]

    # Taken spans by row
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

        # Boxes merged along the row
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

# Fill cells alone, decaps kept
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

# Taps every 25 um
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

# Detailed routing with extra calls
proc route_in_detail {report layers extra_calls} {
    lassign [split $layers -] bottom top
    for {set call 0} {$call <= $extra_calls} {incr call} {
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1
        set violations [router_violations $report]
        puts "Router violations after call [expr {$call + 1}]: $violations"
        if {$violations == 0} break
    }
}
