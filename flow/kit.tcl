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
