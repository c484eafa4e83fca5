# ------------------------------------------------------------------------------
# 1_floorplan.tcl
# Engine top outline, macro placement and edge pins
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/wgrad_top

read_kit_lefs
read_kit_libraries ss
read_verilog $build/synth.v
link_design wgrad_top
set_kit_wires

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set tiles    [instances_of $tile_master]
set buffers  [instances_of $buffer_master]
set blocks   [instances_of $block_master]

if {[llength $tiles] != 8 || [llength $buffers] != 10 || [llength $blocks] != 4} {
    error "expected 8 tiles, 10 buffer SRAMs and 4 block SRAMs, found\
        [llength $tiles], [llength $buffers] and [llength $blocks]"
}

# Pin edge of a master
proc pin_edge {master} {
    set box_width  [$master getWidth]
    set box_height [$master getHeight]
    set edges {west 0 east 0 south 0 north 0}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set gaps [list west [$box xMin] east [expr {$box_width - [$box xMax]}] \
                               south [$box yMin] north [expr {$box_height - [$box yMax]}]]
                set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
                dict incr edges $nearest
            }
        }
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $edges] 0]
}

proc facing_orientation {master facing} {
    set edge [pin_edge $master]
    if {$edge eq $facing} {
        return R0
    }
    switch -- "$edge $facing" {
        "west east" - "east west"   { return MY }
        "south north" - "north south" { return MX }
    }
    error "[$master getName]: pins on the $edge edge cannot face $facing by mirroring"
}

# Macro at a point, moved onto its pin tracks
proc place_at {inst x y orientation} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    return [list [um $placed_x] [um $placed_y]]
}

foreach lib [$db getLibs] {
    if {[$lib findSite $env(KIT_SITE)] ne "NULL"} {
        set site [$lib findSite $env(KIT_SITE)]
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc snap_x {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

proc snap_y {y} {
    return [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Area, flops counted as scan flops
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_\w+)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Core rows and sites for an area
proc core_grid {core_area {min_width 0} {min_height 0}} {
    set width  [expr {sqrt($core_area * $::top_aspect)}]
    set height [expr {$core_area / $width}]
    if {$height < $min_height} {
        set height $min_height
        set width  [expr {$core_area / $height}]
    }
    if {$width < $min_width} {
        set width  $min_width
        set height [expr {max($min_height, $core_area / $width)}]
    }
    set sites [expr {int(ceil($width / $::site_width))}]
    set rows  [expr {int(ceil($height / $::row_height))}]
    return [list $rows $sites]
}

# Outline and tracks
proc init_outline {rows sites} {
    initialize_core $rows $sites $::site_width $::row_height $::top_margin
    source $::env(KIT_TRACKS)
    set core [$::block getCoreArea]
    set ::core_x0 [um [$core xMin]]
    set ::core_y0 [um [$core yMin]]
    set ::core_x1 [um [$core xMax]]
    set ::core_y1 [um [$core yMax]]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Macros, west to east
proc place_macros {} {
    global buffers blocks tiles core_x0 core_y0 core_x1 core_y1 site_width

    set x $core_x0
    set facing $::sram_pin_facing
    for {set column 0} {$column < $::sram_columns} {incr column} {
        set y $core_y0
        foreach inst [lrange $buffers [expr {2 * $column}] [expr {2 * $column + 1}]] {
            set orientation [facing_orientation [$inst getMaster] [lindex $facing $column]]
            place_at $inst $x $y $orientation
            lassign [master_size $inst] width height
            set y [expr {$y + $height + $::sram_stack_gap}]
        }
        set y [expr {$y - $::sram_stack_gap}]
        set x [expr {$x + $width}]
        if {$column + 1 < $::sram_columns} {
            if {[lindex $facing $column] eq "east" && [lindex $facing $column+1] eq "west"} {
                set x [snap_x [expr {$x + $::sram_channel}]]
            } else {
                set x [snap_x [expr {$x + $::sram_back_gap}]]
            }
        }
    }
    set ::west_end  $x
    set ::stack_top $y

    set x [snap_x [expr {$x + $::feed_channel}]]
    # The channel aimed at stays tile_track_room under the limit, because moving
    # a tile onto its tracks can widen the channel before it.
    set ::tile_channel [expr {floor(($::tile_channel_max - $::tile_track_room) / $site_width) * $site_width}]
    set ::tile_channels {}
    set previous ""
    foreach inst $tiles {
        lassign [place_at $inst $x $core_y0 $::tile_orientation] placed_x
        lassign [master_size $inst] width ::tile_height
        if {$previous eq ""} {
            set ::tile_row_x0 $placed_x
        } else {
            lappend ::tile_channels [expr {$placed_x - $previous}]
        }
        set previous [expr {$placed_x + $width}]
        set x [expr {$previous + $::tile_channel}]
    }
    set ::tile_row_x1 $previous

    # Block SRAMs on the east edge
    lassign [master_size [lindex $blocks 0]] width height
    set gap [expr {($core_y1 - $core_y0 - [llength $blocks] * $height) / [llength $blocks]}]
    set x [expr {$core_x1 - $width}]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + $gap / 2}]
    foreach inst $blocks {
        place_at $inst $x [snap_y $y] [facing_orientation [$inst getMaster] $::regfile_pin_facing]
        set y [expr {$y + $height + $gap}]
    }
    set ::east_x0 $x
}

# Trial outlines for the least core and the taps' area
lassign [core_grid [expr {($cell_area + $macro_area) / $top_utilization}]] rows sites
init_outline $rows $sites
place_macros

# Least core
lassign [master_size [lindex $blocks 0]] block_width
set min_width  [expr {$tile_row_x1 - $core_x0 + $east_channel_min + $block_width}]
set min_height [expr {max($stack_top - $core_y0 + $northwest_min, $tile_height + $north_strip_min)}]

lassign [core_grid [expr {($cell_area + $macro_area) / $top_utilization}] $min_width $min_height] rows sites
init_outline $rows $sites
place_macros
place_kit_taps
set tap_master [$db findMaster $env(KIT_TAP_CELL)]
set tap_area   0.0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set tap_area [expr {$tap_area + [um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
        odb::dbInst_destroy $inst
    }
}

set core_area [expr {($cell_area + $tap_area + $macro_area) / $top_utilization}]
lassign [core_grid $core_area $min_width $min_height] rows sites
init_outline $rows $sites
place_macros

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Top core %.3f x %.3f um (%.2f:1, least %.3f x %.3f): cells %.1f um2 with scan flops, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] $min_width $min_height \
    $cell_area $tap_area $macro_area \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Regions: SRAM columns to %.2f, tile row %.2f to %.2f (channels %s), east region from %.2f, north strip %.2f, above the SRAMs %.2f" \
    $west_end $tile_row_x0 $tile_row_x1 [join [lmap channel $tile_channels {format %.3f $channel}] " "] $east_x0 \
    [expr {$core_y1 - $core_y0 - $tile_height}] [expr {$core_y1 - $stack_top}]]

# Regions against the outline
set misses {}
if {$core_y1 - $core_y0 - $tile_height < $north_strip_min} {
    lappend misses "north strip under $north_strip_min um"
}
if {$core_y1 - $stack_top < $northwest_min} {
    lappend misses "north-west corner under $northwest_min um"
}
if {$east_x0 - $tile_row_x1 < $east_channel_min} {
    lappend misses "block_buffer channel under $east_channel_min um"
}
if {[tcl::mathfunc::max {*}$tile_channels] > $tile_channel_max} {
    lappend misses "tile channel over $tile_channel_max um"
}
if {[llength $misses]} {
    error "floorplan does not fit the outline: [join $misses {, }]"
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Reserved strips
# ------------------------------------------------------------------------------

# Soft blockages keep global placement out of the tile channels, which are
# left to the wires across and their hold buffers.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $blockage setSoft
}

foreach inst [lrange $tiles 0 end-1] channel $tile_channels {
    set x [um [[$inst getBBox] xMax]]
    soft_blockage $x $core_y0 [expr {$x + $channel}] [expr {$core_y0 + $tile_height}]
}

# Keepout at the join of facing SRAM banks
for {set column 0} {$column + 1 < $sram_columns} {incr column} {
    if {[lindex $sram_pin_facing $column] ne "east" || [lindex $sram_pin_facing $column+1] ne "west"} continue
    set west_lower [lindex $buffers [expr {2 * $column}]]
    set west_upper [lindex $buffers [expr {2 * $column + 1}]]
    set east_lower [lindex $buffers [expr {2 * $column + 2}]]
    set x0   [expr {[um [[$west_lower getBBox] xMax]] + $halo_pin_edge}]
    set x1   [expr {[um [[$east_lower getBBox] xMin]] - $halo_pin_edge}]
    set join [expr {([um [[$west_lower getBBox] yMax]] + [um [[$west_upper getBBox] yMin]]) / 2}]
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {$join - $sram_join_keepout / 2}]] \
        [to_dbu $x1] [to_dbu [expr {$join + $sram_join_keepout / 2}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc side_of {name} {
    foreach {pattern side} $::pin_sides {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    error "pin $name matches no side"
}

# Pin slots, one free track apart
proc track_list {layer_name axis} {
    set layer [[$::db getTech] findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {$axis eq "x"} {
        return [lmap coordinate [$grid getGridX] {um $coordinate}]
    }
    return [lmap coordinate [$grid getGridY] {um $coordinate}]
}

proc take_slot {side wanted} {
    upvar #0 slot_tracks($side) tracks
    upvar #0 slot_used($side) used
    set count [llength $tracks]
    set low 0
    set high [expr {$count - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks $middle] < $wanted} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    for {set step 0} {$step < $count} {incr step} {
        foreach index [list [expr {$low + $step}] [expr {$low - $step}]] {
            if {$index < 1 || $index >= $count - 1} continue
            if {[info exists used($index)] || [info exists used([expr {$index - 1}])]
                || [info exists used([expr {$index + 1}])]} continue
            set used($index) 1
            return [lindex $tracks $index]
        }
    }
    error "no free pin slot on the $side edge"
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc within {values low high} {
    return [lmap value $values {expr {$value >= $low && $value <= $high ? $value : [continue]}}]
}

set slot_tracks(west)  [within [track_list $pin_layer_west_east y] $core_y0 $core_y1]
set slot_tracks(east)  $slot_tracks(west)
set slot_tracks(north) [within [track_list $pin_layer_north x] $core_x0 $core_x1]

proc put_pin {name side wanted} {
    set slot [take_slot $side $wanted]
    switch -- $side {
        west  { place_pin -pin_name $name -layer $::pin_layer_west_east -location [list 0.0 $slot] -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer $::pin_layer_west_east -location [list $::die_x1 $slot] -force_to_die_boundary }
        north { place_pin -pin_name $name -layer $::pin_layer_north -location [list $slot $::die_y1] -force_to_die_boundary }
    }
}

# Group spread along its stretch
proc spread {names side from to} {
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        put_pin $name $side [expr {$from + ($index + 0.5) * $pitch}]
        incr index
    }
}

set groups {west {} east {} axi {} control {} tile {} chains {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side [side_of $name]
    if {$side eq "west" || $side eq "east"} {
        dict lappend groups $side $name
        continue
    }
    if {$name eq "clk"} continue

    # Port above its tile pin
    set tile_pin ""
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
                set tile_pin $iterm
            }
        }
    }
    if {$tile_pin ne "" && [llength [$net getITerms]] == 1} {
        lassign [$tile_pin getAvgXY] found x y
        dict lappend groups tile [list $name [um $x]]
    } elseif {[string match axi_* $name] || [string match cfg_* $name]} {
        dict lappend groups axi $name
    } elseif {[regexp {^scan_(in|out)\[} $name]} {
        dict lappend groups chains $name
    } else {
        dict lappend groups control $name
    }
}

# clk at the middle of the north edge
put_pin clk north [expr {($core_x0 + $core_x1) / 2}]
foreach entry [dict get $groups tile] {
    put_pin [lindex $entry 0] north [lindex $entry 1]
}

spread [lsort -dictionary [dict get $groups west]] west $core_y0 $core_y1
spread [lsort -dictionary [dict get $groups east]] east $core_y0 $core_y1
spread [lsort -dictionary [dict get $groups axi]] north $core_x0 $west_end

# Chain ports above their regions
set chains [lsort -dictionary [dict get $groups chains]]
set chains [concat {*}[lmap name [lsearch -all -inline $chains scan_in*] {list $name [string map {scan_in scan_out} $name]}]]
set west_pins [lrange $chains 0 end-[expr {2 * $east_chains}]]
set east_pins [lrange $chains end-[expr {2 * $east_chains - 1}] end]
spread $west_pins north $core_x0 $tile_row_x0
foreach {scan_in scan_out} $east_pins {
    put_pin $scan_in north $tile_row_x0
    put_pin $scan_out north [expr {($east_x0 + $core_x1) / 2}]
}

# Resets and test controls beside clk
set control [lsort -dictionary [dict get $groups control]]
set middle  [expr {($core_x0 + $core_x1) / 2}]
set half    [expr {[llength $control] * 0.5}]
spread $control north [expr {$middle - $half * 1.5}] [expr {$middle + $half * 1.5}]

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
