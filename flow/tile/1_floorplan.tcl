# ------------------------------------------------------------------------------
# 1_floorplan.tcl
# MAC tile outline, rows, tracks and edge pins
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

read_kit_lefs
read_kit_libraries ss
read_verilog $build/synth.v
link_design wgrad_tile
set_kit_wires

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Utilization and aspect, flops as scan flops
set utilization 0.68
set aspect      5.0
set margin      1.08

foreach lib [$db getLibs] {
    if {[$lib findSite $env(KIT_SITE)] ne "NULL"} {
        set site [$lib findSite $env(KIT_SITE)]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_\w+)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc core_grid {core_area aspect site_width row_height} {
    set height [expr {sqrt($core_area * $aspect)}]
    set rows   [expr {int(round($height / $row_height))}]
    set sites  [expr {int(round($height / $aspect / $site_width))}]
    return [list $rows $sites]
}

# Trial taps for the final core
lassign [core_grid [expr {$cell_area / $utilization}] $aspect $site_width $row_height] rows sites
initialize_core $rows $sites $site_width $row_height $margin
place_kit_taps

set tap_master [$db findMaster $env(KIT_TAP_CELL)]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set trial_taps [get_cells -filter "ref_name == $env(KIT_TAP_CELL)" *]
set taps_per_row [expr {[llength $trial_taps] / double($rows)}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        odb::dbInst_destroy $inst
    }
}

set core_area [expr {$cell_area / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    lassign [core_grid $core_area $aspect $site_width $row_height] rows sites
    set core_area [expr {($cell_area + $taps_per_row * $rows * $tap_area) / $utilization}]
}
lassign [core_grid $core_area $aspect $site_width $row_height] rows sites
initialize_core $rows $sites $site_width $row_height $margin
source $env(KIT_TRACKS)

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
puts [format "Tile core %.3f x %.3f um, cells %.1f um2 with scan flops, taps %.1f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area [expr {$taps_per_row * $rows * $tap_area}] \
    [expr {100.0 * ($cell_area + $taps_per_row * $rows * $tap_area) / ($core_width * $core_height)}]]

set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# West and east pins
# ------------------------------------------------------------------------------

# Pin slots in eight lane bands
proc band_slots {lane} {
    set slots {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend slots [list "grad_in_data\[$bit\]" "grad_out_data\[$bit\]"]
    }
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend slots [list "act_in_data\[$bit\]" "act_out_data\[$bit\]"]
    }
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        set west [expr {$lane < 7 ? "drain_in_data\[$bit\]" : ""}]
        lappend slots [list $west "drain_out_data\[$bit\]"]
    }
    return $slots
}

set slots {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend slots {*}[band_slots $lane]
}
lappend slots {grad_in_valid grad_out_valid}
lappend slots {"grad_in_phase[0]" "grad_out_phase[0]"}
lappend slots {"grad_in_phase[1]" "grad_out_phase[1]"}
lappend slots {grad_in_first grad_out_first}
lappend slots {grad_in_last grad_out_last}
lappend slots {act_in_load act_out_load}
lappend slots {"" drain_out_valid}
for {set lane 4} {$lane < 8} {incr lane} {
    lappend slots {*}[band_slots $lane]
}

# Slot heights on M4 tracks, equal on both edges
set m4_tracks [$block findTrackGrid [[$db getTech] findLayer M4]]
set track_y   [$m4_tracks getGridY]
set track_y0  [lindex $track_y 0]
set track_dy  [expr {[lindex $track_y 1] - $track_y0}]

set west_x 0.0
set east_x [expr {[$die dx] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set pitch  [expr {$core_height / [llength $slots]}]

set index 0
foreach slot $slots {
    lassign $slot west east
    set y     [expr {($core_y + ($index + 0.5) * $pitch) * $dbu}]
    set track [expr {round(($y - $track_y0) / double($track_dy))}]
    set y     [expr {($track_y0 + $track * $track_dy) / double($dbu)}]
    if {$west ne ""} {
        place_pin -pin_name $west -layer M4 -location [list $west_x $y] -force_to_die_boundary
    }
    place_pin -pin_name $east -layer M4 -location [list $east_x $y] -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------------------

# North pins, clk in the middle
set north_pins {
    "scan_in[0]" "scan_in[1]" "scan_in[2]" "scan_in[3]" rst_n
    clk
    scan_en "scan_out[0]" "scan_out[1]" "scan_out[2]" "scan_out[3]"
}
set north_y [expr {[$die dy] / double($dbu)}]
set north_x [expr {$east_x / 2 - 5 * 1.008}]
foreach pin $north_pins {
    place_pin -pin_name $pin -layer M5 -location [list $north_x $north_y] -force_to_die_boundary
    set north_x [expr {$north_x + 1.008}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
